module iru_lookup_queue #(
  parameter WIDTH       = 64,
  parameter DEPTH       = 8,
  parameter INDEX_WIDTH = 3,
  parameter COUNT_WIDTH = 4
) (
  input                    clk,
  input                    rst,
  input                    scan_en,

  // second push goes behind the first
  input                    push_first,
  input  [WIDTH-1:0]       data_first,
  input                    push_second,
  input  [WIDTH-1:0]       data_second,

  output                   out_valid,
  input                    out_ready,
  output [WIDTH-1:0]       out_data
);

  localparam integer            LAST_INT = DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] LAST     = LAST_INT[INDEX_WIDTH-1:0];

  reg  [INDEX_WIDTH-1:0] write_index;
  reg  [INDEX_WIDTH-1:0] read_index;
  reg  [COUNT_WIDTH-1:0] used;

  wire [INDEX_WIDTH-1:0] after_write = (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
  wire [INDEX_WIDTH-1:0] after_after = (after_write == LAST) ? {INDEX_WIDTH{1'b0}} : after_write + 1'b1;
  wire [INDEX_WIDTH-1:0] after_read  = (read_index == LAST) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;

  wire                   push_any    = push_first | push_second;
  wire                   push_both   = push_first & push_second;
  wire [INDEX_WIDTH-1:0] second_slot = push_first ? after_write : write_index;
  wire                   pop         = out_valid & out_ready;

  always @(posedge clk) begin
    if (rst) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      read_index  <= {INDEX_WIDTH{1'b0}};
      used        <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (push_both)
        write_index <= after_after;
      else if (push_any)
        write_index <= after_write;
      if (pop)
        read_index <= after_read;
      used <= used + {{(COUNT_WIDTH-1){1'b0}}, push_first} + {{(COUNT_WIDTH-1){1'b0}}, push_second} - {{(COUNT_WIDTH-1){1'b0}}, pop};
    end
  end

  // storage, one clock gate per entry
  wire [WIDTH*DEPTH-1:0] words;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire             gclk;
      wire             take_first  = push_first & (write_index == i);
      wire             take_second = push_second & (second_slot == i);
      reg  [WIDTH-1:0] stored;

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (take_first | take_second),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        stored <= take_first ? data_first : data_second;
      end

      assign words[WIDTH*i+:WIDTH] = stored;
    end
  endgenerate

  assign out_valid = (used != {COUNT_WIDTH{1'b0}});
  assign out_data  = words[WIDTH*read_index+:WIDTH];

endmodule
