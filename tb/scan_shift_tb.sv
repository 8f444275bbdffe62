module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 100;

  // shift clocks at 10 ns; fab_clk rises 2 ns after clk, and the strobe falls between the clocks' falling edges
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #2;
    forever #5 fab_clk = ~fab_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held, resets inactive
  iru dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fab_clk     (fab_clk),
    .fab_rst_n   (1'b1),
    .msi_valid   (1'b0),
    .msi_ready   (),
    .msi_addr    (64'd0),
    .msi_data    (32'd0),
    .msi_rid     (16'd0),
    .msi_did     (16'd0),
    .irq_valid   (),
    .irq_ready   (1'b0),
    .irq_addr    (),
    .irq_gvec    (),
    .irq_nvec    (),
    .irq_dest    (),
    .irq_flags   (),
    .irq_did     (),
    .evt_valid   (),
    .evt_ready   (1'b0),
    .evt_data    (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_araddr  (),
    .axi_arid    (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rdata   (128'd0),
    .axi_rid     (7'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (128'd0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // length and inversion of each chain, as traced in the netlist
  int length[CHAINS];
  bit inverted[CHAINS];
  bit listed[CHAINS];

  string path;
  int    seed = 1;
  int    handle, chain, flops, inversion, longest, edges;
  bit    sent[CHAINS][$];
  int    first_known[CHAINS];
  int    mismatches[CHAINS];
  int    compared[CHAINS];
  bit    good[CHAINS];
  int    errors = 0;

  initial begin
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    void'($value$plusargs("seed=%d", seed));
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%d %d %d", chain, flops, inversion) == 3) begin
      length[chain] = flops;
      inverted[chain] = inversion;
      listed[chain] = 1'b1;
    end
    $fclose(handle);
    longest = 0;
    foreach (length[i]) begin
      if (!listed[i] || length[i] == 0) $fatal(1, "chain %0d has no length in %s", i, path);
      if (length[i] > longest) longest = length[i];
      first_known[i] = -1;
    end
    edges = longest + MARGIN;
    void'($urandom(seed));

    // bit e goes in before edge e and leaves chain i after edge e + length - 1
    #1;
    for (int e = 0; e < edges; e++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][e];
      end
      #10;
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) first_known[i] = e;
        if (e >= length[i] - 1) begin
          compared[i]++;
          if (scan_out[i] !== (sent[i][e - length[i] + 1] ^ inverted[i])) mismatches[i]++;
        end
      end
    end

    // first known output after the edge that should bring the first bit
    for (int i = 0; i < CHAINS; i++) begin
      good[i] = mismatches[i] == 0 && first_known[i] == length[i] - 1;
      $display("chain %2d  %4d flops  %s  first out after edge %4d  %4d of %4d bits wrong  %s", i, length[i],
               inverted[i] ? "inverted" : "true    ", first_known[i] + 1, mismatches[i], compared[i],
               good[i] ? "pass" : "FAIL");
      if (!good[i]) errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at 10 ns", CHAINS, edges);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $fatal(1, "scan shift failed");
  end
endmodule
