module iru_skid #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst,

  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,

  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  // The port's ready only selects between holding and loading the output
  // register; the ready seen upstream comes straight from a flop.
  wire main_open = out_ready | ~main_valid;

  assign in_ready  = ~skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_open) begin
      main_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (main_open)
      main_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge clk) begin
    if (~skid_valid)
      skid_data <= in_data;
  end

endmodule
