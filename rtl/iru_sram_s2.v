module iru_sram_s2 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [4:0]   addr_in,
  input  [45:0]  wd_in,
  output [45:0]  rd_out
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
