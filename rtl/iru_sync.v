module iru_sync #(
  parameter WIDTH       = 1,
  parameter ASYNC_RESET = 0
) (
  input              clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input              arst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  generate
    if (ASYNC_RESET != 0) begin : g_async
      // reset synchronizer: cleared at once, released after two edges
      always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
          stage1 <= {WIDTH{1'b0}};
          stage2 <= {WIDTH{1'b0}};
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : g_plain
      always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  endgenerate

  assign q = stage2;

endmodule
