module iru_intake (
  input         fab_clk,
  input         fab_side_rst,
  input         clk,
  input         core_side_rst,
  input         scan_en,

  input         msi_valid,
  output        msi_ready,
  input  [63:0] msi_addr,
  input  [15:0] msi_data,
  input  [15:0] msi_rid,
  input  [15:0] msi_did,

  output        head_valid,
  input         head_ready,
  output        head_malformed,
  output [31:0] head_key,
  output [7:0]  head_set,
  output [15:0] head_rid
);

  wire [455:0] words;

  reg  [3:0] read_bin;
  reg  [3:0] read_gray;

  // write side
  reg  [3:0] write_bin;
  reg  [3:0] write_gray;
  wire [3:0] read_gray_sync;

  iru_sync #(.WIDTH(4)) u_read_sync (
    .clk    (fab_clk),
    .arst_n (1'b1),
    .d      (read_gray),
    .q      (read_gray_sync)
  );

  wire full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  assign msi_ready = ~full & ~fab_side_rst;

  wire       push           = msi_valid & msi_ready;
  wire [3:0] write_bin_next = write_bin + 4'd1;

  always @(posedge fab_clk) begin
    if (fab_side_rst) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
    end
  end

  // format check, index and set hash, on the way in
  wire well_formed = (msi_addr[63:32] == 32'd0)
                   & (msi_addr[31:20] == 12'hfee)
                   & msi_addr[4]
                   & (msi_addr[1:0] == 2'd0);

  wire [15:0] handle    = {msi_addr[2], msi_addr[19:5]};
  wire [15:0] index     = handle + (msi_addr[3] ? msi_data[15:0] : 16'd0);
  wire [31:0] key       = {msi_did, well_formed ? index : msi_addr[19:4]};
  wire [7:0]  key_set   = key[31:24] ^ key[23:16] ^ key[15:8] ^ key[7:0];

  // fifo words, one clock gate each
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_word
      wire         gclk;
      reg  [56:0] stored;

      iru_clock_gate u_gate (
        .clk     (fab_clk),
        .en      (push & (write_bin[2:0] == i)),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        stored <= {~well_formed, key_set, msi_rid, key};
      end

      assign words[57*i+:57] = stored;
    end
  endgenerate

  // read side
  wire [3:0] write_gray_sync;

  reg  [3:0] write_gray_late;

  iru_sync #(.WIDTH(4)) u_write_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .d      (write_gray),
    .q      (write_gray_sync)
  );

  // The write pointer takes one stage more than the fabric reset's copy in
  // this domain, so a pointer cleared by a fabric reset is never seen before
  // that reset, even when the reset copy resolves a cycle late. The reset
  // gates the valid directly for the same reason.
  always @(posedge clk) begin
    write_gray_late <= write_gray_sync;
  end

  assign head_valid = (read_gray != write_gray_late) & ~core_side_rst;

  wire       pop           = head_valid & head_ready;
  wire [3:0] read_bin_next = read_bin + 4'd1;

  always @(posedge clk) begin
    if (core_side_rst) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
    end
  end

  wire [56:0] word = words[57*read_bin[2:0]+:57];

  assign head_key       = word[31:0];
  assign head_rid       = word[47:32];
  assign head_set       = word[55:48];
  assign head_malformed = word[56];

endmodule
