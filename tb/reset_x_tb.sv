module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // clocks at their functional periods
  localparam real PERIOD_NS = 0.8695;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES = 600;
  localparam int  AFTER_SWEEP_CYCLES = 100;
  localparam real RESET_NS = RESET_CYCLES * (PERIOD_NS > FAB_PERIOD_NS ? PERIOD_NS : FAB_PERIOD_NS) + 0.11;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #0.3;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  wire        msi_ready;
  wire        irq_valid;
  wire [47:0] irq_addr;
  wire [7:0]  irq_gvec;
  wire [7:0]  irq_nvec;
  wire [31:0] irq_dest;
  wire [7:0]  irq_flags;
  wire [15:0] irq_did;
  wire        evt_valid;
  wire [63:0] evt_data;
  wire        axi_arvalid;
  wire [47:0] axi_araddr;
  wire [6:0]  axi_arid;
  wire [7:0]  axi_arlen;
  wire [2:0]  axi_arsize;
  wire [1:0]  axi_arburst;
  wire [3:0]  axi_arcache;
  wire [2:0]  axi_arprot;
  wire        axi_rready;
  wire        cmd_ready;
  wire [15:0] scan_out;

  // every input known, nothing offered, every output taken
  iru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .msi_valid   (1'b0),
    .msi_ready   (msi_ready),
    .msi_addr    (64'd0),
    .msi_data    (32'd0),
    .msi_rid     (16'd0),
    .msi_did     (16'd0),
    .irq_valid   (irq_valid),
    .irq_ready   (1'b1),
    .irq_addr    (irq_addr),
    .irq_gvec    (irq_gvec),
    .irq_nvec    (irq_nvec),
    .irq_dest    (irq_dest),
    .irq_flags   (irq_flags),
    .irq_did     (irq_did),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_data    (evt_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'd0),
    .axi_rid     (7'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'd0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // control outputs, checked at both clocks' falling edges
  wire [13:0] control = {msi_ready, irq_valid, evt_valid, axi_arvalid, axi_rready, cmd_ready, irq_flags};
  string names[14] = '{"msi_ready", "irq_valid", "evt_valid", "axi_arvalid", "axi_rready", "cmd_ready",
                       "irq_flags[7]", "irq_flags[6]", "irq_flags[5]", "irq_flags[4]", "irq_flags[3]",
                       "irq_flags[2]", "irq_flags[1]", "irq_flags[0]"};

  bit checking = 1'b0;
  int cycle = 0;
  int sweep_end = -1;
  int unknown_samples = 0;
  int first_unknown[14];
  int last_unknown[14];

  initial foreach (first_unknown[i]) first_unknown[i] = -1;

  task automatic sample();
    if (!checking) return;
    for (int i = 0; i < 14; i++) begin
      if ($isunknown(control[13 - i])) begin
        if (first_unknown[i] < 0) first_unknown[i] = cycle;
        last_unknown[i] = cycle;
        unknown_samples++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge fab_clk) sample();

  always @(posedge clk) begin
    if (checking) cycle++;
    if (checking && sweep_end < 0 && cmd_ready === 1'b1) sweep_end = cycle;
  end

  // both pins low for the minimum length, released together off any edge
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("both resets released after %0.3f ns low", RESET_NS);

    wait (cycle == RUN_CYCLES);
    $display("checked %0d clk cycles after release; cmd_ready first high at cycle %0d", cycle, sweep_end);

    for (int i = 0; i < 14; i++)
      if (first_unknown[i] >= 0)
        $display("unknown %s in cycles %0d to %0d", names[i], first_unknown[i], last_unknown[i]);
    if (sweep_end < 0 || sweep_end > RUN_CYCLES - AFTER_SWEEP_CYCLES)
      $display("cmd_ready did not rise %0d cycles before the end, so the clear sweep was not followed", AFTER_SWEEP_CYCLES);
    else if (unknown_samples == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL");
    $fatal(1, "%0d unknown samples", unknown_samples);
  end
endmodule
