module iru_sram_rmap (
  input          clk,
  input          test_en,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [63:0]  wd_in,
  output [63:0]  rd_out
);

  // the macro is clocked only in cycles that access it, since its clock pin draws most of its power
  wire gclk;

  iru_clock_gate u_gate (
    .clk     (clk),
    .en      (ce_in),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
