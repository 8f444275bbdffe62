module iru #(
  parameter WALK_ENTRIES = 59
) (
  input          clk,
  input          rst_n,
  input          fab_clk,
  input          fab_rst_n,

  // intake
  input          msi_valid,
  output         msi_ready,
  input  [63:0]  msi_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]  msi_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [15:0]  msi_rid,
  input  [15:0]  msi_did,

  // interrupts
  output         irq_valid,
  input          irq_ready,
  output [47:0]  irq_addr,
  output [7:0]   irq_gvec,
  output [7:0]   irq_nvec,
  output [31:0]  irq_dest,
  output [7:0]   irq_flags,
  output [15:0]  irq_did,

  // events
  output         evt_valid,
  input          evt_ready,
  output [63:0]  evt_data,

  // AXI read master
  output         axi_arvalid,
  input          axi_arready,
  output [47:0]  axi_araddr,
  output [6:0]   axi_arid,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  output [3:0]   axi_arcache,
  output [2:0]   axi_arprot,
  input          axi_rvalid,
  output         axi_rready,
  input  [127:0] axi_rdata,
  input  [6:0]   axi_rid,
  input  [1:0]   axi_rresp,
  input          axi_rlast,

  // commands
  input          cmd_valid,
  output         cmd_ready,
  input  [127:0] cmd_data,

  // scan
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  // resets
  wire core_rst_n_sync;
  wire fab_rst_n_sync;
  wire core_rst_in_fab;
  wire fab_rst_in_core;

  iru_sync #(.WIDTH(1), .ASYNC_RESET(1)) u_core_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .d      (1'b1),
    .q      (core_rst_n_sync)
  );

  iru_sync #(.WIDTH(1), .ASYNC_RESET(1)) u_fab_rst_sync (
    .clk    (fab_clk),
    .arst_n (fab_rst_n),
    .d      (1'b1),
    .q      (fab_rst_n_sync)
  );

  wire rst     = ~core_rst_n_sync;
  wire fab_rst = ~fab_rst_n_sync;

  // each side of the intake FIFO also sees the other domain's reset
  // the core reset reaches the fabric side at once, so msi_ready falls with the pin
  wire core_rst_n_in_fab;

  iru_sync #(.WIDTH(1), .ASYNC_RESET(1)) u_core_rst_to_fab (
    .clk    (fab_clk),
    .arst_n (core_rst_n_sync),
    .d      (1'b1),
    .q      (core_rst_n_in_fab)
  );

  assign core_rst_in_fab = ~core_rst_n_in_fab;

  iru_sync #(.WIDTH(1), .ASYNC_RESET(0)) u_fab_rst_to_core (
    .clk    (clk),
    .arst_n (1'b1),
    .d      (fab_rst),
    .q      (fab_rst_in_core)
  );

  wire fab_side_rst  = fab_rst | core_rst_in_fab;
  wire core_side_rst = rst | fab_rst_in_core;

  // unit connections
  wire         head_valid;
  wire         head_ready;
  wire         head_malformed;
  wire [31:0]  head_key;
  wire [7:0]   head_set;
  wire [15:0]  head_rid;

  wire         intake_msi_ready;
  wire         lookup_irq_valid;
  wire         walker_arvalid;
  wire         walker_rready;
  wire         inval_cmd_ready;
  wire         events_evt_valid;

  wire [2:0]   evsrc_valid;
  wire [2:0]   evsrc_ready;
  wire [191:0] evsrc_data;

  wire         cfg_wr_valid;
  wire [127:0] cfg_wr_cmd;
  wire [15:0]  cfg_slot_valid;
  wire [255:0] cfg_slot_did;
  wire [319:0] cfg_slot_gtb;
  wire [575:0] cfg_slot_s2b;
  wire [35:0]  cfg_htb;
  wire [5:0]   cfg_inject_arm;
  wire [5:0]   inject_take;

  wire         inst_valid;
  wire         inst_ready;
  wire [6:0]   inst_walk;
  wire [31:0]  inst_key;
  wire [126:0] inst_entry;
  wire [15:0]  inst_rid;
  wire [35:0]  inst_gkey;
  wire [15:0]  inst_hkey;
  wire         inst_done_valid;
  wire [6:0]   inst_done_walk;
  wire         inst_done_dropped;

  wire         miss_valid;
  wire [31:0]  miss_key;
  wire [15:0]  miss_rid;
  wire         miss_reserved;
  wire         reserve_release;
  wire         wake_full;
  wire         wake_room;
  wire         park_valid;
  wire         park_full;
  wire [6:0]   park_walk;
  wire         free_valid;
  wire [6:0]   free_walk;
  wire         end_valid;
  wire [6:0]   end_walk;
  wire [3:0]   end_reason;
  wire         write_valid;
  wire [6:0]   write_walk;
  wire         write_drop;

  wire         kill_valid;
  wire         kill_ready;
  wire [7:0]   kill_set;
  wire [7:0]   kill_ways;
  wire         sweep_valid;
  wire         sweep_first;
  wire         sweep_ready;
  wire [7:0]   sweep_set;
  wire         sweep_all;
  wire [1:0]   sweep_did_valid;
  wire [31:0]  sweep_did;
  wire         kills_pending;
  wire         link_room;
  wire         link_valid;
  wire [2:0]   link_way;
  wire [7:0]   link_set;
  wire [35:0]  link_gkey;
  wire [15:0]  link_hkey;
  wire         wait_start;
  wire         wait_clear;
  wire         clear_busy;

  wire         walk_start_valid;
  wire         walk_start_ready;
  wire [6:0]   walk_start_walk;
  wire [31:0]  walk_start_key;
  wire [15:0]  walk_start_rid;
  wire         walk_gkey_valid;
  wire [6:0]   walk_gkey_walk;
  wire [35:0]  walk_gkey;
  wire         walk_hkey_valid;
  wire [6:0]   walk_hkey_walk;
  wire [15:0]  walk_hkey;
  wire [95:0]  trk_stale;
  wire         walk_restart_valid;
  wire [6:0]   walk_restart_walk;
  wire         walk_end_valid;
  wire [6:0]   walk_end_walk;
  wire [3:0]   walk_end_reason;

  wire         s2_hold;
  wire         s2_drop_valid;
  wire         s2_drop_ready;
  wire         s2_drop_all;
  wire [15:0]  s2_drop_slots;
  wire [15:0]  s2_drop_did;
  wire [19:0]  s2_drop_page;
  wire         s2_drop_done;

  wire         bcast_valid;
  wire [1:0]   bcast_class;
  wire [35:0]  bcast_key;
  wire [1:0]   bcast_did_valid;
  wire         bcast_next;

  wire         cmp_valid;
  wire         cmp_ready;
  wire [6:0]   cmp_walk;
  wire [3:0]   cmp_reason;
  wire [31:0]  cmp_key;
  wire [3:0]   cmp_slot;
  wire [127:0] cmp_host;
  wire [127:0] ctx_rdata;
  wire         cmp_evt_valid;
  wire         cmp_evt_ready;
  wire [63:0]  cmp_evt_data;

  // intake
  iru_intake u_intake (
    .fab_clk        (fab_clk),
    .fab_side_rst   (fab_side_rst),
    .clk            (clk),
    .core_side_rst  (core_side_rst),
    .scan_en        (scan_en),
    .msi_valid      (msi_valid),
    .msi_ready      (intake_msi_ready),
    .msi_addr       (msi_addr),
    .msi_data       (msi_data[15:0]),
    .msi_rid        (msi_rid),
    .msi_did        (msi_did),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_malformed (head_malformed),
    .head_key       (head_key),
    .head_set       (head_set),
    .head_rid       (head_rid)
  );

  // shadow cache
  iru_lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_malformed    (head_malformed),
    .head_key          (head_key),
    .head_set          (head_set),
    .head_rid          (head_rid),
    .irq_valid         (lookup_irq_valid),
    .irq_ready         (irq_ready),
    .irq_addr          (irq_addr),
    .irq_gvec          (irq_gvec),
    .irq_nvec          (irq_nvec),
    .irq_dest          (irq_dest),
    .irq_flags         (irq_flags),
    .irq_did           (irq_did),
    .event_valid       (evsrc_valid[0]),
    .event_ready       (evsrc_ready[0]),
    .event_data        (evsrc_data[63:0]),
    .inject_arm        (cfg_inject_arm[1:0]),
    .inject_take       (inject_take[1:0]),
    .inst_valid        (inst_valid),
    .inst_ready        (inst_ready),
    .inst_walk         (inst_walk),
    .inst_key          (inst_key),
    .inst_entry        (inst_entry),
    .inst_rid          (inst_rid),
    .inst_gkey         (inst_gkey),
    .inst_hkey         (inst_hkey),
    .inst_done_valid   (inst_done_valid),
    .inst_done_walk    (inst_done_walk),
    .inst_done_dropped (inst_done_dropped),
    .miss_valid        (miss_valid),
    .miss_key          (miss_key),
    .miss_rid          (miss_rid),
    .miss_reserved     (miss_reserved),
    .reserve_release   (reserve_release),
    .wake_full         (wake_full),
    .wake_room         (wake_room),
    .park_valid        (park_valid),
    .park_now          (1'b0),
    .park_fault        (4'd0),
    .park_full         (park_full),
    .park_walk         (park_walk),
    .free_valid        (free_valid),
    .free_walk         (free_walk),
    .end_valid         (end_valid),
    .end_walk          (end_walk),
    .end_reason        (end_reason),
    .write_valid       (write_valid),
    .write_walk        (write_walk),
    .write_drop        (write_drop),
    .kill_valid        (kill_valid),
    .kill_ready        (kill_ready),
    .kill_set          (kill_set),
    .kill_ways         (kill_ways),
    .sweep_valid       (sweep_valid),
    .sweep_first       (sweep_first),
    .sweep_ready       (sweep_ready),
    .sweep_set         (sweep_set),
    .sweep_all         (sweep_all),
    .sweep_did_valid   (sweep_did_valid),
    .sweep_did         (sweep_did),
    .kills_pending     (kills_pending),
    .link_room         (link_room),
    .link_valid        (link_valid),
    .link_way          (link_way),
    .link_set          (link_set),
    .link_gkey         (link_gkey),
    .link_hkey         (link_hkey),
    .wait_start        (wait_start),
    .wait_clear        (wait_clear),
    .clear_busy        (clear_busy)
  );

  // in-flight walks
  iru_tracker #(.WALK_ENTRIES(WALK_ENTRIES)) u_tracker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .miss_valid         (miss_valid),
    .miss_key           (miss_key),
    .miss_rid           (miss_rid),
    .miss_reserved      (miss_reserved),
    .reserve_release    (reserve_release),
    .wake_full          (wake_full),
    .wake_room          (wake_room),
    .park_valid         (park_valid),
    .park_full          (park_full),
    .park_walk          (park_walk),
    .free_valid         (free_valid),
    .free_walk          (free_walk),
    .end_valid          (end_valid),
    .end_walk           (end_walk),
    .end_reason         (end_reason),
    .write_valid        (write_valid),
    .write_walk         (write_walk),
    .write_drop         (write_drop),
    .walk_start_valid   (walk_start_valid),
    .walk_start_ready   (walk_start_ready),
    .walk_start_walk    (walk_start_walk),
    .walk_start_key     (walk_start_key),
    .walk_start_rid     (walk_start_rid),
    .walk_gkey_valid    (walk_gkey_valid),
    .walk_gkey_walk     (walk_gkey_walk),
    .walk_gkey          (walk_gkey),
    .walk_hkey_valid    (walk_hkey_valid),
    .walk_hkey_walk     (walk_hkey_walk),
    .walk_hkey          (walk_hkey),
    .trk_stale          (trk_stale),
    .walk_restart_valid (walk_restart_valid),
    .walk_restart_walk  (walk_restart_walk),
    .walk_end_valid     (walk_end_valid),
    .walk_end_walk      (walk_end_walk),
    .walk_end_reason    (walk_end_reason),
    .bcast_valid        (bcast_valid),
    .bcast_class        (bcast_class),
    .bcast_key          (bcast_key),
    .bcast_did_valid    (bcast_did_valid),
    .bcast_next         (bcast_next)
  );

  // walks
  wire [47:0] walker_araddr;
  wire [6:0]  walker_arid;

  iru_walker #(.WALK_ENTRIES(WALK_ENTRIES)) u_walker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .walk_start_valid   (walk_start_valid),
    .walk_start_ready   (walk_start_ready),
    .walk_start_walk    (walk_start_walk),
    .walk_start_key     (walk_start_key),
    .walk_start_rid     (walk_start_rid),
    .walk_gkey_valid    (walk_gkey_valid),
    .walk_gkey_walk     (walk_gkey_walk),
    .walk_gkey          (walk_gkey),
    .walk_hkey_valid    (walk_hkey_valid),
    .walk_hkey_walk     (walk_hkey_walk),
    .walk_hkey          (walk_hkey),
    .trk_stale          (trk_stale),
    .walk_restart_valid (walk_restart_valid),
    .walk_restart_walk  (walk_restart_walk),
    .inst_done_valid    (inst_done_valid),
    .inst_done_walk     (inst_done_walk),
    .inst_done_dropped  (inst_done_dropped),
    .s2_hold            (s2_hold),
    .s2_drop_valid      (s2_drop_valid),
    .s2_drop_ready      (s2_drop_ready),
    .s2_drop_all        (s2_drop_all),
    .s2_drop_slots      (s2_drop_slots),
    .s2_drop_did        (s2_drop_did),
    .s2_drop_page       (s2_drop_page),
    .s2_drop_done       (s2_drop_done),
    .cfg_slot_valid     (cfg_slot_valid),
    .cfg_slot_did       (cfg_slot_did),
    .cfg_slot_gtb       (cfg_slot_gtb),
    .cfg_slot_s2b       (cfg_slot_s2b),
    .cfg_htb            (cfg_htb),
    .inject_arm         (cfg_inject_arm[4:2]),
    .inject_take        (inject_take[4:2]),
    .cmp_valid          (cmp_valid),
    .cmp_ready          (cmp_ready),
    .cmp_walk           (cmp_walk),
    .cmp_reason         (cmp_reason),
    .cmp_key            (cmp_key),
    .cmp_slot           (cmp_slot),
    .cmp_host           (cmp_host),
    .ctx_rdata          (ctx_rdata),
    .cmp_evt_valid      (cmp_evt_valid),
    .cmp_evt_ready      (cmp_evt_ready),
    .cmp_evt_data       (cmp_evt_data),
    .evt_valid          (evsrc_valid[1]),
    .evt_ready          (evsrc_ready[1]),
    .evt_data           (evsrc_data[127:64]),
    .axi_arvalid        (walker_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (walker_araddr),
    .axi_arid           (walker_arid),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (walker_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

  // entry checks and installs
  iru_composer u_composer (
    .clk             (clk),
    .rst             (rst),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_walk        (cmp_walk),
    .cmp_reason      (cmp_reason),
    .cmp_key         (cmp_key),
    .cmp_slot        (cmp_slot),
    .cmp_host        (cmp_host),
    .ctx_rdata       (ctx_rdata),
    .cfg_slot_gtb    (cfg_slot_gtb),
    .inst_valid      (inst_valid),
    .inst_ready      (inst_ready),
    .inst_walk       (inst_walk),
    .inst_key        (inst_key),
    .inst_entry      (inst_entry),
    .inst_rid        (inst_rid),
    .inst_gkey       (inst_gkey),
    .inst_hkey       (inst_hkey),
    .walk_end_valid  (walk_end_valid),
    .walk_end_walk   (walk_end_walk),
    .walk_end_reason (walk_end_reason),
    .evt_valid       (cmp_evt_valid),
    .evt_ready       (cmp_evt_ready),
    .evt_data        (cmp_evt_data)
  );

  // commands, invalidation and reverse map
  iru_inval u_inval (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (inval_cmd_ready),
    .cmd_data         (cmd_data),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_cmd       (cfg_wr_cmd),
    .cfg_slot_valid   (cfg_slot_valid),
    .cfg_slot_did     (cfg_slot_did),
    .inject_arm       (cfg_inject_arm[5]),
    .inject_take      (inject_take[5]),
    .event_valid      (evsrc_valid[2]),
    .event_ready      (evsrc_ready[2]),
    .event_data       (evsrc_data[191:128]),
    .s2_hold          (s2_hold),
    .s2_drop_valid    (s2_drop_valid),
    .s2_drop_ready    (s2_drop_ready),
    .s2_drop_all      (s2_drop_all),
    .s2_drop_slots    (s2_drop_slots),
    .s2_drop_did      (s2_drop_did),
    .s2_drop_page     (s2_drop_page),
    .s2_drop_done     (s2_drop_done),
    .bcast_valid      (bcast_valid),
    .bcast_class      (bcast_class),
    .bcast_key        (bcast_key),
    .bcast_did_valid  (bcast_did_valid),
    .bcast_next       (bcast_next),
    .kill_valid       (kill_valid),
    .kill_ready       (kill_ready),
    .kill_set         (kill_set),
    .kill_ways        (kill_ways),
    .sweep_valid      (sweep_valid),
    .sweep_first      (sweep_first),
    .sweep_ready      (sweep_ready),
    .sweep_set        (sweep_set),
    .sweep_all        (sweep_all),
    .sweep_did_valid  (sweep_did_valid),
    .sweep_did        (sweep_did),
    .kills_pending    (kills_pending),
    .link_room        (link_room),
    .link_valid       (link_valid),
    .write_drop       (write_drop),
    .link_way         (link_way),
    .link_set         (link_set),
    .link_gkey        (link_gkey),
    .link_hkey        (link_hkey),
    .wait_start       (wait_start),
    .wait_clear       (wait_clear),
    .clear_busy       (clear_busy)
  );

  // configuration and events
  iru_config u_config (
    .clk            (clk),
    .rst            (rst),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_cmd     (cfg_wr_cmd),
    .inject_take    (inject_take),
    .cfg_slot_valid (cfg_slot_valid),
    .cfg_slot_did   (cfg_slot_did),
    .cfg_slot_gtb   (cfg_slot_gtb),
    .cfg_slot_s2b   (cfg_slot_s2b),
    .cfg_htb        (cfg_htb),
    .cfg_inject_arm (cfg_inject_arm)
  );

  iru_events u_events (
    .clk         (clk),
    .rst         (rst),
    .evsrc_valid (evsrc_valid),
    .evsrc_ready (evsrc_ready),
    .evsrc_data  (evsrc_data),
    .evt_valid   (events_evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data)
  );

  // ports
  // Valid and ready outputs drop as soon as their domain's reset is
  // asserted, before the synchronous reset reaches the registers.
  assign msi_ready   = intake_msi_ready & fab_rst_n_sync;
  assign irq_valid   = lookup_irq_valid & core_rst_n_sync;
  assign evt_valid   = events_evt_valid & core_rst_n_sync;
  assign cmd_ready   = inval_cmd_ready & core_rst_n_sync;
  assign axi_arvalid = walker_arvalid & core_rst_n_sync;
  assign axi_rready  = walker_rready & core_rst_n_sync;

  assign axi_araddr  = walker_araddr;
  assign axi_arid    = walker_arid;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b010;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
