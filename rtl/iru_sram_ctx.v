module iru_sram_ctx (
  input         clk,
  input         test_en,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  // each port is clocked only in cycles that use it, since the clock pins draw most of the power
  wire read_clk;
  wire write_clk;

  iru_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren_in),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  iru_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen_in),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (write_clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

endmodule
