module iru_tb;
  import iru_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets

  real  period_ns = 0.8695;
  real  fab_period_ns = 1.25;
  real  fab_phase_ns;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // ports

  logic         msi_valid = 1'b0;
  wire          msi_ready;
  logic [63:0]  msi_addr = '0;
  logic [31:0]  msi_data = '0;
  logic [15:0]  msi_rid = '0;
  logic [15:0]  msi_did = '0;
  wire          irq_valid;
  logic         irq_ready = 1'b0;
  wire  [47:0]  irq_addr;
  wire  [7:0]   irq_gvec;
  wire  [7:0]   irq_nvec;
  wire  [31:0]  irq_dest;
  wire  [7:0]   irq_flags;
  wire  [15:0]  irq_did;
  wire          evt_valid;
  logic         evt_ready = 1'b0;
  wire  [63:0]  evt_data;
  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [47:0]  axi_araddr;
  wire  [6:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [6:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  iru dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .msi_valid  (msi_valid),
    .msi_ready  (msi_ready),
    .msi_addr   (msi_addr),
    .msi_data   (msi_data),
    .msi_rid    (msi_rid),
    .msi_did    (msi_did),
    .irq_valid  (irq_valid),
    .irq_ready  (irq_ready),
    .irq_addr   (irq_addr),
    .irq_gvec   (irq_gvec),
    .irq_nvec   (irq_nvec),
    .irq_dest   (irq_dest),
    .irq_flags  (irq_flags),
    .irq_did    (irq_did),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arid   (axi_arid),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot (axi_arprot),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  iru_model model = new();

  // checks bound into the design report at this event, ahead of the verdict
  event run_end;

  // cycles of an invalidation on a quiet engine besides one for each slot of
  // its chain; a second-stage drop takes three more
  localparam int INVAL_FIXED = 9;
  localparam int INVAL_FIXED_DROP = 12;

  // cycles after the last outcome for the link engine to be idle: a full
  // queue of 16 jobs of 14 cycles, with 16 to spare
  localparam int INVAL_SPACING = 240;

  // walk entries of the tracker at the default WALK_ENTRIES
  localparam int WALK_ENTRIES = 59;

  string test_name = "lookup";
  int    seed = 1;
  real   watchdog_ns = 30000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed * 7919 + test_name.len()));
    fab_phase_ns = real'((seed * 397 + test_name.len() * 131) % 1250) / 1000.0;
  end

  initial begin
    #0.2;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.2;
    #(fab_phase_ns);
    forever begin
      #(fab_period_ns / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  longint cycle = 0;
  longint fab_cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;
  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // Delays round to 1 ps, so a clk half period of 434.75 ps runs as 435 ps
  // and edges drift off a grid computed from period_ns. Phases are taken
  // from the last real edge instead.
  real clk_rise_ns = 0.0;
  always @(posedge clk)
    clk_rise_ns = $realtime;

  // Functions that use no bench state are kept out of line, because Verilator
  // otherwise copies each into every call and the C++ of the runs takes many
  // minutes to compile.
  function automatic logic [31:0] mix(logic [31:0] x);
    /*verilator no_inline_task*/
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int chance(int pct);
    /*verilator no_inline_task*/
    return $urandom_range(99) < pct;
  endfunction

  // reset observation: edges counted while a pin is low

  int core_low_edges = 0;
  int fab_low_edges = 0;
  int core_low_fab_edges = 0;
  int core_quiet_edges = 0;
  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_quiet_edges <= rst_n ? core_quiet_edges + 1 : 0;
  end
  always @(posedge fab_clk) begin
    fab_low_edges <= fab_rst_n ? 0 : fab_low_edges + 1;
    core_low_fab_edges <= rst_n ? 0 : core_low_fab_edges + 1;
  end

  // the first edge after a pin falls may still see pre-reset outputs
  always @(posedge clk)
    if (!rst_n && core_low_edges >= 1) begin
      if (cmd_ready || axi_rready || irq_valid || evt_valid || axi_arvalid)
        model.error($sformatf("core in reset: cmd_ready=%b axi_rready=%b irq_valid=%b evt_valid=%b axi_arvalid=%b",
                              cmd_ready, axi_rready, irq_valid, evt_valid, axi_arvalid));
    end
  always @(posedge fab_clk)
    if ((!fab_rst_n && fab_low_edges >= 1) || (!rst_n && core_low_fab_edges >= 1)) begin
      if (msi_ready)
        model.error($sformatf("msi_ready high while an intake reset is asserted (rst_n=%b low for %0d fab_clk edges, fab_rst_n=%b low for %0d, msi_valid=%b)",
                              rst_n, core_low_fab_edges, fab_rst_n, fab_low_edges, msi_valid));
    end

  // MSI driver

  typedef struct {
    logic [63:0] addr;
    logic [31:0] data;
    logic [15:0] rid;
    logic [15:0] did;
  } msi_req_t;

  msi_req_t msi_q[$];
  logic     msi_busy = 1'b0;
  int       msi_gap_pct = 0;
  logic     msi_enable = 1'b1;
  logic     reset_junk = 1'b0;
  int       msi_sent = 0;
  real      msi_last_accept_ns = 0.0;
  logic     hit_measure = 1'b0;
  longint   hit_valid_cycles = 0;
  longint   hit_accept_cycles = 0;

  always @(posedge fab_clk) begin
    if (hit_measure && msi_valid) begin
      hit_valid_cycles++;
      if (msi_ready)
        hit_accept_cycles++;
    end
    if (msi_valid && msi_ready) begin
      model.msi_accepted(msi_addr, msi_data, msi_rid, msi_did, msi_busy && rst_n && fab_rst_n);
      msi_sent++;
      msi_last_accept_ns = $realtime;
      msi_busy = 1'b0;
    end
    if (!msi_busy) begin
      if (msi_enable && rst_n && fab_rst_n && msi_q.size() > 0 && !chance(msi_gap_pct)) begin
        msi_req_t r;
        r = msi_q.pop_front();
        msi_valid <= 1'b1;
        msi_addr <= r.addr;
        msi_data <= r.data;
        msi_rid <= r.rid;
        msi_did <= r.did;
        msi_busy = 1'b1;
      end else if (reset_junk && (!rst_n || !fab_rst_n)) begin
        msi_valid <= 1'($urandom);
        msi_addr <= {$urandom, $urandom};
        msi_data <= $urandom;
        msi_rid <= 16'($urandom);
        msi_did <= 16'($urandom);
      end else begin
        msi_valid <= 1'b0;
      end
    end
  end

  // command driver

  logic [127:0] cmd_q[$];
  logic         cmd_busy = 1'b0;
  logic         cmd_enable = 1'b1;
  int           cmd_sent = 0;
  longint       cmd_last_accept_cycle = 0;
  longint       cmd_accept_at[int];

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_sent++;
      cmd_last_accept_cycle = cycle;
      cmd_accept_at[cmd_sent] = cycle;
      cmd_busy = 1'b0;
    end
    if (!rst_n) begin
      cmd_busy = 1'b0;
      cmd_valid <= reset_junk ? 1'($urandom) : 1'b0;
      cmd_data <= {$urandom, $urandom, $urandom, $urandom};
    end else if (!cmd_busy) begin
      if (cmd_enable && cmd_q.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_q.pop_front();
        cmd_busy = 1'b1;
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // interrupt and event sinks

  int     irq_ready_pct = 100;
  logic   irq_hold_low = 1'b0;
  int     evt_ready_pct = 100;
  logic   evt_hold_low = 1'b0;
  int     irq_count = 0;
  int     evt_count = 0;
  longint irq_last_cycle = 0;
  longint evt_last_cycle = 0;
  logic   irq_waiting = 1'b0;
  logic   evt_waiting = 1'b0;
  irq_t   irq_prev;
  logic [63:0] evt_prev;

  // irq completion times, kept for the throughput figure
  logic   irq_record = 1'b0;
  longint irq_times[$];

  always @(posedge clk) begin
    irq_t x;
    x.addr = irq_addr;
    x.gvec = irq_gvec;
    x.nvec = irq_nvec;
    x.dest = irq_dest;
    x.flags = irq_flags;
    x.did = irq_did;
    if (rst_n && core_quiet_edges >= 1 && irq_waiting && (!irq_valid || x != irq_prev))
      model.error($sformatf("irq_valid dropped or payload changed before irq_ready (%s -> valid %b %s)",
                            model.irq_text(irq_prev), irq_valid, model.irq_text(x)));
    if (irq_valid && irq_ready) begin
      irq_count++;
      irq_last_cycle = cycle;
      if (irq_record)
        irq_times.push_back(cycle);
      model.irq_seen(x);
    end
    irq_waiting = irq_valid && !irq_ready;
    irq_prev = x;
    if (!rst_n && reset_junk)
      irq_ready <= 1'($urandom);
    else
      irq_ready <= !irq_hold_low && chance(irq_ready_pct);
  end

  always @(posedge clk) begin
    if (rst_n && core_quiet_edges >= 1 && evt_waiting && (!evt_valid || evt_data != evt_prev))
      model.error($sformatf("evt_valid dropped or evt_data changed before evt_ready (%h)", evt_prev));
    if (evt_valid && evt_ready) begin
      evt_count++;
      evt_last_cycle = cycle;
      model.evt_seen(evt_data);
    end
    evt_waiting = evt_valid && !evt_ready;
    evt_prev = evt_data;
    if (!rst_n && reset_junk)
      evt_ready <= 1'($urandom);
    else
      evt_ready <= !evt_hold_low && chance(evt_ready_pct);
  end

  // AXI read slave: data is taken from the tables when the address is
  // accepted, so that a beat held back carries the data of that moment

  typedef struct {
    int           id;
    logic [47:0]  addr;
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
    longint       due;
    int           kind;
    logic         orphan;
  } beat_t;

  beat_t  beats[$];
  beat_t  beat_now;
  logic   beat_busy = 1'b0;
  logic   id_busy[128];
  int     ar_ready_pct = 100;
  logic   ar_hold_low = 1'b0;
  int     r_valid_pct = 100;
  int     lat_min = 8;
  int     lat_max = 30;
  // fixed latency of one kind of read, or -1 for lat_min to lat_max
  int     kind_latency[3] = '{-1, -1, -1};
  logic   r_random_order = 1'b0;
  int     r_hold_mask = 0;
  logic   keep_beats_on_reset = 1'b0;
  int     ar_total = 0;
  int     ar_kind_total[3];
  int     ar_at[logic [47:0]];
  int     last_ar_id = 0;
  int     outstanding = 0;
  int     outstanding_max = 0;
  logic   ar_waiting = 1'b0;
  logic [47:0] ar_prev_addr;
  logic [6:0]  ar_prev_id;
  int     beats_dropped_ok = 0;

  // 0 second-stage descriptor, 1 guest entry, 2 host entry
  function automatic int addr_kind(logic [47:0] a);
    /*verilator no_inline_task*/
    if (a[47])
      return 1;
    if (a[47:30] == 18'd1)
      return 2;
    return 0;
  endfunction

  initial
    foreach (id_busy[i])
      id_busy[i] = 1'b0;

  always @(posedge clk) begin
    if (rst_n && core_quiet_edges >= 1 && ar_waiting && (!axi_arvalid || axi_araddr != ar_prev_addr || axi_arid != ar_prev_id))
      model.error("axi_arvalid dropped or address changed before axi_arready");
    if (axi_arvalid && axi_arready && rst_n) begin
      beat_t  b;
      word_t  w;
      if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_arburst != 2'd1 || axi_arcache != 4'b0010 || axi_arprot != 3'b010)
        model.error($sformatf("AR attributes len=%0d size=%0d burst=%0d cache=%b prot=%b", axi_arlen, axi_arsize,
                              axi_arburst, axi_arcache, axi_arprot));
      if (axi_araddr[3:0] != 4'h0)
        model.error($sformatf("AR address %h not 16-byte aligned", axi_araddr));
      if (axi_arid >= 7'd96)
        model.error($sformatf("AR ID %0d is no walk number", axi_arid));
      if (id_busy[axi_arid])
        model.error($sformatf("second read outstanding for walk %0d (address %h)", axi_arid, axi_araddr));
      id_busy[axi_arid] = 1'b1;
      w = model.mem_read(axi_araddr, model.cur_ver);
      b.id = axi_arid;
      b.addr = axi_araddr;
      b.data = w.data;
      b.resp = w.resp;
      b.last = w.last;
      b.due = cycle + $urandom_range(lat_max, lat_min);
      b.kind = addr_kind(axi_araddr);
      if (kind_latency[b.kind] >= 0)
        b.due = cycle + kind_latency[b.kind];
      b.orphan = 1'b0;
      beats.push_back(b);
      ar_total++;
      ar_kind_total[b.kind]++;
      ar_at[axi_araddr] = ar_at.exists(axi_araddr) ? ar_at[axi_araddr] + 1 : 1;
      last_ar_id = axi_arid;
      outstanding++;
      if (outstanding > outstanding_max)
        outstanding_max = outstanding;
    end
    ar_waiting = axi_arvalid && !axi_arready && rst_n;
    ar_prev_addr = axi_araddr;
    ar_prev_id = axi_arid;

    if (axi_rvalid && axi_rready && rst_n) begin
      if (!beat_now.orphan) begin
        id_busy[beat_now.id] = 1'b0;
        outstanding--;
      end else
        beats_dropped_ok++;
      beat_busy = 1'b0;
    end

    if (!rst_n) begin
      beat_busy = 1'b0;
      axi_rvalid <= 1'b0;
    end else if (!beat_busy) begin
      int pick;
      int eligible;
      pick = -1;
      eligible = 0;
      if (chance(r_valid_pct))
        foreach (beats[i])
          if (beats[i].due <= cycle && ((r_hold_mask >> beats[i].kind) & 1) == 0) begin
            eligible++;
            if (pick < 0 || (r_random_order && $urandom_range(eligible - 1) == 0))
              pick = i;
          end
      if (pick >= 0) begin
        beat_now = beats[pick];
        beats.delete(pick);
        beat_busy = 1'b1;
        axi_rvalid <= 1'b1;
        axi_rid <= beat_now.id[6:0];
        axi_rdata <= beat_now.data;
        axi_rresp <= beat_now.resp;
        axi_rlast <= beat_now.last;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    if (!rst_n && reset_junk)
      axi_arready <= 1'($urandom);
    else
      axi_arready <= !ar_hold_low && chance(ar_ready_pct);
  end

  // a core reset forgets the reads in flight; their beats may still be
  // delivered after the release, with IDs that no walk has outstanding
  task automatic axi_forget();
    if (keep_beats_on_reset)
      foreach (beats[i])
        beats[i].orphan = 1'b1;
    else
      beats.delete();
    foreach (id_busy[i])
      id_busy[i] = 1'b0;
    outstanding = 0;
  endtask

  // a read still queued is answered in a given cycle
  function automatic void beat_due(logic [47:0] a, longint due);
    foreach (beats[i])
      if (beats[i].addr == a && !beats[i].orphan)
        beats[i].due = due;
  endfunction

  // a beat whose ID has no read outstanding, to be taken and dropped
  task automatic stray_beat(int id, logic [127:0] data);
    beat_t b;
    b.id = id;
    b.addr = '0;
    b.data = data;
    b.resp = RESP_OKAY;
    b.last = 1'b1;
    b.due = cycle;
    b.kind = 3;
    b.orphan = 1'b1;
    beats.push_back(b);
  endtask

  // tables in memory

  int          dom_slot_valid[16];
  logic [15:0] dom_did[16];
  logic [19:0] dom_gtb[16];
  logic [35:0] dom_s2b[16];
  logic [35:0] htb = 36'h40000;

  logic [35:0] page_map[logic [55:0]];
  int          key_gen[logic [31:0]];
  int          host_gen[logic [15:0]];
  logic [1:0]  key_svt[logic [31:0]];
  logic        populated[logic [31:0]];
  int          page_gen[logic [55:0]];

  function automatic logic [19:0] page_of(int slot, logic [15:0] index);
    logic [31:0] gpa;
    gpa = {dom_gtb[slot], 12'h0} + {12'h0, index, 4'h0};
    return gpa[31:12];
  endfunction

  function automatic logic [31:0] gpa_of(int slot, logic [15:0] index);
    return {dom_gtb[slot], 12'h0} + {12'h0, index, 4'h0};
  endfunction

  function automatic logic [47:0] desc_addr(int slot, logic [19:0] page);
    return {dom_s2b[slot], 12'h0} + {25'h0, page, 3'h0};
  endfunction

  function automatic logic [47:0] desc_beat(int slot, logic [19:0] page);
    logic [47:0] a;
    a = desc_addr(slot, page);
    return {a[47:4], 4'h0};
  endfunction

  function automatic logic [47:0] host_addr(int slot, logic [11:0] vcpu);
    return {htb, 12'h0} + {28'h0, slot[3:0], vcpu, 4'h0};
  endfunction

  function automatic logic [15:0] sid_of(logic [15:0] did, logic [15:0] index);
    /*verilator no_inline_task*/
    logic [31:0] h;
    h = mix({did, index} ^ 32'h5bd1e995);
    return h[15:0];
  endfunction

  function automatic logic [127:0] guest_word(logic [15:0] did, logic [15:0] index, int gen, logic [1:0] svt);
    /*verilator no_inline_task*/
    logic [127:0] w;
    logic [31:0]  h;
    h = mix({did, index});
    w = '0;
    w[0] = 1'b1;
    w[15:8] = h[7:0] + 8'(gen * 29);
    w[27:16] = index[11:0];
    w[47:32] = sid_of(did, index);
    w[49:48] = svt;
    return w;
  endfunction

  function automatic logic [127:0] host_word(int slot, logic [11:0] vcpu, int gen);
    /*verilator no_inline_task*/
    logic [127:0] w;
    logic [31:0]  h;
    logic [31:0]  g;
    h = mix({16'(slot), 4'h0, vcpu} ^ 32'h1b873593);
    g = mix(h ^ gen);
    w = '0;
    w[0] = 1'b1;
    w[1] = h[20];
    w[15:8] = h[7:0] + 8'(gen * 29);
    w[47:16] = {h[31:16], 4'(slot), vcpu} ^ 32'(gen << 24);
    w[111:70] = {g[9:0], g[31:0]};
    return w;
  endfunction

  function automatic logic [15:0] host_index_of(logic [47:0] a);
    logic [47:0] offset;
    offset = a - {htb, 12'h0};
    return offset[19:4];
  endfunction

  function automatic logic [35:0] new_host_page(int slot, int gen, logic [19:0] page);
    /*verilator no_inline_task*/
    return {4'h8, 4'(slot), 8'(gen), page};
  endfunction

  function automatic void put_desc(int slot, logic [19:0] page, logic [35:0] hpage, logic present = 1'b1,
                                   logic [1:0] resp = RESP_OKAY, logic last = 1'b1);
    logic [47:0]  a;
    word_t        w;
    logic [127:0] d;
    logic [63:0]  half;
    a = desc_addr(slot, page);
    w = model.mem_read(a, model.cur_ver);
    d = w.data;
    half = {16'($urandom), hpage, 11'($urandom), present};
    if (page[0])
      d[127:64] = half;
    else
      d[63:0] = half;
    model.mem_write(a, d, resp, last);
    page_map[{dom_s2b[slot], page}] = hpage;
  endfunction

  function automatic logic [35:0] hpage_now(int slot, logic [19:0] page);
    logic [55:0] k;
    k = {dom_s2b[slot], page};
    return page_map.exists(k) ? page_map[k] : 36'h0;
  endfunction

  function automatic logic [47:0] guest_addr(int slot, logic [15:0] index);
    logic [31:0] gpa;
    gpa = gpa_of(slot, index);
    return {hpage_now(slot, gpa[31:12]), gpa[11:0]};
  endfunction

  function automatic void put_guest_raw(int slot, logic [15:0] index, logic [127:0] w, logic [1:0] resp = RESP_OKAY,
                                        logic last = 1'b1);
    model.mem_write(guest_addr(slot, index), w, resp, last);
  endfunction

  // keys {slot, index} whose guest entry names another virtual CPU than its index
  logic [11:0] vcpu_moved[logic [31:0]];

  function automatic void put_guest(int slot, logic [15:0] index);
    logic [31:0]  k;
    logic [127:0] w;
    k = {16'(slot), index};
    if (!key_gen.exists(k))
      key_gen[k] = 0;
    if (!key_svt.exists(k))
      key_svt[k] = 2'(index % 3);
    w = guest_word(dom_did[slot], index, key_gen[k], key_svt[k]);
    if (vcpu_moved.exists(k))
      w[27:16] = vcpu_moved[k];
    put_guest_raw(slot, index, w);
  endfunction

  function automatic void put_host(int slot, logic [11:0] vcpu);
    logic [15:0] k;
    k = {slot[3:0], vcpu};
    if (!host_gen.exists(k))
      host_gen[k] = 0;
    model.mem_write(host_addr(slot, vcpu), host_word(slot, vcpu, host_gen[k]));
  endfunction

  function automatic void ensure_page(int slot, logic [19:0] page);
    if (hpage_now(slot, page) == 36'h0)
      put_desc(slot, page, new_host_page(slot, 0, page));
  endfunction

  function automatic void populate(int slot, int first, int count);
    for (int i = first; i < first + count; i++) begin
      ensure_page(slot, page_of(slot, 16'(i)));
      put_guest(slot, 16'(i));
      put_host(slot, 12'(i));
      populated[{16'(slot), 16'(i)}] = 1'b1;
    end
  endfunction

  // new data for every populated key of a guest page
  function automatic void change_page_guests(int slot, logic [19:0] page);
    logic [15:0] base;
    base = 16'((page - dom_gtb[slot]) * 256);
    for (int i = 0; i < 256; i++)
      if (populated.exists({16'(slot), base + 16'(i)})) begin
        key_gen[{16'(slot), base + 16'(i)}]++;
        put_guest(slot, base + 16'(i));
      end
  endfunction

  // a new host page for a guest page, with new guest entries in it
  function automatic void remap_page(int slot, logic [19:0] page);
    logic [55:0] k;
    k = {dom_s2b[slot], page};
    page_gen[k] = page_gen.exists(k) ? page_gen[k] + 1 : 1;
    put_desc(slot, page, new_host_page(slot, page_gen[k], page));
    change_page_guests(slot, page);
  endfunction

  function automatic void change_host(int slot, logic [11:0] vcpu);
    host_gen[{slot[3:0], vcpu}]++;
    put_host(slot, vcpu);
  endfunction

  // commands

  function automatic void cmd_push(logic [127:0] c);
    model.cmd_queued(c);
    cmd_q.push_back(c);
  endfunction

  function automatic void cmd_slot(int slot);
    logic [127:0] c;
    c = '0;
    c[3:0] = 4'd8;
    c[11:8] = 4'(slot);
    c[12] = dom_slot_valid[slot] != 0;
    c[31:16] = dom_did[slot];
    c[51:32] = dom_gtb[slot];
    c[99:64] = dom_s2b[slot];
    cmd_push(c);
  endfunction

  function automatic void cmd_htb();
    logic [127:0] c;
    c = '0;
    c[3:0] = 4'd9;
    c[99:64] = htb;
    cmd_push(c);
  endfunction

  function automatic logic [127:0] junk_fields();
    /*verilator no_inline_task*/
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  logic junk_commands = 1'b0;

  function automatic void cmd_inval(int kind, logic [15:0] did, logic [19:0] page, logic [15:0] hidx = 16'h0);
    logic [127:0] c;
    c = junk_commands ? junk_fields() : '0;
    c[3:0] = 4'(kind);
    if (kind == 2)
      c[47:32] = hidx;
    else begin
      c[31:16] = did;
      c[51:32] = page;
    end
    cmd_push(c);
  endfunction

  int wait_tag = 16'h100;

  function automatic int cmd_wait();
    logic [127:0] c;
    c = junk_commands ? junk_fields() : '0;
    c[3:0] = 4'd4;
    wait_tag++;
    c[31:16] = 16'(wait_tag);
    cmd_push(c);
    return wait_tag;
  endfunction

  function automatic void cmd_inject(int array);
    logic [127:0] c;
    c = '0;
    c[3:0] = 4'd10;
    c[10:8] = 3'(array);
    cmd_push(c);
  endfunction

  // an invalidation with a wait behind it, on a quiet command stream: cycles
  // from its acceptance to the wait's, which is taken once it has finished
  task automatic timed_inval(int kind, logic [15:0] did, logic [19:0] page, logic [15:0] hidx, output longint span);
    int first;
    wait_commands();
    cycles(INVAL_SPACING);
    first = cmd_sent + 1;
    cmd_inval(kind, did, page, hidx);
    void'(cmd_wait());
    wait_commands();
    span = cmd_accept_at[first + 1] - cmd_accept_at[first];
  endtask

  function automatic void reconfigure();
    cmd_htb();
    for (int s = 0; s < 16; s++)
      if (dom_slot_valid[s] != 0)
        cmd_slot(s);
  endfunction

  function automatic void set_domain(int slot, logic [15:0] did, logic [19:0] gtb, logic [35:0] s2b);
    dom_slot_valid[slot] = 1;
    dom_did[slot] = did;
    dom_gtb[slot] = gtb;
    dom_s2b[slot] = s2b;
  endfunction

  // MSIs

  function automatic logic [63:0] msi_address(logic [15:0] handle, logic shv);
    /*verilator no_inline_task*/
    return {32'h0, 12'hFEE, handle[14:0], 1'b1, shv, handle[15], 2'b00};
  endfunction

  function automatic void send_raw(logic [63:0] addr, logic [31:0] data, logic [15:0] rid, logic [15:0] did, logic first = 1'b0);
    msi_req_t r;
    r.addr = addr;
    r.data = data;
    r.rid = rid;
    r.did = did;
    if (first)
      msi_q.push_front(r);
    else
      msi_q.push_back(r);
  endfunction

  // copies of one key, or with first set one copy ahead of every MSI queued
  function automatic void send_key(int slot, logic [15:0] index, int copies = 1, logic first = 1'b0);
    for (int n = 0; n < copies; n++)
      if (chance(30)) begin
        logic [15:0] sub;
        sub = 16'($urandom);
        send_raw(msi_address(index - sub, 1'b1), {16'($urandom), sub}, sid_of(dom_did[slot], index), dom_did[slot], first);
      end else
        send_raw(msi_address(index, 1'b0), $urandom, sid_of(dom_did[slot], index), dom_did[slot], first);
  endfunction

  function automatic logic [7:0] set_of(logic [15:0] did, logic [15:0] index);
    /*verilator no_inline_task*/
    return did[15:8] ^ did[7:0] ^ index[15:8] ^ index[7:0];
  endfunction

  function automatic logic [15:0] index_in_set(logic [15:0] did, logic [7:0] set, logic [7:0] high);
    /*verilator no_inline_task*/
    return {high, set ^ did[15:8] ^ did[7:0] ^ high};
  endfunction

  // reverse-map bucket and signature of a page key {did, P} or a host index

  // times x in GF(2^8) modulo x^8 + x^6 + x^3 + x^2 + 1
  function automatic logic [7:0] times_x8(logic [7:0] v);
    /*verilator no_inline_task*/
    return {v[6:0], 1'b0} ^ (v[7] ? 8'h4d : 8'h00);
  endfunction

  // times x in GF(2^7) modulo x^7 + x + 1
  function automatic logic [6:0] times_x(logic [6:0] v);
    /*verilator no_inline_task*/
    return {v[5:0], 1'b0} ^ (v[6] ? 7'h03 : 7'h00);
  endfunction

  // 8-bit groups weighted by x^(3i); a host index has zeros above bit 15,
  // which add nothing
  function automatic logic [7:0] rmap_hash(logic [35:0] key);
    /*verilator no_inline_task*/
    logic [39:0] padded;
    logic [7:0]  h;
    logic [7:0]  term;
    padded = {4'h0, key};
    h = '0;
    for (int g = 0; g < 5; g++) begin
      term = padded[g * 8 +: 8];
      for (int i = 0; i < 3 * g; i++)
        term = times_x8(term);
      h ^= term;
    end
    return h;
  endfunction

  // the whole hash for the page class, its bits 6:0 for the host class (2)
  function automatic logic [7:0] rmap_bucket(int kind, logic [35:0] key);
    /*verilator no_inline_task*/
    logic [7:0] h;
    h = rmap_hash(key);
    return kind == 2 ? {1'b0, h[6:0]} : h;
  endfunction

  function automatic logic [6:0] rmap_signature(logic [35:0] key);
    /*verilator no_inline_task*/
    logic [41:0] padded;
    logic [6:0]  s;
    logic [6:0]  term;
    padded = {6'h0, key};
    s = '0;
    for (int g = 0; g < 6; g++) begin
      term = padded[g * 7 +: 7];
      for (int i = 0; i < g; i++)
        term = times_x(term);
      s ^= term;
    end
    return s;
  endfunction

  // a key of the domain slot in a set whose guest page falls in a page
  // bucket; with a guest table base on a multiple of 256 pages, each bucket
  // holds exactly one page of the slot
  function automatic logic [15:0] index_in_bucket(int slot, logic [7:0] bucket, logic [7:0] set);
    for (int high = 0; high < 256; high++)
      if (rmap_bucket(1, {dom_did[slot], dom_gtb[slot] + 20'(high)}) == bucket)
        return index_in_set(dom_did[slot], set, 8'(high));
    model.error($sformatf("bench: no page of slot %0d in page bucket %0d", slot, bucket));
    return 16'h0;
  endfunction

  // the keys of an entry in each class
  function automatic logic [35:0] page_key(int slot, logic [15:0] index);
    return {dom_did[slot], page_of(slot, index)};
  endfunction

  function automatic logic [35:0] host_key(int slot, logic [15:0] index);
    if (vcpu_moved.exists({16'(slot), index}))
      return {20'h0, slot[3:0], vcpu_moved[{16'(slot), index}]};
    return {20'h0, slot[3:0], index[11:0]};
  endfunction

  function automatic logic [35:0] class_key(int kind, int slot, logic [15:0] index);
    return kind == 2 ? host_key(slot, index) : page_key(slot, index);
  endfunction

  // waiting

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic logic quiet();
    return model.owed() == 0 && msi_q.size() == 0 && !msi_busy && cmd_q.size() == 0 && !cmd_busy;
  endfunction

  task automatic show_state(string what);
    $display("[%0t] state at %s: owed=%0d pending=%0d msi_q=%0d cmd_q=%0d cmd_busy=%0d beats=%0d outstanding=%0d cmd_events=%0d parity=%0d",
             $time, what, model.owed(), model.pend.size(), msi_q.size(), cmd_q.size(), cmd_busy, beats.size(),
             outstanding, model.cmd_events.size(), model.parity_expects.size());
    foreach (model.pend[i])
      if (i < 6)
        $display("    pending did=%h index=%h rid=%h malformed=%0d required=%0d taken at %0.3f ns expects %s", model.pend[i].did,
                 model.pend[i].index, model.pend[i].rid, model.pend[i].malformed, model.pend[i].required, model.pend[i].accepted_ns,
                 model.outcome_text(model.outcome_now(model.pend[i].did, model.pend[i].index, model.pend[i].rid)));
  endtask

  task automatic drain(string what, int limit = 20000);
    int n;
    n = 0;
    while (!quiet()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.error({"outcomes still owed after ", what});
        show_state(what);
        return;
      end
    end
    cycles(20);
  endtask

  task automatic wait_commands(int limit = 5000);
    int n;
    n = 0;
    while (cmd_q.size() > 0 || cmd_busy || model.cmd_events.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.error("command stream or completion stuck");
        show_state("commands");
        return;
      end
    end
  endtask

  task automatic wait_ar(int kind, int count, int limit = 3000);
    int n;
    n = 0;
    while (ar_kind_total[kind] < count) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.error($sformatf("expected %0d reads of kind %0d, saw %0d", count, kind, ar_kind_total[kind]));
        return;
      end
    end
  endtask

  function automatic int ar_count(logic [47:0] a);
    return ar_at.exists(a) ? ar_at[a] : 0;
  endfunction

  task automatic check_reads(string what, logic [47:0] a, int expected);
    if (ar_count(a) != expected)
      model.error($sformatf("%s: %0d reads of %h, expected %0d", what, ar_count(a), a, expected));
  endtask

  // resets

  real core_release_ns = 0.0;
  real fab_release_ns = 0.0;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    model.core_reset(1.5 * period_ns);
    cmd_q.delete();
    axi_forget();
  endtask

  task automatic fab_reset_assert(real keep_ns);
    fab_rst_n = 1'b0;
    $display("[%0t] fabric reset", $time);
    model.fab_reset(keep_ns);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(20.0 + $urandom_range(1000) / 100.0);
    fab_rst_n = 1'b1;
    #($urandom_range(3000) / 1000.0);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // domains used by every test

  function automatic void standard_domains(int count);
    for (int s = 0; s < count; s++)
      set_domain(s, {8'(s + 1), 8'(8'h31 + s * 7)}, 20'h00100 + 20'(s * 20'h40), 36'h10000 + 36'(s * 36'h1000));
    htb = 36'h40000;
  endfunction

  task automatic bring_up();
    power_on();
    reconfigure();
    wait_commands();
  endtask

  function automatic int kind_change(int kind, int slot, logic [15:0] index);
    logic [19:0] page;
    logic [35:0] host;
    page = page_of(slot, index);
    case (kind)
      1: begin
        model.bump();
        change_page_guests(slot, page);
        cmd_inval(1, dom_did[slot], page);
      end
      2: begin
        model.bump();
        host = host_key(slot, index);
        change_host(slot, host[11:0]);
        cmd_inval(2, 16'h0, 20'h0, host[15:0]);
      end
      default: begin
        model.bump();
        remap_page(slot, page);
        cmd_inval(3, dom_did[slot], page);
      end
    endcase
    return 0;
  endfunction

  task automatic install(int slot, int first, int count);
    for (int i = first; i < first + count; i++)
      send_key(slot, 16'(i));
    drain("install");
  endtask

  // lookups, walks and faults

  task automatic test_lookup();
    logic [47:0]  a;
    logic [127:0] w;
    int           reads0;
    real          t0;
    real          latency;
    logic [15:0]  did0;

    standard_domains(3);
    set_domain(3, dom_did[0], 20'h00900, 36'h13000);
    set_domain(4, 16'h4444, 20'h00a00, 36'h14000);
    populate(0, 0, 768);
    populate(1, 0, 256);
    populate(3, 0, 256);
    dom_slot_valid[4] = 0;
    bring_up();
    cmd_slot(4);
    wait_commands();
    did0 = dom_did[0];

    // second-stage miss makes three reads, in order
    lat_min = 20;
    lat_max = 20;
    reads0 = ar_total;
    send_key(0, 16'd5);
    drain("first miss");
    check_reads("second-stage miss", desc_beat(0, page_of(0, 16'd5)), 1);
    check_reads("second-stage miss", guest_addr(0, 16'd5), 1);
    check_reads("second-stage miss", host_addr(0, 12'd5), 1);
    if (ar_total - reads0 != 3)
      model.error($sformatf("second-stage miss made %0d reads, expected 3", ar_total - reads0));

    // second-stage hit makes two
    reads0 = ar_total;
    send_key(0, 16'd6);
    drain("second miss");
    if (ar_total - reads0 != 2)
      model.error($sformatf("second-stage hit made %0d reads, expected 2", ar_total - reads0));

    // shadow hit makes none, and leaves within the hit latency
    reads0 = ar_total;
    begin
      int n0;
      n0 = irq_count;
      send_key(0, 16'd5);
      wait (msi_sent > 0 && msi_q.size() == 0 && !msi_busy);
      t0 = msi_last_accept_ns;
      while (irq_count == n0)
        @(posedge clk);
      latency = ($realtime - t0) / period_ns;
      $display("hit latency %0.1f core cycles from the intake transfer", latency);
      if (latency > 11.0)
        model.error($sformatf("hit took %0.1f core cycles from the intake transfer", latency));
    end
    drain("hit");
    if (ar_total != reads0)
      model.error("a hit made a read");

    // the top slot, whose guest pages have bit 19 set
    set_domain(15, 16'h7fc3, 20'h80100, 36'h2f000);
    populate(15, 0, 2);
    cmd_slot(15);
    for (int j = 0; j < 8; j++)
      populate(15, 16'(j * 16'h2000), 2);

    // followers share one walk
    lat_min = 150;
    lat_max = 150;
    send_key(0, 16'd7, 6);
    send_key(1, 16'd7, 3);
    drain("followers");
    check_reads("followers", guest_addr(0, 16'd7), 1);
    check_reads("followers", guest_addr(1, 16'd7), 1);

    // many walks at once, responses out of order
    lat_min = 5;
    lat_max = 160;
    r_random_order = 1'b1;
    for (int i = 0; i < 120; i++)
      if (chance(50))
        send_key(0, 16'($urandom_range(767)));
      else if (chance(70))
        send_key(1, 16'($urandom_range(255)));
      else
        send_key(2, 16'($urandom_range(63)));
    drain("mixed walks");
    populate(2, 0, 64);
    install(2, 0, 64);

    // index wraps modulo 65536 with a subhandle
    send_raw(msi_address(16'hFFF0, 1'b1), 32'hA5A5_0025, sid_of(did0, 16'h0015), did0);
    drain("subhandle wrap");

    // malformed addresses
    send_raw(msi_address(16'h0040, 1'b0) | 64'h1_0000_0000, 0, 16'h1111, did0);
    send_raw(msi_address(16'h0041, 1'b0) ^ 64'h0010_0000, 0, 16'h1112, did0);
    send_raw(msi_address(16'h0042, 1'b0) & ~64'h10, 0, 16'h1113, did0);
    send_raw(msi_address(16'h0043, 1'b0) | 64'h1, 0, 16'h1114, did0);
    send_raw(msi_address(16'h0044, 1'b1) | 64'h2, 0, 16'h1115, 16'h7777);

    // domain in no valid slot
    send_raw(msi_address(16'h0001, 1'b0), 0, 16'h2222, 16'h4444);
    send_raw(msi_address(16'h0002, 1'b0), 0, 16'h2223, 16'h7777);

    // second-stage descriptor absent or not present
    send_key(0, 16'h3000);
    put_desc(0, page_of(0, 16'h3100), new_host_page(0, 0, page_of(0, 16'h3100)), 1'b0);
    send_key(0, 16'h3100);

    // guest entry faults
    ensure_page(0, page_of(0, 16'h2000));
    w = guest_word(did0, 16'h2000, 0, 2'd0);
    w[0] = 1'b0;
    put_guest_raw(0, 16'h2000, w);
    w = guest_word(did0, 16'h2001, 0, 2'd0);
    w[3] = 1'b1;
    put_guest_raw(0, 16'h2001, w);
    w = guest_word(did0, 16'h2002, 0, 2'd0);
    w[30] = 1'b1;
    put_guest_raw(0, 16'h2002, w);
    w = guest_word(did0, 16'h2003, 0, 2'd0);
    w[100] = 1'b1;
    put_guest_raw(0, 16'h2003, w);
    put_guest_raw(0, 16'h2004, guest_word(did0, 16'h2004, 0, 2'd3));

    // host entry faults
    for (int i = 5; i <= 8; i++) begin
      w = guest_word(did0, 16'h2000 + 16'(i), 0, 2'd0);
      w[27:16] = 12'hF00 + 12'(i);
      put_guest_raw(0, 16'h2000 + 16'(i), w);
      w = host_word(0, 12'hF00 + 12'(i), 0);
      case (i)
        5: w[0] = 1'b0;
        6: w[5] = 1'b1;
        7: w[60] = 1'b1;
        default: w[120] = 1'b1;
      endcase
      model.mem_write(host_addr(0, 12'hF00 + 12'(i)), w);
    end
    for (int i = 0; i <= 8; i++)
      send_key(0, 16'h2000 + 16'(i), 2);

    // source validation
    for (int i = 9; i <= 12; i++) begin
      put_guest_raw(0, 16'h2000 + 16'(i), guest_word(did0, 16'h2000 + 16'(i), 0, i == 9 ? 2'd1 : i == 12 ? 2'd0 : 2'd2));
      put_host(0, 12'(16'h2000 + 16'(i)));
    end
    send_raw(msi_address(16'h2009, 1'b0), 0, sid_of(did0, 16'h2009) ^ 16'h0001, did0);
    send_raw(msi_address(16'h200A, 1'b0), 0, sid_of(did0, 16'h200A) ^ 16'h0100, did0);
    send_raw(msi_address(16'h200B, 1'b0), 0, sid_of(did0, 16'h200B) ^ 16'h0001, did0);
    send_raw(msi_address(16'h200C, 1'b0), 0, 16'hBEEF, did0);
    drain("faults");
    send_raw(msi_address(16'h2009, 1'b0), 0, sid_of(did0, 16'h2009), did0);
    send_raw(msi_address(16'h2009, 1'b0), 0, 16'h0000, did0);
    send_raw(msi_address(16'h200A, 1'b0), 0, sid_of(did0, 16'h200A) ^ 16'h00FF, did0);
    drain("source validation on hits");
    check_reads("source validation keeps the entry", guest_addr(0, 16'h2009), 1);
    check_reads("source validation keeps the entry", guest_addr(0, 16'h200A), 1);

    // AXI error responses
    put_guest_raw(0, 16'h2010, guest_word(did0, 16'h2010, 0, 2'd0), RESP_SLVERR);
    put_guest_raw(0, 16'h2011, guest_word(did0, 16'h2011, 0, 2'd0), RESP_DECERR);
    put_guest_raw(0, 16'h2012, guest_word(did0, 16'h2012, 0, 2'd0), RESP_OKAY, 1'b0);
    for (int i = 3; i <= 5; i++) begin
      w = guest_word(did0, 16'h2010 + 16'(i), 0, 2'd0);
      w[27:16] = 12'hF10 + 12'(i);
      put_guest_raw(0, 16'h2010 + 16'(i), w);
      model.mem_write(host_addr(0, 12'hF10 + 12'(i)), host_word(0, 12'hF10 + 12'(i), 0),
                      i == 3 ? RESP_SLVERR : i == 4 ? RESP_DECERR : RESP_OKAY, i != 5);
    end
    put_desc(0, page_of(0, 16'h3200), new_host_page(0, 0, page_of(0, 16'h3200)), 1'b1, RESP_DECERR);
    put_desc(0, page_of(0, 16'h3400), new_host_page(0, 0, page_of(0, 16'h3400)), 1'b1, RESP_OKAY, 1'b0);
    put_desc(0, page_of(0, 16'h3600), new_host_page(0, 0, page_of(0, 16'h3600)), 1'b1, RESP_SLVERR);
    for (int i = 0; i <= 5; i++)
      send_key(0, 16'h2010 + 16'(i), 2);
    send_key(0, 16'h3200, 2);
    send_key(0, 16'h3400, 2);
    send_key(0, 16'h3600);
    drain("error responses");

    // slot 4 made valid, and slots 7 to 14 configured, for the walks at the end
    dom_slot_valid[4] = 1;
    populate(4, 0, 2);
    cmd_slot(4);
    for (int slot = 7; slot < 15; slot++) begin
      set_domain(slot, {8'(8'h80 + slot), 8'(8'h21 * slot)}, 20'h01000 + 20'(slot * 20'h40), 36'h20000 + 36'(slot * 36'h1000));
      populate(slot, 0, 2);
      cmd_slot(slot);
    end

    // followers of a walk that faults: one walk, and a record for each with
    // its own requester ID; sixteen followers fill the replay buffer
    lat_min = 150;
    lat_max = 150;
    for (int reason = 0; reason < 4; reason++) begin
      logic [15:0] index;
      int          reads0[3];
      int          expected[3];
      index = 16'h2400 + 16'(reason * 512);
      case (reason)
        0: begin
          put_desc(0, page_of(0, index), new_host_page(0, 0, page_of(0, index)), 1'b0);
          expected = '{1, 0, 0};
        end
        1: begin
          ensure_page(0, page_of(0, index));
          w = guest_word(did0, index, 0, 2'd0);
          w[0] = 1'b0;
          put_guest_raw(0, index, w);
          expected = '{1, 1, 0};
        end
        2: begin
          ensure_page(0, page_of(0, index));
          w = guest_word(did0, index, 0, 2'd0);
          w[27:16] = 12'hF20;
          put_guest_raw(0, index, w);
          w = host_word(0, 12'hF20, 0);
          w[0] = 1'b0;
          model.mem_write(host_addr(0, 12'hF20), w);
          expected = '{1, 1, 1};
        end
        default: begin
          ensure_page(0, page_of(0, index));
          put_guest_raw(0, index, guest_word(did0, index, 0, 2'd0), RESP_SLVERR);
          expected = '{1, 1, 0};
        end
      endcase
      for (int k = 0; k < 3; k++)
        reads0[k] = ar_kind_total[k];
      send_raw(msi_address(index, 1'b0), 0, 16'hC000 + 16'(reason), did0);
      for (int n = 0; n < 16; n++)
        send_raw(msi_address(index, 1'b0), 0, 16'h0001 << n, did0);
      drain("followers of a faulting walk");
      for (int k = 0; k < 3; k++)
        if (ar_kind_total[k] - reads0[k] != expected[k])
          model.error($sformatf("seventeen MSIs of one faulting key (case %0d) made %0d reads of kind %0d, expected %0d",
                                reason, ar_kind_total[k] - reads0[k], k, expected[k]));
    end

    // Followers of three walks interleaved in the replay buffer, and the
    // follower of the quickest walk replaced by a later one, so that age
    // does not follow entry order. The walks fault at the descriptor, the
    // guest entry and the host entry, one read apart.
    begin
      logic [15:0] keys[3];
      int          order[16];
      lat_min = 100;
      lat_max = 100;
      keys[0] = 16'hA000;
      keys[1] = 16'hA100;
      keys[2] = 16'hA200;
      put_desc(0, page_of(0, keys[0]), new_host_page(0, 0, page_of(0, keys[0])), 1'b0);
      ensure_page(0, page_of(0, keys[1]));
      w = guest_word(did0, keys[1], 0, 2'd0);
      w[0] = 1'b0;
      put_guest_raw(0, keys[1], w);
      ensure_page(0, page_of(0, keys[2]));
      w = guest_word(did0, keys[2], 0, 2'd0);
      w[27:16] = 12'hF30;
      put_guest_raw(0, keys[2], w);
      w = host_word(0, 12'hF30, 0);
      w[0] = 1'b0;
      model.mem_write(host_addr(0, 12'hF30), w);
      order = '{1, 1, 1, 1, 2, 2, 2, 0, 2, 2, 2, 1, 2, 2, 2, 2};
      for (int k = 0; k < 3; k++)
        send_raw(msi_address(keys[k], 1'b0), 0, 16'hD000 + 16'(k), did0);
      for (int n = 0; n < 16; n++)
        send_raw(msi_address(keys[order[n]], 1'b0), 0, 16'h0001 << n, did0);
      send_raw(msi_address(keys[2], 1'b0), 0, 16'hD100, did0);
      drain("followers of three walks interleaved");
    end

    // unknown opcodes and ignored injection codes
    for (int op = 0; op < 16; op++)
      if (op == 0 || (op >= 5 && op <= 7) || op >= 11) begin
        logic [127:0] c;
        c = junk_fields();
        c[3:0] = 4'(op);
        cmd_push(c);
      end
    cmd_inject(6);
    cmd_inject(7);
    void'(cmd_wait());
    wait_commands();

    // one domain ID in two slots: the lower slot's page is invalidated, then
    // the lower slot is made invalid, and misses go through the upper slot
    begin
      logic [15:0] shared;
      logic [19:0] page;
      lat_min = 10;
      lat_max = 40;
      shared = 16'h5A5A;
      set_domain(5, shared, 20'h00c00, 36'h15000);
      set_domain(6, shared, 20'h00c00, 36'h16000);
      populate(5, 0, 32);
      populate(6, 0, 32);
      page = page_of(5, 16'd0);
      dom_slot_valid[5] = 0;
      cmd_slot(5);
      cmd_slot(6);
      wait_commands();
      install(6, 0, 4);
      dom_slot_valid[5] = 1;
      cmd_slot(5);
      void'(cmd_wait());
      wait_commands();
      install(5, 0, 8);
      model.bump();
      remap_page(5, page);
      remap_page(6, page);
      cmd_inval(3, shared, page);
      void'(cmd_wait());
      wait_commands();
      dom_slot_valid[5] = 0;
      cmd_slot(5);
      void'(cmd_wait());
      wait_commands();
      install(6, 0, 16);
      if (ar_count(desc_beat(6, page)) < 2)
        model.error("the upper slot's descriptor was not read again after its page was invalidated");
    end

    // a walk through slots 4 and 7 to 15, after later commands
    send_key(4, 16'd0);
    send_key(15, 16'd1);
    for (int slot = 7; slot < 15; slot++)
      send_key(slot, 16'(slot % 2));
    drain("walks through slots 4 and 7 to 15");

    // eight guest pages of one second-stage set with page bit 19 set, so
    // that every way holds such a tag, then a lookup that reads them all
    for (int j = 0; j < 8; j++)
      send_key(15, 16'(j * 16'h2000));
    drain("pages with bit 19 set");
    send_key(15, 16'h2001);
    drain("lookup of a set of pages with bit 19 set");

    // beats whose ID has no read outstanding, on walks that have ended
    begin
      logic [127:0] w;
      w = host_word(0, 12'd5, 0);
      for (int id = 0; id < 8; id++)
        stray_beat(id, w);
      cycles(40);
      if (beats_dropped_ok < 8)
        model.error($sformatf("%0d of 8 beats without a read outstanding were taken", beats_dropped_ok));
    end

    install(0, 0, 32);
    install(1, 200, 32);
    drain("after commands");
  endtask

  // invalidations after installs, loops in the reverse map, install races and table bases

  // Cases of the link engine from the protocol models' covers, driven from
  // the ports. The engine's cycles are not visible, so each case moves its
  // stimulus over a range of cycles. A flush would give a reverse-map parity
  // report, which no case expects.

  // one key of slot 0 in a set, naming a host entry of its own choice
  function automatic logic [15:0] engine_key(logic [7:0] set, logic [7:0] high, logic [11:0] vcpu);
    logic [15:0] index;
    index = index_in_set(dom_did[0], set, high);
    vcpu_moved[{16'd0, index}] = vcpu;
    populate(0, index, 1);
    put_host(0, vcpu);
    return index;
  endfunction

  // seven installs into a set after its first, so that round robin points
  // at the first key's way again
  task automatic wrap_set(logic [7:0] set, logic [7:0] high);
    for (int h = 0; h < 7; h++) begin
      populate(0, index_in_set(dom_did[0], set, 8'(high + h)), 1);
      send_key(0, index_in_set(dom_did[0], set, 8'(high + h)));
    end
    drain("installs around a set");
  endtask

  // whether a key of slot 0 misses, which reads its guest entry again
  task automatic expect_miss(logic [15:0] key, logic missing, string what);
    int reads0;
    reads0 = ar_count(guest_addr(0, key));
    send_key(0, key);
    drain(what);
    if ((ar_count(guest_addr(0, key)) != reads0) != missing)
      model.error($sformatf("%s: key %h %s", what, key, missing ? "still hit" : "missed"));
  endtask

  // Chains of known content, built while every bucket is empty.
  task automatic chain_cases();
    logic [15:0] did0;
    int          missing;
    did0 = dom_did[0];

    // A page bucket holds two entries, both first in fresh sets and so in
    // one way, and a walk keeps the head and kills the tail, which leaves two
    // writes for one macro as the chain ends. The killed entry's host
    // neighbour and the page bucket are then invalidated in turn.
    begin
      logic [15:0] tail;
      logic [15:0] head;
      logic [15:0] neighbour;
      logic [11:0] vcpu;
      vcpu = 12'hd40;
      neighbour = engine_key(8'd70, 8'hd8, vcpu ^ 12'h080);
      tail = engine_key(8'd40, 8'hd0, vcpu);
      head = index_in_bucket(1, rmap_bucket(1, page_key(0, tail)), 8'd10);
      if (rmap_signature(page_key(1, head)) == rmap_signature(page_key(0, tail)))
        model.error("bench: the two pages of one bucket share a signature");
      populate(1, head, 1);
      install(0, neighbour, 1);
      install(0, tail, 1);
      install(1, head, 1);
      void'(kind_change(1, 0, tail));
      void'(cmd_wait());
      wait_commands();
      expect_miss(neighbour, 1'b0, "the host neighbour of a killed tail");
      lookups_missing('{head}, missing, 1);
      if (missing != 0)
        model.error("the head of a page chain was killed with its tail");
      model.bump();
      change_host(0, vcpu ^ 12'h080);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu ^ 12'h080});
      void'(cmd_wait());
      wait_commands();
      lookups_missing('{head}, missing, 1);
      if (missing != 0)
        model.error("the head of a page chain was killed by a host invalidation");
      void'(kind_change(1, 1, head));
      void'(cmd_wait());
      wait_commands();
      expect_miss(tail, 1'b1, "a killed tail");
      expect_miss(neighbour, 1'b1, "the host neighbour of a killed tail");
      lookups_missing('{head}, missing, 1);
      if (missing != 1)
        model.error("the head of a page chain survived the invalidation of its page");
    end

    // Three host entries of one host bucket and different signatures, one
    // entry each, installed in turn, so that the last is first in the chain.
    // The head, the middle and the tail are killed in turn, and the two left
    // must then be found through the chain as the walk left it.
    for (int position = 0; position < 3; position++) begin
      logic [11:0] vcpus[3];
      logic [15:0] keys[3];
      int          target;
      vcpus[0] = 12'(12'hb00 + position * 16);
      vcpus[1] = vcpus[0] ^ 12'h080;
      vcpus[2] = vcpus[0] ^ 12'h108;
      foreach (keys[j]) begin
        keys[j] = engine_key(8'(8'he0 + position * 4 + j), 8'hb0, vcpus[j]);
        install(0, keys[j], 1);
      end
      target = 2 - position;
      model.bump();
      change_host(0, vcpus[target]);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpus[target]});
      void'(cmd_wait());
      wait_commands();
      foreach (keys[j])
        if (j != target)
          expect_miss(keys[j], 1'b0, $sformatf("an entry beside the %s killed", position == 0 ? "head" : position == 1 ? "middle" : "tail"));
      expect_miss(keys[target], 1'b1, $sformatf("the %s of a host chain", position == 0 ? "head" : position == 1 ? "middle" : "tail"));
      foreach (keys[j])
        if (j != target) begin
          model.bump();
          change_host(0, vcpus[j]);
          cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpus[j]});
          void'(cmd_wait());
          wait_commands();
          expect_miss(keys[j], 1'b1, "an entry of a spliced chain");
        end
    end

    // Two entries of one guest page, next to each other in their page
    // chain and in a host chain with an entry of another page behind them.
    // The page walk kills both, and the drain takes each out of the host
    // chain, the second step reading the word that the first left. A walk
    // of the host bucket then finds the third entry alone.
    for (int round = 0; round < 4; round++) begin
      logic [11:0] vcpu;
      logic [15:0] kept;
      logic [15:0] pair[2];
      vcpu = 12'(12'hc00 + round * 16);
      kept = engine_key(8'(8'hf0 + round), 8'(8'hc8 + round), vcpu ^ 12'h108);
      pair[0] = engine_key(8'(8'hf4 + round), 8'(8'hc0 + round), vcpu);
      pair[1] = engine_key(8'(8'hf8 + round), 8'(8'hc0 + round), vcpu ^ 12'h080);
      install(0, kept, 1);
      install(0, pair[0], 1);
      install(0, pair[1], 1);
      void'(kind_change(1, 0, pair[0]));
      void'(cmd_wait());
      wait_commands();
      expect_miss(kept, 1'b0, "an entry of another page behind two killed entries");
      model.bump();
      change_host(0, vcpu ^ 12'h108);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu ^ 12'h108});
      void'(cmd_wait());
      wait_commands();
      expect_miss(kept, 1'b1, "the entry left in a host chain after a drain");
      expect_miss(pair[0], 1'b1, "an entry of a page killed with its neighbour");
      expect_miss(pair[1], 1'b1, "an entry of a page killed with its neighbour");
    end

  endtask

  task automatic engine_cases();
    logic [15:0] did0;
    did0 = dom_did[0];

    // An install that takes the slot of an entry that a walk kills, around
    // the cycle in which the walk decides the slot: before the broadcast
    // its job is ahead of the walk, after it the walk keeps the slot, and
    // once the kill is queued the install drops it. The new entry must hit.
    for (int kind = 1; kind <= 2; kind++)
      for (int offset = -4; offset < 8; offset++) begin
        logic [7:0]  set;
        logic [15:0] victim;
        logic [15:0] taker;
        int          reads0;
        set = 8'(8'h80 + (kind - 1) * 16 + offset + 4);
        victim = engine_key(set, 8'h80, 12'(12'h900 + (kind - 1) * 16 + offset + 4));
        install(0, victim, 1);
        wrap_set(set, 8'h81);
        taker = index_in_set(did0, set, 8'h88);
        populate(0, taker, 1);
        reads0 = ar_kind_total[2];
        r_hold_mask = 4;
        send_key(0, taker);
        wait_ar(2, reads0 + 1);
        model.bump();
        if (kind == 1)
          change_page_guests(0, page_of(0, victim));
        else
          change_host(0, vcpu_moved[{16'd0, victim}]);
        if (offset < 0) begin
          r_hold_mask = 0;
          cycles(-offset);
        end
        cmd_inval(kind, did0, page_of(0, victim), {4'h0, vcpu_moved[{16'd0, victim}]});
        if (offset >= 0) begin
          cycles(offset);
          r_hold_mask = 0;
        end
        void'(cmd_wait());
        wait_commands();
        drain("an install into the slot of a killed entry");
        expect_miss(taker, 1'b0, $sformatf("install over a killed slot, class %0d, offset %0d", kind, offset));
        expect_miss(victim, 1'b1, $sformatf("the evicted entry, class %0d, offset %0d", kind, offset));
      end

    // Two entries of one host entry, killed together by its walk; one is
    // missed again at once, and its install takes its own slot while the
    // drain may still hold it. Odd rounds put a wait and a walk of the
    // first entry's page right behind, which may start as the drain ends.
    // A second invalidation of the host entry must find both again.
    lat_min = 2;
    lat_max = 4;
    for (int round = 0; round < 12; round++) begin
      logic [7:0]  set_b;
      logic [11:0] vcpu;
      logic [15:0] first;
      logic [15:0] second;
      set_b = 8'(8'hc0 + round);
      vcpu = 12'(12'ha00 + round);
      first = engine_key(8'(8'hb0 + round), 8'h90, vcpu);
      second = engine_key(set_b, 8'h98, vcpu);
      install(0, first, 1);
      install(0, second, 1);
      wrap_set(set_b, 8'h91);
      model.bump();
      change_host(0, vcpu);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu});
      if (round % 2 == 1) begin
        void'(cmd_wait());
        model.bump();
        change_page_guests(0, page_of(0, first));
        cmd_inval(1, did0, page_of(0, first));
      end
      cycles(round / 2);
      send_key(0, second);
      void'(cmd_wait());
      wait_commands();
      drain("a refetch into a slot that the drain holds");
      expect_miss(first, 1'b1, $sformatf("first entry of a host entry, round %0d", round));
      send_key(0, first);
      send_key(0, second);
      drain("entries of a host entry after a drain");
      model.bump();
      change_host(0, vcpu);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu});
      void'(cmd_wait());
      wait_commands();
      expect_miss(second, 1'b1, $sformatf("entries of a host entry killed again, round %0d", round));
      expect_miss(first, 1'b1, $sformatf("entries of a host entry killed again, round %0d", round));
    end
    lat_min = 10;
    lat_max = 60;

    // Nine installs into one set released together, so that the ninth
    // takes the slot of the first while the first one's link job is queued
    // or running. The order of the installs is not known, so every key's
    // page (even rounds) or host entry (odd rounds) is changed and
    // invalidated, and no old data may follow the wait.
    for (int round = 0; round < 2; round++) begin
      logic [15:0] keys[$];
      int          reads0;
      for (int j = 0; j < 9; j++) begin
        keys.push_back(index_in_set(did0, 8'(8'hd0 + round), 8'(8'ha0 + j)));
        populate(0, keys[j], 1);
      end
      reads0 = ar_kind_total[1];
      r_hold_mask = 2;
      foreach (keys[j])
        send_key(0, keys[j]);
      wait_ar(1, reads0 + 9);
      r_hold_mask = 0;
      drain("nine installs into one set");
      foreach (keys[j])
        void'(kind_change(round % 2 + 1, 0, keys[j]));
      void'(cmd_wait());
      wait_commands();
      foreach (keys[j])
        send_key(0, keys[j]);
      drain("lookups after nine installs into one set");
    end

    // An install of the invalidated page written just before the
    // broadcast, behind fifteen installs of other pages, so that its link
    // job is still queued when the walk is due. The walk must wait for it:
    // the model then rejects an interrupt of the old data after the wait.
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] keys[$];
      logic [15:0] late;
      int          reads0;
      for (int j = 0; j < 15; j++) begin
        keys.push_back(index_in_set(did0, 8'(offset * 16 + j), 8'(8'hd0 + j)));
        populate(0, keys[j], 1);
      end
      late = index_in_set(did0, 8'(offset * 16 + 15), 8'(8'he0 + offset));
      populate(0, late, 1);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      foreach (keys[j])
        send_key(0, keys[j]);
      send_key(0, late);
      wait_ar(2, reads0 + 16);
      model.bump();
      change_page_guests(0, page_of(0, late));
      r_hold_mask = 0;
      cycles(offset);
      cmd_inval(1, did0, page_of(0, late));
      void'(cmd_wait());
      wait_commands();
      drain("an install whose job is queued at the broadcast");
      send_key(0, late, 2);
      drain("lookups of a key installed around its invalidation");
    end
  endtask

  task automatic test_inval();
    int          reads0;
    logic [15:0] base;
    logic [15:0] did0;

    standard_domains(3);
    dom_gtb[1] = 20'h00200;
    populate(0, 0, 1024);
    populate(1, 0, 256);
    populate(2, 0, 256);
    bring_up();
    did0 = dom_did[0];
    lat_min = 10;
    lat_max = 60;
    chain_cases();

    // each class after installs
    for (int kind = 1; kind <= 3; kind++) begin
      base = 16'(kind * 256);
      install(0, base, 24);
      void'(kind_change(kind, 0, base + 16'd3));
      void'(cmd_wait());
      wait_commands();
      install(0, base, 24);
    end

    // kill, reinstall and invalidate one slot (a chain through its own slot)
    for (int c = 0; c < 4; c++) begin
      logic [15:0] keys[8];
      logic [7:0]  set;
      int          kill_kind;
      int          walk_kind;
      kill_kind = c == 1 ? 1 : c == 3 ? 3 : 2;
      walk_kind = c == 0 ? 1 : c == 1 ? 2 : c == 2 ? 3 : 1;
      set = 8'(8'h40 + c * 37);
      for (int j = 0; j < 8; j++) begin
        logic [7:0] hi;
        hi = 8'(8'h10 + c * 8 + j);
        keys[j] = {hi, set ^ did0[15:8] ^ did0[7:0] ^ hi};
        populate(0, keys[j], 1);
      end
      for (int j = 0; j < 8; j++) begin
        send_key(0, keys[j]);
        drain("fill one set");
      end
      void'(kind_change(kill_kind, 0, keys[0]));
      void'(cmd_wait());
      wait_commands();
      send_key(0, keys[0]);
      drain("reinstall");
      reads0 = ar_total;
      void'(kind_change(walk_kind, 0, keys[0]));
      void'(cmd_wait());
      wait_commands();
      for (int j = 0; j < 8; j++)
        send_key(0, keys[j], 2);
      drain("keys of a reused slot");
    end

    // back-to-back installs against an invalidation of their page, the
    // broadcast moved a cycle at a time across their array writes
    for (int it = 0; it < 14; it++) begin
      base = 16'h3000 + 16'(it * 256);
      populate(0, base, 8);
      populate(0, base + 16'd200, 1);
      install(0, base + 16'd200, 1);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      for (int i = 0; i < 6; i++)
        send_key(0, base + 16'(i));
      wait_ar(2, reads0 + 6);
      model.bump();
      change_page_guests(0, page_of(0, base));
      r_hold_mask = 0;
      cycles(it);
      cmd_inval(1, did0, page_of(0, base));
      void'(cmd_wait());
      wait_commands();
      drain("installs against an invalidation");
      for (int i = 0; i < 6; i++)
        send_key(0, base + 16'(i));
      send_key(0, base + 16'd200);
      drain("after installs against an invalidation");
    end

    // An install dropped by a broadcast in its write cycle writes nothing and
    // queues no link job. Its victim, on which seven installs have left the
    // round-robin pointer, keeps its entry and its chains, so an invalidation
    // of the victim's page (even rounds) or host entry (odd rounds) must
    // still reach it.
    for (int it = 0; it < 8; it++) begin
      logic [15:0] victim;
      logic [15:0] walker;
      logic [7:0]  set;
      set = 8'(8'h60 + it);
      victim = index_in_set(did0, set, 8'hc0);
      walker = index_in_set(did0, set, 8'hc1);
      populate(0, victim, 1);
      populate(0, walker, 1);
      install(0, victim, 1);
      for (int h = 0; h < 7; h++) begin
        populate(0, index_in_set(did0, set, 8'(8'hc2 + h)), 1);
        send_key(0, index_in_set(did0, set, 8'(8'hc2 + h)));
      end
      drain("seven installs behind a victim");
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(0, walker);
      wait_ar(2, reads0 + 1);
      model.bump();
      change_page_guests(0, page_of(0, walker));
      r_hold_mask = 0;
      cycles(it);
      cmd_inval(1, did0, page_of(0, walker));
      void'(cmd_wait());
      wait_commands();
      drain("a walk whose install meets a broadcast");
      void'(kind_change(it % 2 == 0 ? 1 : 2, 0, victim));
      void'(cmd_wait());
      wait_commands();
      reads0 = ar_count(guest_addr(0, victim));
      send_key(0, victim);
      drain("the victim of a dropped install");
      check_reads("the victim of a dropped install", guest_addr(0, victim), reads0 + 1);
    end

    // MSIs that read the tags around the install of their key
    for (int it = 0; it < 11; it++) begin
      logic [15:0] key;
      base = 16'h5000 + 16'(it * 256);
      key = base + 16'd1;
      populate(0, base, 2);
      populate(0, base + 16'd200, 1);
      install(0, base + 16'd200, 1);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(0, key);
      wait_ar(2, reads0 + 1);
      // new data with no invalidation yet, so that a second copy would differ
      model.bump();
      key_gen[{16'h0, key}]++;
      put_guest(0, key);
      msi_gap_pct = 0;
      send_key(0, key, 24);
      cycles(it * 3);
      r_hold_mask = 0;
      drain("lookups around an install");
      check_reads("lookups around an install", guest_addr(0, key), 1);
      cmd_inval(1, did0, page_of(0, key));
      void'(cmd_wait());
      wait_commands();
      send_key(0, key, 2);
      drain("after lookups around an install");
    end

    // table bases changed with walks in flight and entries installed
    populate(1, 0, 160);
    install(1, 0, 64);
    for (int step = 0; step < 4; step++) begin
      reads0 = ar_kind_total[1];
      r_hold_mask = 2;
      for (int i = 64; i < 72; i++)
        send_key(1, 16'(i + step * 16));
      send_key(0, 16'(step));
      wait_ar(1, reads0 + 8);
      model.bump();
      case (step)
        0: begin
          dom_gtb[1] = 20'h00800;
          for (int i = 0; i < 160; i++)
            key_gen[{16'd1, 16'(i)}]++;
          populate(1, 0, 160);
          cmd_slot(1);
        end
        1: begin
          dom_s2b[1] = 36'h31000;
          for (int i = 0; i < 160; i++) begin
            logic [19:0] page;
            page = page_of(1, 16'(i));
            if (hpage_now(1, page) == 36'h0)
              put_desc(1, page, new_host_page(1, 40, page));
            key_gen[{16'd1, 16'(i)}]++;
            put_guest(1, 16'(i));
          end
          cmd_slot(1);
        end
        2: begin
          logic seen[logic [15:0]];
          htb = 36'h50000;
          foreach (populated[k])
            if (!seen.exists({k[19:16], k[11:0]})) begin
              seen[{k[19:16], k[11:0]}] = 1'b1;
              host_gen[{k[19:16], k[11:0]}]++;
              put_host(int'(k[31:16]), k[11:0]);
            end
          cmd_htb();
        end
        default: begin
          logic [15:0] old;
          old = dom_did[1];
          dom_did[1] = 16'h0999;
          for (int i = 0; i < 160; i++)
            put_guest(1, 16'(i));
          cmd_slot(1);
          send_raw(msi_address(16'd3, 1'b0), 0, sid_of(old, 16'd3), old);
        end
      endcase
      void'(cmd_wait());
      wait_commands();
      r_random_order = 1'b1;
      r_hold_mask = 0;
      drain("walks across a table base change");
      for (int i = 0; i < 72; i++)
        send_key(1, 16'(i + (i >= 64 ? step * 16 : 0)));
      install(0, 0, 8);
      drain("after a table base change");
    end

    // a slot configuration while walks of the slot wait for the
    // second-stage port; walks marked stale before their lookup restart
    // without a read under the old table base
    begin
      logic [47:0] old_desc;
      logic [19:0] page;
      int          sent0;
      int          old_reads;
      base = 16'd100;
      page = page_of(2, base);
      old_desc = desc_beat(2, page);
      model.bump();
      dom_s2b[2] = 36'h32000;
      put_desc(2, page, new_host_page(2, 40, page));
      change_page_guests(2, page);
      sent0 = cmd_sent;
      cmd_slot(2);
      while (cmd_sent == sent0)
        @(posedge clk);
      old_reads = ar_count(old_desc);
      for (int i = 0; i < 4; i++)
        send_key(2, base + 16'(i));
      void'(cmd_wait());
      wait_commands();
      drain("walks across a slot configuration");
      if (ar_count(old_desc) != old_reads)
        model.error($sformatf("%0d reads of the old descriptor after the slot configuration was taken",
                              ar_count(old_desc) - old_reads));
    end

    engine_cases();
  endtask

  // stale walks, held reads and held interrupts

  // A follower becomes ready when its walk's install frees the walk's
  // tracker entry, while a tag sweep holds cycle 0, and a miss of a domain
  // without a slot takes that entry, the only free one, and ends with
  // fault reason 2 during the sweep. The follower must still get the
  // outcome of the walk that it waited for. The sweep's start is learned
  // from hits sent around it, and followers of held walks parked in front
  // move the follower over the first entries of the replay buffer.
  task automatic follower_behind_sweep();
    logic [15:0] did0;
    logic [15:0] warm;
    logic [15:0] fillers[$];
    longint      accept_at;
    int          sweep_start;
    int          parked;
    int          sent0;
    did0 = dom_did[0];
    lat_min = 10;
    lat_max = 10;
    r_random_order = 1'b0;
    set_domain(6, {8'h07, 8'h6b}, 20'h00400, 36'h16000);
    cmd_slot(6);
    dom_did[9] = 16'h7e7e;
    dom_slot_valid[9] = 0;
    void'(cmd_wait());
    wait_commands();
    warm = 16'h0500;
    populate(0, warm, 64);
    install(0, warm, 1);
    install(0, warm + 16'd1, 1);

    // the sweep of a slot configuration, from the hits that it holds back
    model.irq_keys.delete();
    irq_times.delete();
    irq_record = 1'b1;
    cmd_slot(9);
    sent0 = cmd_sent;
    while (cmd_sent == sent0)
      @(posedge clk);
    accept_at = cycle;
    cycles(50);
    for (int i = 0; i < 24; i++) begin
      send_raw(msi_address(warm + 16'd1, 1'b0), 32'(i), sid_of(did0, warm + 16'd1), did0);
      cycles(1);
    end
    wait_commands();
    drain("hits around a tag sweep");
    irq_record = 1'b0;
    sweep_start = -1;
    foreach (irq_times[i])
      if (i > 0 && irq_times[i] - irq_times[i - 1] > 100)
        sweep_start = int'(irq_times[i - 1] - accept_at) - 5;
    $display("tag sweep of a slot configuration from %0d cycles after its acceptance", sweep_start);
    if (sweep_start < 0)
      model.error("bench: no hit was held back by the tag sweep of a slot configuration");

    // walks on every tracker entry but one, held at their descriptor reads
    for (int i = 0; i < WALK_ENTRIES - 1; i++) begin
      fillers.push_back(16'(i * 256 + 16'h0021));
      populate(6, fillers[i], 1);
    end
    parked = 0;
    for (int attempt = 0; attempt < 15; attempt++) begin
      logic [15:0] key;
      int          reads0;
      int          irq0;
      int          owed0;
      int          n;
      key = warm + 16'(8 + attempt);
      r_hold_mask = 5;
      // one more follower of a held walk in front at every attempt
      if (attempt > 0) begin
        send_key(6, fillers[parked]);
        parked++;
        cycles(30);
      end
      reads0 = ar_kind_total[2];
      send_key(0, key, 2);
      wait_ar(2, reads0 + 1);
      if (attempt == 0) begin
        reads0 = ar_kind_total[0];
        foreach (fillers[i])
          send_key(6, fillers[i]);
        wait_ar(0, reads0 + fillers.size());
      end
      cycles(20);
      owed0 = model.owed() - 2;
      irq0 = irq_count;
      cmd_slot(9);
      sent0 = cmd_sent;
      while (cmd_sent == sent0)
        @(posedge clk);
      fork
        begin
          cycles(sweep_start - 8);
          send_raw(msi_address(16'h0001, 1'b0), 0, 16'h1111, 16'h6d6d);
        end
        begin
          cycles(sweep_start - 9 + attempt % 2);
          r_hold_mask = 1;
        end
      join
      wait (irq_count > irq0);
      wait_commands();
      n = 0;
      while (model.owed() > owed0 && n < 2000) begin
        @(posedge clk);
        n++;
      end
    end
    r_hold_mask = 0;
    drain("followers behind a tag sweep");
    lat_min = 10;
    lat_max = 80;
    r_random_order = 1'b1;
  endtask

  task automatic test_order();
    int          reads0;
    logic [15:0] base;
    logic [15:0] did0;

    standard_domains(2);
    populate(0, 0, 512);
    populate(1, 0, 512);
    bring_up();
    did0 = dom_did[0];
    lat_min = 10;
    lat_max = 80;
    r_random_order = 1'b1;
    install(0, 0, 64);

    // walks made stale during each of their reads, beats reordered
    for (int stage = 0; stage < 3; stage++)
      for (int kind = 1; kind <= 3; kind++) begin
        base = 16'h1000 + 16'((stage * 3 + kind) * 256);
        populate(0, base, 8);
        populate(0, base + 16'd200, 1);
        if (stage != 0)
          install(0, base + 16'd200, 1);
        reads0 = ar_kind_total[stage];
        r_hold_mask = 1 << stage;
        for (int i = 0; i < 6; i++)
          send_key(0, base + 16'(i));
        wait_ar(stage, reads0 + (stage == 0 ? 1 : 6));
        if (kind == 2) begin
          model.bump();
          for (int i = 0; i < 6; i++) begin
            change_host(0, 12'(base + 16'(i)));
            cmd_inval(2, 16'h0, 20'h0, {4'h0, 12'(base + 16'(i))});
          end
        end else
          void'(kind_change(kind, 0, base));
        void'(cmd_wait());
        wait_commands();
        cycles(30);
        r_hold_mask = 0;
        drain("stale walks");
        for (int i = 0; i < 6; i++)
          send_key(0, base + 16'(i));
        send_key(0, base + 16'd200);
        drain("after stale walks");
      end

    // a walk that holds a second-stage translation waits on the address channel
    base = 16'h4000;
    populate(0, base, 4);
    populate(0, base + 16'd200, 1);
    install(0, base + 16'd200, 1);
    begin
      int held;
      ar_hold_low = 1'b1;
      send_key(0, base + 16'd1);
      held = 0;
      while (held < 20) begin
        @(posedge clk);
        if (axi_arvalid)
          held++;
      end
      model.bump();
      remap_page(0, page_of(0, base));
      cmd_inval(3, did0, page_of(0, base));
      void'(cmd_wait());
      wait_commands();
      cycles(100);
      ar_hold_low = 1'b0;
      drain("held address across a second-stage invalidation");
      send_key(0, base + 16'd200);
      send_key(0, base + 16'd2);
      send_key(0, base + 16'd1);
      drain("after the held address");
      if (ar_count(desc_beat(0, page_of(0, base))) < 2)
        model.error("the descriptor was not read again after a second-stage invalidation");
    end

    // two walks of one page both miss the second-stage cache; the page is
    // then remapped and invalidated before, around or after their fills
    for (int it = 0; it < 10; it++) begin
      logic [19:0] page;
      logic [47:0] desc;
      int          desc0;
      base = 16'h8000 + 16'(it * 512);
      populate(0, base, 8);
      page = page_of(0, base);
      desc = desc_beat(0, page);
      desc0 = ar_kind_total[0];
      r_hold_mask = 1;
      send_key(0, base);
      send_key(0, base + 16'd1);
      wait_ar(0, desc0 + 2);
      if (it < 2) begin
        model.bump();
        remap_page(0, page);
        cmd_inval(3, did0, page);
        cycles(it * 12);
        r_hold_mask = 0;
      end else begin
        r_hold_mask = 0;
        cycles((it - 2) * 3);
        model.bump();
        remap_page(0, page);
        cmd_inval(3, did0, page);
      end
      void'(cmd_wait());
      wait_commands();
      drain("two walks of one page");
      for (int i = 0; i < 8; i++)
        send_key(0, base + 16'(i));
      drain("after two walks of one page");
      if (ar_count(desc) < 3)
        model.error($sformatf("descriptor of page %h read %0d times, expected a read after its invalidation", page, ar_count(desc)));
    end

    // interrupts held at the port across an invalidation and a wait
    for (int it = 0; it < 3; it++) begin
      base = 16'h5000 + 16'(it * 256);
      populate(0, base, 16);
      install(0, base, 4);
      irq_hold_low = 1'b1;
      for (int i = 0; i < 4; i++)
        send_key(0, base + 16'(i), 3);
      send_key(0, base + 16'd8, 4);
      cycles(300);
      void'(kind_change(it + 1, 0, base));
      void'(cmd_wait());
      cycles(600);
      irq_hold_low = 1'b0;
      wait_commands();
      drain("interrupts held across a wait");
      for (int i = 0; i < 9; i++)
        send_key(0, base + 16'(i));
      drain("after interrupts held across a wait");
    end

    // Host-entry keys against a walk on every tracker entry. First the walks
    // all hold one host entry and wait at its read, and an invalidation of
    // another entry must restart none of them. Then new walks wait at their
    // guest read, so their host-entry keys are unwritten, and an invalidation
    // of the old entry must restart none of them either. Last, with those
    // walks at their host read, an invalidation of walk 22's entry alone.
    begin
      logic [15:0] walk_host[int];
      logic [11:0] shared;
      logic [15:0] h;
      logic [47:0] shared_addr;
      int          target;
      int          seen;
      base = 16'h6000;
      shared = 12'h9a5;
      populate(0, base, 160);
      for (int i = 0; i < 64; i++) begin
        logic [127:0] w;
        w = guest_word(did0, base + 16'(i), 0, 2'd0);
        w[27:16] = shared;
        put_guest_raw(0, base + 16'(i), w);
      end
      put_host(0, shared);
      shared_addr = host_addr(0, shared);
      install(0, base + 16'd159, 1);
      lat_min = 20;
      lat_max = 20;

      reads0 = ar_count(shared_addr);
      r_hold_mask = 4;
      for (int i = 0; i < 64; i++)
        send_key(0, base + 16'(i));
      seen = -1;
      while (seen != ar_kind_total[2]) begin
        seen = ar_kind_total[2];
        cycles(60);
      end
      cmd_inval(2, 16'h0, 20'h0, {4'h0, shared ^ 12'h001});
      void'(cmd_wait());
      wait_commands();
      r_hold_mask = 0;
      drain("an invalidation of a host entry that no walk holds");

      check_reads("an invalidation of a host entry that no walk holds", shared_addr, reads0 + 64);

      // then walks on every tracker entry hold the shared entry at its read,
      // and its invalidation restarts every one of them
      begin
        int held;
        for (int i = 0; i < 64; i++) begin
          logic [127:0] w;
          populate(0, base + 16'(160 + i), 1);
          w = guest_word(did0, base + 16'(160 + i), 0, 2'd0);
          w[27:16] = shared;
          put_guest_raw(0, base + 16'(160 + i), w);
        end
        reads0 = ar_count(shared_addr);
        r_hold_mask = 4;
        for (int i = 0; i < 64; i++)
          send_key(0, base + 16'(160 + i));
        seen = -1;
        while (seen != ar_kind_total[2]) begin
          seen = ar_kind_total[2];
          cycles(60);
        end
        held = 0;
        foreach (beats[i])
          if (beats[i].kind == 2)
            held++;
        model.bump();
        change_host(0, shared);
        cmd_inval(2, 16'h0, 20'h0, {4'h0, shared});
        void'(cmd_wait());
        wait_commands();
        r_hold_mask = 0;
        drain("an invalidation of a host entry that every walk holds");
        check_reads("an invalidation of a host entry that every walk holds", shared_addr, reads0 + 64 + held);
      end

      reads0 = ar_kind_total[1];
      r_hold_mask = 2;
      for (int i = 64; i < 128; i++)
        send_key(0, base + 16'(i));
      seen = -1;
      while (seen != ar_kind_total[1]) begin
        seen = ar_kind_total[1];
        cycles(60);
      end
      cmd_inval(2, 16'h0, 20'h0, {4'h0, shared});
      void'(cmd_wait());
      wait_commands();
      r_hold_mask = 4;
      seen = -1;
      while (seen != ar_kind_total[2]) begin
        seen = ar_kind_total[2];
        cycles(60);
      end
      foreach (beats[i])
        if (beats[i].kind == 2) begin
          h = host_index_of(beats[i].addr);
          check_reads("an invalidation of a host entry before the keys are written", guest_addr(0, {base[15:12], h[11:0]}), 1);
        end
      foreach (beats[i])
        if (beats[i].kind == 2)
          walk_host[beats[i].id] = host_index_of(beats[i].addr);
      target = 22;
      while (!walk_host.exists(target) && target > 0)
        target--;
      h = walk_host[target];
      model.bump();
      change_host(int'(h[15:12]), h[11:0]);
      cmd_inval(2, 16'h0, 20'h0, h);
      void'(cmd_wait());
      wait_commands();
      r_hold_mask = 0;
      drain("host-entry invalidations of unwritten keys and of one walk's key");
      for (int i = 64; i < 128; i++)
        send_key(0, base + 16'(i));
      drain("after host-entry invalidations");
    end

    // events held at the port
    evt_hold_low = 1'b1;
    for (int i = 0; i < 20; i++)
      send_key(0, 16'h7000 + 16'(i));
    void'(cmd_wait());
    cycles(400);
    evt_hold_low = 1'b0;
    wait_commands();
    drain("held events");

    follower_behind_sweep();
  endtask

  // random traffic with backpressure everywhere

  int fresh_index[4];

  task automatic random_change();
    int          slot;
    logic [15:0] index;
    slot = $urandom_range(3);
    index = 16'($urandom_range(1023));
    void'(kind_change($urandom_range(3, 1), slot, index));
  endtask

  task automatic random_msi();
    int slot;
    int r;
    slot = $urandom_range(3);
    r = $urandom_range(99);
    if (r < 60)
      send_key(slot, 16'($urandom_range(127)));
    else if (r < 85)
      send_key(slot, 16'($urandom_range(1023)));
    else if (r < 90) begin
      send_key(slot, 16'(1024 + fresh_index[slot] % 1024));
      fresh_index[slot]++;
    end else if (r < 93)
      send_key(slot, 16'h2000 + 16'($urandom_range(8)));
    else if (r < 96)
      send_key(slot, 16'h3000 + 16'($urandom_range(3)) * 16'h200);
    else if (r < 98)
      send_raw({$urandom, $urandom} & 64'hFFFF_FFFF_FFFF_FFF7, $urandom, 16'($urandom), dom_did[slot]);
    else
      send_raw(msi_address(16'($urandom), 1'b0), 0, 16'($urandom), 16'h6666);
  endtask

  task automatic stress_setup();
    logic [127:0] w;
    standard_domains(4);
    for (int s = 0; s < 4; s++) begin
      populate(s, 0, 2048);
      // error entries
      ensure_page(s, page_of(s, 16'h2000));
      w = guest_word(dom_did[s], 16'h2000, 0, 2'd0);
      put_guest_raw(s, 16'h2000, w, RESP_SLVERR);
      put_guest_raw(s, 16'h2001, guest_word(dom_did[s], 16'h2001, 0, 2'd0), RESP_DECERR);
      put_guest_raw(s, 16'h2002, guest_word(dom_did[s], 16'h2002, 0, 2'd0), RESP_OKAY, 1'b0);
      for (int i = 3; i <= 8; i++) begin
        w = guest_word(dom_did[s], 16'h2000 + 16'(i), 0, 2'd0);
        w[27:16] = 12'hE00 + 12'(i);
        put_guest_raw(s, 16'h2000 + 16'(i), w);
        w = host_word(s, 12'hE00 + 12'(i), 0);
        if (i == 6)
          w[0] = 1'b0;
        if (i == 7)
          w[9] = 1'b1;
        model.mem_write(host_addr(s, 12'hE00 + 12'(i)), w, i == 3 ? RESP_SLVERR : i == 4 ? RESP_DECERR : RESP_OKAY, i != 5);
      end
      put_desc(s, page_of(s, 16'h3000), new_host_page(s, 0, page_of(s, 16'h3000)), 1'b1, RESP_SLVERR);
      put_desc(s, page_of(s, 16'h3200), new_host_page(s, 0, page_of(s, 16'h3200)), 1'b1, RESP_OKAY, 1'b0);
      put_desc(s, page_of(s, 16'h3400), new_host_page(s, 0, page_of(s, 16'h3400)), 1'b1, RESP_DECERR);
    end
  endtask

  task automatic test_stress(int rounds);
    stress_setup();
    bring_up();
    junk_commands = 1'b1;
    for (int s = 0; s < 4; s++)
      install(s, 0, 128);
    for (int round = 0; round < rounds; round++) begin
      irq_ready_pct = $urandom_range(100, 30);
      evt_ready_pct = $urandom_range(100, 30);
      ar_ready_pct = $urandom_range(100, 30);
      r_valid_pct = $urandom_range(100, 30);
      msi_gap_pct = $urandom_range(60);
      lat_min = $urandom_range(40, 2);
      lat_max = lat_min + $urandom_range(300);
      r_random_order = 1'($urandom);
      for (int step = 0; step < 300; step++) begin
        if (msi_q.size() < 24)
          random_msi();
        if (chance(2))
          random_change();
        if (chance(1))
          void'(cmd_wait());
        if (chance(1)) begin
          logic [127:0] c;
          c = junk_fields();
          c[3:0] = chance(50) ? 4'd13 : 4'd10;
          if (c[3:0] == 4'd10)
            c[10:8] = 3'(6 + $urandom_range(1));
          cmd_push(c);
        end
        cycles($urandom_range(3));
      end
      // a full tracker: more distinct misses than walk entries
      if (round % 3 == 1) begin
        lat_min = 300;
        lat_max = 320;
        msi_gap_pct = 0;
        for (int i = 0; i < 130; i++) begin
          int slot;
          slot = i % 4;
          send_key(slot, 16'(1024 + fresh_index[slot] % 1024));
          fresh_index[slot]++;
        end
      end
      void'(cmd_wait());
      drain("stress round", 60000);
    end
    irq_ready_pct = 100;
    evt_ready_pct = 100;
    ar_ready_pct = 100;
    r_valid_pct = 100;
    void'(cmd_wait());
    wait_commands();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 40; i++)
        send_key(s, 16'($urandom_range(1023)));
    drain("stress end");
  endtask

  // parity errors forced by injection

  task automatic arm(int array);
    cmd_inject(array);
    wait_commands();
    cycles(20);
  endtask

  // whether neither bucket of a key holds one of the keys {slot, index} given
  function automatic logic apart(int slot, logic [15:0] index, logic [31:0] codes[$]);
    /*verilator no_inline_task*/
    foreach (codes[i]) begin
      if (rmap_bucket(1, page_key(slot, index)) == rmap_bucket(1, page_key(int'(codes[i][31:16]), codes[i][15:0])))
        return 1'b0;
      if (rmap_bucket(2, host_key(slot, index)) == rmap_bucket(2, host_key(int'(codes[i][31:16]), codes[i][15:0])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // after a flush every entry misses, whatever its buckets
  task automatic flush_lookups(logic [31:0] codes[$], string what);
    int reads0[$];
    foreach (codes[i])
      reads0.push_back(ar_count(guest_addr(int'(codes[i][31:16]), codes[i][15:0])));
    foreach (codes[i])
      send_key(int'(codes[i][31:16]), codes[i][15:0]);
    drain(what);
    foreach (codes[i])
      if (ar_count(guest_addr(int'(codes[i][31:16]), codes[i][15:0])) != reads0[i] + 1)
        model.error($sformatf("%s: key %h was read %0d times after it, expected once", what, codes[i],
                              ar_count(guest_addr(int'(codes[i][31:16]), codes[i][15:0])) - reads0[i]));
  endtask

  // a fabric edge at a set phase of clk, so that an MSI sent after it
  // crosses into the core in the same number of cycles every time
  task automatic fab_edge_at_phase();
    real phase;
    do begin
      @(posedge fab_clk);
      phase = $realtime - clk_rise_ns;
    end while (phase < 0.40 * period_ns || phase > 0.48 * period_ns);
  endtask

  // The D13 case once more, with the install placed by the interrupts. The
  // reader's hit and the install's leader each leave in cycle 6, so the
  // cycles between their interrupts are the cycles by which the install
  // follows the reader. The release of the install's beat is moved until
  // the install is written in the cycle after the reader read the set, with
  // the bad tag in each way in turn.
  task automatic install_behind_reader();
    logic [15:0] did1;
    logic [7:0]  set;
    logic [7:0]  high;
    int          pointer;
    int          release_at;
    int          reader_wait;
    did1 = dom_did[1];
    release_at = 3;
    reader_wait = 2;
    for (int way = 0; way < 8; way++) begin
      int gap;
      int tries;
      int last_gap;
      int last_release;
      // a fresh set for every four ways, its pointer learned from a bad tag
      if (way % 4 == 0) begin
        logic [15:0] probe;
        set = 8'(8'hc4 + way * 4);
        high = 8'h10;
        probe = index_in_set(did1, set, high++);
        populate(1, probe, 1);
        arm(0);
        install(1, probe, 1);
        model.expect_parity(0, set, 8);
        send_key(1, probe);
        drain("lookup of a bad tag, for its set's pointer");
        pointer = (model.parity_last_way + 2) % 8;
      end
      gap = 0;
      tries = 0;
      while (gap != 1 && tries < 12) begin
        logic [15:0] bad;
        logic [15:0] reader;
        logic [15:0] fresh;
        logic [15:0] key1;
        int          reads0;
        int          reports0;
        int          seen_way;
        longint      reader_at;
        longint      fresh_at;
        longint      edge_at;
        tries++;
        if (high > 8'he8) begin
          model.error($sformatf("bench: keys of set %0d used up", set));
          break;
        end
        for (int i = 0; i < (way - pointer + 8) % 8; i++) begin
          key1 = index_in_set(did1, set, high++);
          populate(1, key1, 1);
          send_key(1, key1);
        end
        drain("installs that turn a set's pointer");
        bad = index_in_set(did1, set, high++);
        populate(1, bad, 1);
        install(1, bad, 1);
        reader = index_in_set(did1, set, high);
        for (int i = 0; i < 7; i++) begin
          key1 = index_in_set(did1, set, high++);
          populate(1, key1, 1);
          send_key(1, key1);
        end
        drain("installs behind a bad word");
        fresh = index_in_set(did1, set, high++);
        populate(1, fresh, 1);
        reads0 = ar_kind_total[2];
        r_hold_mask = 4;
        send_key(1, fresh);
        wait_ar(2, reads0 + 1);
        arm(0);
        void'(kind_change(2, 1, bad));
        void'(cmd_wait());
        wait_commands();
        model.allow_parity(0, set, 8);
        reports0 = model.parity_reports;
        model.irq_keys.delete();
        irq_times.delete();
        model.record_irq_keys = 1'b1;
        irq_record = 1'b1;
        fab_edge_at_phase();
        edge_at = cycle;
        fork
          begin
            #(0.1 + real'(reader_wait) * fab_period_ns);
            send_raw(msi_address(reader, 1'b0), $urandom, sid_of(did1, reader), did1);
          end
          begin
            cycles(release_at);
            r_hold_mask = 0;
          end
        join
        drain("an install behind the lookup of a bad tag");
        model.record_irq_keys = 1'b0;
        irq_record = 1'b0;
        reader_at = -1;
        fresh_at = -1;
        foreach (model.irq_keys[i])
          if (i < irq_times.size()) begin
            if (model.irq_keys[i] == {did1, reader})
              reader_at = irq_times[i];
            if (model.irq_keys[i] == {did1, fresh})
              fresh_at = irq_times[i];
          end
        if (reader_at < 0 || fresh_at < 0) begin
          model.error($sformatf("bench: no interrupt of the reader or the install behind a bad tag in way %0d", way));
          break;
        end
        gap = int'(fresh_at - reader_at);
        seen_way = model.parity_reports > reports0 ? model.parity_last_way : -1;
        $display("install %0d cycles behind the lookup of a bad tag, reader sent %0d fabric cycles and beat released %0d core cycles after the phase edge, interrupts %0d and %0d cycles after it, tag report of way %0d",
                 gap, reader_wait, release_at, reader_at - edge_at, fresh_at - edge_at, seen_way);
        if (gap >= 1 && seen_way != way)
          model.error($sformatf("bench: the bad tag was read in way %0d, expected way %0d", seen_way, way));
        reads0 = ar_count(guest_addr(1, fresh));
        send_key(1, fresh);
        drain("lookup of an install behind the lookup of a bad tag");
        check_reads($sformatf("an install %0d cycles behind the lookup of a bad tag in way %0d", gap, way),
                    guest_addr(1, fresh), reads0);
        model.parity_allowed.delete();
        pointer = (way + 1) % 8;

        // Gaps on both sides of 1 at neighbouring releases mean that the
        // reader crossed in a different cycle at each. The reader's send then
        // moves by a fabric cycle, which moves it by one or two core cycles,
        // so that the search cannot swing between the two releases for good.
        if (tries > 1 && gap != 1 && (gap < 1) != (last_gap < 1) &&
            (release_at == last_release + 1 || release_at == last_release - 1))
          reader_wait = 5 - reader_wait;
        last_gap = gap;
        last_release = release_at;
        release_at += gap < 1 ? 1 : 1 - gap;
        if (release_at < 0)
          release_at = 0;
        if (release_at > 12)
          release_at = 12;
      end
      if (gap != 1)
        model.error($sformatf("no install came one cycle behind the lookup of a bad tag in way %0d in %0d tries", way, tries));
    end
  endtask

  task automatic test_parity();
    logic [15:0] did0;
    logic [15:0] key;
    int          walk;
    logic [7:0]  high_set;
    int          high_way;
    logic [31:0] linked[$];

    standard_domains(2);
    dom_gtb[1] = 20'h00200;
    populate(0, 0, 2048);
    populate(1, 0, 2048);
    bring_up();
    did0 = dom_did[0];
    lat_min = 20;
    lat_max = 40;

    // The reverse map comes first, while every chain is empty. The ways of
    // one set are learned from a tag report, since replacement is round
    // robin, so that a corrupt reverse-map word can be put in way 5, 6 or 7.
    high_set = 8'h3c;
    begin
      logic [15:0] did1;
      logic [7:0]  set;
      int          pointer;
      int          fillers;
      int          high;
      logic [15:0] target;
      did1 = dom_did[1];
      set = high_set;
      key = index_in_set(did1, set, 8'h00);
      arm(0);
      install(1, key, 1);
      model.expect_parity(0, set, 8);
      send_key(1, key);
      drain("lookup of a bad tag, for its way");
      linked.push_back({16'd1, key});
      pointer = (model.parity_last_way + 2) % 8;
      fillers = pointer >= 5 ? 0 : 5 - pointer;
      for (int i = 1; i <= fillers; i++) begin
        install(1, index_in_set(did1, set, 8'(i)), 1);
        linked.push_back({16'd1, index_in_set(did1, set, 8'(i))});
      end
      high_way = (pointer + fillers) % 8;

      // Both buckets of the target are empty, so the corrupt word is its own,
      // the only reverse-map write of its install. The chain walk of its page
      // then meets the word and flushes: one report that names the slot, and
      // every entry killed, those of other buckets included.
      high = fillers + 1;
      target = index_in_set(did1, set, 8'(high));
      while (!apart(1, target, linked)) begin
        high++;
        target = index_in_set(did1, set, 8'(high));
      end
      populate(1, target, 1);
      arm(5);
      install(1, target, 1);
      model.expect_parity(5, set, 8, high_way);
      void'(kind_change(1, 1, target));
      void'(cmd_wait());
      wait_commands();
      linked.push_back({16'd1, target});
      flush_lookups(linked, "a flush by a chain walk");

      // a link job that reads a corrupt neighbour flushes without an invalidation
      begin
        logic [15:0] first;
        logic [15:0] second;
        first = index_in_set(did0, 8'h50, 8'h40);
        while (!apart(0, first, linked))
          first = first + 16'h0100;
        second = first ^ 16'h0001;
        populate(0, first, 1);
        populate(0, second, 1);
        arm(5);
        install(0, first, 1);
        model.expect_parity(5, set_of(did0, first), 8);
        install(0, second, 1);
        linked.push_back({16'd0, first});
        linked.push_back({16'd0, second});
        flush_lookups(linked, "a flush by a link job");
      end
    end

    // A walk installs into the bucket of a chain walk that a corrupt word
    // sent to a flush. Its link job runs after the flush, so an invalidation
    // of the new entry must reach it.
    begin
      int kept;
      kept = 0;
      for (int round = 0; round < 4; round++) begin
        logic [15:0] swept;
        logic [15:0] fresh;
        logic [19:0] swept_page;
        int          reads0;
        swept = 16'h2000 + 16'(round * 256);
        while (!apart(0, swept, linked))
          swept = swept + 16'h0010;
        swept_page = page_of(0, swept);
        // a page of slot 1 in the same bucket, in a low set, so that the tag
        // sweep has passed it before the install
        fresh = index_in_bucket(1, rmap_bucket(1, {did0, swept_page}), 8'(2 + round));
        populate(0, swept, 1);
        populate(1, fresh, 1);
        arm(5);
        send_key(0, swept);
        drain("install with a corrupt reverse-map word");
        model.expect_parity(5, set_of(did0, swept), 8);
        model.bump();
        change_page_guests(0, swept_page);
        cmd_inval(1, did0, swept_page);
        cycles(round * 25);
        send_key(1, fresh);
        void'(cmd_wait());
        wait_commands();
        drain("install during a flush");
        reads0 = ar_count(guest_addr(1, fresh));
        send_key(1, fresh);
        drain("lookup of an entry installed during a flush");
        if (ar_count(guest_addr(1, fresh)) == reads0)
          kept++;
        void'(kind_change(1, 1, fresh));
        void'(cmd_wait());
        wait_commands();
        reads0 = ar_count(guest_addr(1, fresh));
        send_key(1, fresh);
        drain("after an invalidation of an entry installed during a flush");
        check_reads("invalidation of an entry installed during a flush", guest_addr(1, fresh), reads0 + 1);
        linked.delete();
        linked.push_back({16'd1, fresh});
      end
      $display("entries installed during a flush and kept by it: %0d of 4", kept);
    end

    // A flush with a second invalidation pending behind it, and a third
    // broadcast during it after a walk of its key has read the old data.
    // The second key must refetch, and neither may give old data after the wait.
    begin
      logic [15:0] corrupt;
      logic [15:0] second;
      logic [15:0] third;
      int          reads0;
      second = 16'h2900;
      third = 16'h2a00;
      populate(0, second, 1);
      populate(0, third, 1);
      install(0, second, 1);
      linked.push_back({16'd0, second});
      corrupt = 16'h2800;
      while (!apart(0, corrupt, linked))
        corrupt = corrupt + 16'h0010;
      populate(0, corrupt, 1);
      arm(5);
      install(0, corrupt, 1);
      model.expect_parity(5, set_of(did0, corrupt), 8);
      model.bump();
      change_page_guests(0, page_of(0, corrupt));
      change_page_guests(0, page_of(0, second));
      cmd_inval(1, did0, page_of(0, corrupt));
      cmd_inval(1, did0, page_of(0, second));
      reads0 = ar_kind_total[1];
      send_key(0, third);
      wait_ar(1, reads0 + 1);
      model.bump();
      change_page_guests(0, page_of(0, third));
      cmd_inval(1, did0, page_of(0, third));
      void'(cmd_wait());
      wait_commands();
      drain("invalidations behind a flush");
      reads0 = ar_count(guest_addr(0, second));
      send_key(0, second);
      send_key(0, third);
      drain("keys of invalidations behind a flush");
      check_reads("a key invalidated behind a flush", guest_addr(0, second), reads0 + 1);
    end

    // A link job meets a corrupt word and flushes. A host invalidation of
    // another entry, two waits and a page invalidation between them are
    // sent at offsets after the install, so that they are accepted during
    // the flush. The completions must come in order, and every entry is
    // missed once afterwards.
    for (int offset = 0; offset < 6; offset++) begin
      logic [15:0] first;
      logic [15:0] second;
      logic [15:0] other;
      logic [31:0] codes[$];
      int          reads0;
      linked.delete();
      other = 16'(16'h0600 + offset);
      install(0, other, 1);
      linked.push_back({16'd0, other});
      first = index_in_set(did0, 8'h70, 8'(8'h48 + offset * 2));
      while (!apart(0, first, linked))
        first = first + 16'h0100;
      second = first ^ 16'h0001;
      populate(0, first, 1);
      populate(0, second, 1);
      arm(5);
      install(0, first, 1);
      model.expect_parity(5, set_of(did0, first), 8);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(0, second);
      wait_ar(2, reads0 + 1);
      r_hold_mask = 0;
      cycles(offset * 4);
      model.bump();
      change_host(0, other[11:0]);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, other[11:0]});
      void'(cmd_wait());
      change_page_guests(0, page_of(0, 16'h0700));
      cmd_inval(1, did0, page_of(0, 16'h0700));
      void'(cmd_wait());
      wait_commands();
      drain("commands during a flush by a link job");
      codes = '{{16'd0, first}, {16'd0, second}, {16'd0, other}};
      flush_lookups(codes, "commands during a flush by a link job");
    end

    // A lookup finds bad parity on a tag or an entry of one way, and an
    // install writes a new entry into that way around the cycle in which the
    // lookup reads the set. The kill of the bad word must leave the new entry
    // alone. The bad tag is written by the kill of a host invalidation after
    // the set's other installs, since their lookups would find it earlier,
    // and a hit in the set reads it. The bad entry is read by its own key's
    // lookup. The install's beat is released before that lookup's MSI is
    // taken (negative offsets) or after. Whether the lookup still sees the
    // bad word depends on the offset, so its report is allowed rather than
    // expected, and printed.
    for (int step = 0; step < 24; step++) begin
      logic [15:0] did1;
      logic [7:0]  set;
      logic [15:0] bad;
      logic [15:0] fresh;
      logic [15:0] reader;
      int          array;
      int          offset;
      int          reads0;
      int          sent0;
      int          reports0;
      did1 = dom_did[1];
      set = 8'(8'h20 + step);
      array = step < 12 ? 0 : 1;
      offset = step < 12 ? step - 3 : step - 36;
      bad = index_in_set(did1, set, 8'he0);
      fresh = index_in_set(did1, set, 8'he8);
      reader = array == 0 ? index_in_set(did1, set, 8'he1) : bad;
      for (int h = 8'he0; h <= 8'he8; h++)
        populate(1, index_in_set(did1, set, 8'(h)), 1);
      // earlier installs move the bad word to way step % 8
      for (int h = 0; h < step % 8; h++) begin
        populate(1, index_in_set(did1, set, 8'(8'hd0 + h)), 1);
        install(1, index_in_set(did1, set, 8'(8'hd0 + h)), 1);
      end
      if (array == 1)
        arm(1);
      install(1, bad, 1);
      for (int h = 8'he1; h <= 8'he7; h++)
        send_key(1, index_in_set(did1, set, 8'(h)));
      drain("installs around a bad word");
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(1, fresh);
      wait_ar(2, reads0 + 1);
      if (array == 0) begin
        arm(0);
        void'(kind_change(2, 1, bad));
        void'(cmd_wait());
        wait_commands();
      end
      model.allow_parity(array, set, 8);
      reports0 = model.parity_reports;
      if (offset < 0) begin
        r_hold_mask = 0;
        cycles(-offset);
      end
      sent0 = msi_sent;
      send_key(1, reader);
      while (msi_sent == sent0)
        @(posedge clk);
      if (offset >= 0) begin
        cycles(offset);
        r_hold_mask = 0;
      end
      drain("an install into the way of a bad word");
      $display("bad %s word and an install into its way at offset %0d: %0d reports", array == 0 ? "tag" : "entry", offset,
               model.parity_reports - reports0);
      reads0 = ar_count(guest_addr(1, fresh));
      send_key(1, fresh);
      drain("lookup of an entry written over a bad word");
      check_reads("an entry written over a bad word", guest_addr(1, fresh), reads0);
      model.parity_allowed.delete();
    end

    // Kills from the pipeline against a walk's kills: a lookup finds a bad
    // entry (even rounds) or tag (odd rounds) while a page walk kills eight
    // entries in consecutive steps, the lookup moved a cycle a round. Every
    // key of the page refetches, and the bad key refetches once and then hits.
    begin
      logic [15:0] keys[$];
      logic [19:0] page;
      for (int i = 0; i < 8; i++) begin
        keys.push_back(16'h9000 + 16'(i));
        populate(0, keys[i], 1);
        send_key(0, keys[i]);
      end
      drain("a page of eight entries");
      page = page_of(0, keys[0]);
      for (int round = 0; round < 12; round++) begin
        logic [15:0] bad;
        int          array;
        int          bad_reads;
        int          missing;
        bad = 16'hb010 + 16'(round * 256);
        populate(0, bad, 1);
        array = round % 2 == 0 ? 1 : 0;
        arm(array);
        install(0, bad, 1);
        model.expect_parity(array, set_of(did0, bad), 8);
        model.bump();
        change_page_guests(0, page);
        bad_reads = ar_count(guest_addr(0, bad));
        cmd_inval(1, did0, page);
        void'(cmd_wait());
        cycles(round);
        send_key(0, bad);
        wait_commands();
        drain("a parity kill against a walk's kills");
        lookups_missing(keys, missing);
        if (missing != 8)
          model.error($sformatf("round %0d: %0d of 8 keys of the page refetched after a parity kill met its walk", round, missing));
        check_reads("a bad word met by a walk", guest_addr(0, bad), bad_reads + 1);
        send_key(0, bad);
        drain("the refetched key of a bad word");
        check_reads("the refetched key of a bad word", guest_addr(0, bad), bad_reads + 1);
      end
    end

    install(0, 0, 16);

    // a bad tag, written by an install or by a kill, beside a live key of the same set
    for (int variant = 0; variant < 2; variant++) begin
      logic [15:0] did1;
      logic [7:0]  set;
      logic [7:0]  high;
      logic [15:0] live;
      logic [15:0] bad;
      did1 = dom_did[1];
      set = 8'(8'h90 + variant * 16);
      live = index_in_set(did1, set, 8'h04);
      high = 8'h05;
      bad = index_in_set(did1, set, high);
      // the kill must not reach the live key through a shared host-entry bucket
      while (rmap_bucket(2, host_key(1, bad)) == rmap_bucket(2, host_key(1, live))) begin
        high++;
        bad = index_in_set(did1, set, high);
      end
      install(1, live, 1);
      if (variant == 0) begin
        arm(0);
        install(1, bad, 1);
      end else begin
        install(1, bad, 1);
        arm(0);
        void'(kind_change(2, 1, bad));
        void'(cmd_wait());
        wait_commands();
      end
      model.expect_parity(0, set, 8);
      send_key(1, live);
      drain("hit beside a bad tag");
      check_reads("hit beside a bad tag", guest_addr(1, live), 1);
      send_key(1, bad);
      drain("lookup of a key with a bad tag");
      check_reads("lookup of a key with a bad tag", guest_addr(1, bad), 2);
      send_key(1, live);
      drain("hit after the bad tag was killed");
      check_reads("hit after the bad tag was killed", guest_addr(1, live), 1);
    end

    // fault records in the lookup's event queue when a tag parity report is
    // queued behind them; each round starts at another queue entry
    for (int round = 0; round < 3; round++) begin
      key = 16'(1800 + round);
      arm(0);
      install(0, key, 1);
      model.expect_parity(0, set_of(did0, key), 8);
      evt_hold_low = 1'b1;
      for (int i = 0; i < 8; i++)
        send_raw(msi_address(16'(16'h0050 + i), 1'b0) | 64'h1, 0, 16'(16'h3300 + round * 16 + i), did0);
      send_key(0, key);
      wait (msi_q.size() == 0 && !msi_busy);
      cycles(30);
      evt_hold_low = 1'b0;
      drain("fault records ahead of a tag parity report");
    end

    // shadow tag and entry: the lookup misses and a walk serves it
    for (int array = 0; array < 2; array++) begin
      key = 16'(64 + array);
      arm(array);
      send_key(0, key);
      drain("install with a forced parity error");
      model.expect_parity(array, set_of(did0, key), 8);
      send_key(0, key);
      drain("lookup of a corrupt word");
      check_reads("lookup of a corrupt word", guest_addr(0, key), 2);
      send_key(0, key);
      drain("lookup after the refetch");
      check_reads("lookup after the refetch", guest_addr(0, key), 2);
    end

    // a wait while lookups that end without an interrupt are in the pipeline:
    // a corrupt entry, source-validation faults and misses
    begin
      logic [15:0] checked;
      checked = 16'd1951;
      install(0, checked, 1);
      for (int offset = 0; offset < 12; offset++) begin
        logic [15:0] corrupt;
        int          sent0;
        corrupt = 16'(1960 + offset);
        arm(1);
        install(0, corrupt, 1);
        model.expect_parity(1, set_of(did0, corrupt), 8);
        sent0 = msi_sent;
        for (int i = 0; i < 16; i++)
          if (i == 5)
            send_key(0, corrupt);
          else if (i == 9 || i == 12)
            send_key(0, 16'(1980 + offset * 2 + (i == 12)));
          else
            send_raw(msi_address(checked, 1'b0), 0, sid_of(did0, checked) ^ 16'h0001, did0);
        while (msi_sent == sent0)
          @(posedge clk);
        cycles(offset);
        void'(cmd_wait());
        wait_commands();
        drain("a wait across lookups without interrupts");
      end
    end

    // second-stage tag and data: the line is dropped and read again
    for (int array = 2; array < 4; array++) begin
      logic [15:0] base;
      base = 16'(array * 256 + 256);
      arm(array);
      send_key(0, base);
      drain("second-stage fill with a forced parity error");
      model.expect_parity(array, page_of(0, base) % 32, 4);
      send_key(0, base + 16'd1);
      drain("second-stage lookup of a corrupt word");
      check_reads("second-stage lookup of a corrupt word", desc_beat(0, page_of(0, base)), 2);
      send_key(0, base + 16'd2);
      drain("second-stage lookup after the refetch");
      check_reads("second-stage lookup after the refetch", desc_beat(0, page_of(0, base)), 2);
    end

    // Three second-stage reports while the event port is held behind six
    // fault records, which fill the event queue and the port: the first
    // report waits in the walker's event register, the second behind it,
    // and the third must wait for them.
    begin
      logic [15:0] pages[3];
      pages = '{16'h1e00, 16'h1d00, 16'h1c00};
      foreach (pages[i]) begin
        populate(0, pages[i], 2);
        arm(2);
        install(0, pages[i], 1);
      end
      foreach (pages[i])
        model.expect_parity(2, page_of(0, pages[i]) % 32, 4);
      evt_hold_low = 1'b1;
      for (int i = 0; i < 6; i++)
        send_raw(msi_address(16'(16'h0060 + i), 1'b0) | 64'h1, 0, 16'(16'h3400 + i), did0);
      wait (msi_q.size() == 0 && !msi_busy);
      cycles(30);
      foreach (pages[i])
        send_key(0, pages[i] + 16'd1);
      wait (msi_q.size() == 0 && !msi_busy);
      cycles(300);
      evt_hold_low = 1'b0;
      drain("three second-stage reports behind a held event port");
    end

    // walk context: the walk ends in a fault, its followers walk again
    key = 16'd1100;
    arm(4);
    model.allow_ctx_fault(did0, key);
    lat_min = 100;
    lat_max = 100;
    begin
      int reads0;
      reads0 = ar_total;
      send_key(0, key, 3);
      while (ar_total == reads0)
        @(posedge clk);
      walk = last_ar_id;
    end
    model.expect_parity(4, walk, 1);
    drain("walk with a corrupt context");
    send_key(0, key);
    drain("walk after a corrupt context");
    lat_min = 20;
    lat_max = 40;

    // a second injection replaces the first
    key = 16'd1500;
    arm(0);
    arm(1);
    send_key(0, key);
    drain("install after two injections");
    model.expect_parity(1, set_of(did0, key), 8);
    send_key(0, key);
    drain("lookup after two injections");

    // codes 6 and 7 arm nothing
    arm(6);
    arm(7);
    install(0, 1700, 8);
    install(0, 1700, 8);
    install(1, 0, 16);
    void'(kind_change(1, 0, 16'd1700));
    void'(cmd_wait());
    wait_commands();
    install(0, 1700, 8);

    install_behind_reader();
  endtask

  // resets

  task automatic release_core();
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic test_reset_core();
    logic [15:0] did0;
    int          tag;
    int          sent0;
    longint      release_cycle;

    standard_domains(2);
    populate(0, 0, 1024);
    populate(1, 0, 256);
    bring_up();
    did0 = dom_did[0];
    lat_min = 40;
    lat_max = 200;
    install(0, 0, 64);
    install(0, 300, 1);
    install(0, 600, 1);

    for (int round = 0; round < 2; round++) begin
      // mid-traffic: hits, walks with reads in flight, commands queued
      keep_beats_on_reset = 1'b1;
      irq_ready_pct = round == 0 ? 100 : 40;
      evt_ready_pct = round == 0 ? 100 : 40;
      for (int i = 0; i < 40; i++)
        send_key(0, 16'($urandom_range(63)));
      for (int i = 0; i < 10; i++)
        send_key(0, 16'(400 + round * 20 + i));
      void'(kind_change(1, 0, 16'd2));
      void'(cmd_wait());
      cycles(60 + round * 7);
      // new data with no invalidation: only the reset makes it visible
      model.bump();
      key_gen[{16'h0, 16'd300}]++;
      put_guest(0, 16'd300);

      core_reset_assert();
      msi_q.delete();
      cycles(12);
      // the first access: a command and an MSI in the first cycle after the reset
      tag = cmd_wait();
      send_key(0, 16'd5);
      sent0 = msi_sent;
      irq_ready_pct = 100;
      evt_ready_pct = 100;
      @(negedge clk);
      release_core();
      release_cycle = cycle;
      while (cmd_sent == 0 || cmd_last_accept_cycle < release_cycle) begin
        @(posedge clk);
        if (cycle - release_cycle > 300) begin
          model.error("no command taken within 300 cycles of the core reset");
          break;
        end
      end
      $display("first command taken %0d cycles after the core reset", cmd_last_accept_cycle - release_cycle);
      while (model.required_pending() != 0 && cycle - release_cycle < 400)
        @(posedge clk);
      if (model.required_pending() != 0)
        model.error("first MSI after the core reset had no outcome within 400 cycles");
      if (beats.size() != 0)
        model.error($sformatf("%0d beats of reads from before the reset were not taken", beats.size()));
      keep_beats_on_reset = 1'b0;
      reconfigure();
      wait_commands();
      drain("after the core reset");

      // The reset cleared every chain head and word. One key in each of 128
      // guest pages, which fall into 128 page buckets, is installed and
      // changed, and the pages are invalidated back to back. Each chain holds
      // its key and, for page 0, the first MSI's key as well, and the run
      // must end within the bound for back-to-back invalidations.
      if (round == 0) begin
        int     first;
        longint span;
        longint worst;
        longint limit;
        longint run_limit;
        lat_min = 10;
        lat_max = 10;
        for (int p = 0; p < 128; p++) begin
          populate(0, 16'(p * 256 + 7), 1);
          send_key(0, 16'(p * 256 + 7));
        end
        drain("one key in each page bucket");
        cycles(INVAL_SPACING);
        model.bump();
        for (int p = 0; p < 128; p++) begin
          key_gen[{16'h0, 16'(p * 256 + 7)}]++;
          put_guest(0, 16'(p * 256 + 7));
        end
        first = cmd_sent + 1;
        for (int p = 0; p < 128; p++)
          cmd_inval(1, did0, page_of(0, 16'(p * 256)));
        void'(cmd_wait());
        wait_commands();

        // Page 0's chain may still link key 5's slot, killed by the domain's
        // configuration, so it counts two slots. Every walk kills its whole
        // chain and writes no word, so none can stall.
        worst = 0;
        limit = INVAL_FIXED;
        run_limit = 0;
        for (int p = 0; p < 128; p++) begin
          int slots;
          slots = p == 0 ? 2 : 1;
          span = cmd_accept_at[first + p + 1] - cmd_accept_at[first + p];
          if (span > worst)
            worst = span;
          if (span > INVAL_FIXED + slots)
            model.error($sformatf("page invalidation %0d after the reset, of a chain of %0d slots, was followed after %0d cycles, over %0d",
                                  p, slots, span, INVAL_FIXED + slots));
          run_limit += INVAL_FIXED + 2 * slots;
          limit += 2 * slots;
          if (p < 127)
            limit += 6 * slots + 2;
        end
        span = cmd_accept_at[first + 128] - cmd_accept_at[first];
        $display("page invalidations after the reset: %0d cycles for 128, longest %0d, bounds %0d and %0d", span, worst, run_limit, limit);
        if (span > run_limit)
          model.error($sformatf("128 page invalidations after the reset took %0d cycles, over %0d", span, run_limit));
        if (span > limit)
          model.error($sformatf("128 page invalidations after the reset took %0d cycles, over %0d with the drain terms", span, limit));
        for (int p = 0; p < 128; p++)
          send_key(0, 16'(p * 256 + 7));
        drain("one key in each page bucket after its invalidation");
        lat_min = 40;
        lat_max = 200;
      end

      // the key installed before the reset is reached by an invalidation
      void'(kind_change(1, 0, 16'd600));
      void'(cmd_wait());
      wait_commands();
      send_key(0, 16'd300);
      send_key(0, 16'd600);
      install(0, 0, 64);
    end
  endtask

  task automatic test_reset_fab();
    int     sent0;
    longint release_cycle;

    standard_domains(2);
    populate(0, 0, 1024);
    bring_up();
    lat_min = 40;
    lat_max = 120;
    install(0, 0, 64);

    for (int round = 0; round < 3; round++) begin
      msi_gap_pct = 20;
      for (int i = 0; i < 120; i++)
        send_key(0, 16'($urandom_range(63)));
      for (int i = 0; i < 6; i++)
        send_key(0, 16'(200 + round * 10 + i));
      cycles(80 + round * 5);
      fab_reset_assert(120.0 * period_ns);
      // the core side goes on: a command completes while the fabric is in reset
      void'(kind_change(1, 0, 16'd10));
      void'(cmd_wait());
      wait_commands();
      cycles(10);
      #(3.3);
      fab_rst_n = 1'b1;
      fab_release_ns = $realtime;
      sent0 = msi_sent;
      release_cycle = cycle;
      while (msi_sent == sent0) begin
        @(posedge clk);
        if (cycle - release_cycle > 300) begin
          model.error("no MSI taken within 300 cycles of the fabric reset");
          break;
        end
      end
      $display("first MSI taken %0.1f ns after the fabric reset", msi_last_accept_ns - fab_release_ns);
      drain("after the fabric reset");
      install(0, 0, 64);
    end
  endtask

  // minimum-length resets, alone and together, from a random state

  task automatic min_reset(int kind, real skew_ns);
    reset_junk = 1'b1;
    if (kind == 0) begin
      core_reset_assert();
      #(5.0);
      release_core();
    end else if (kind == 1) begin
      fab_reset_assert(1.0e9);
      #(5.0);
      fab_rst_n = 1'b1;
    end else begin
      if (skew_ns >= 0.0) begin
        core_reset_assert();
        #(skew_ns);
        fab_reset_assert(1.0e9);
        #(5.0);
        release_core();
        #(skew_ns);
        fab_rst_n = 1'b1;
      end else begin
        fab_reset_assert(1.0e9);
        #(-skew_ns);
        core_reset_assert();
        #(5.0 + skew_ns);
        fab_rst_n = 1'b1;
        #(-skew_ns);
        release_core();
      end
    end
    reset_junk = 1'b0;
  endtask

  task automatic recover(int kind);
    if (kind != 1) begin
      reconfigure();
      wait_commands();
    end
    for (int i = 0; i < 8; i++)
      send_key(0, 16'($urandom_range(127)));
    send_key(1, 16'($urandom_range(1023)));
    drain("recovery after a reset");
  endtask

  task automatic test_reset_min(int rounds);
    standard_domains(2);
    populate(0, 0, 1024);
    populate(1, 0, 1024);
    bring_up();
    install(0, 0, 64);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      int steps;
      irq_ready_pct = $urandom_range(100, 20);
      evt_ready_pct = $urandom_range(100, 20);
      ar_ready_pct = $urandom_range(100, 20);
      r_valid_pct = $urandom_range(100, 20);
      lat_min = $urandom_range(30, 2);
      lat_max = lat_min + $urandom_range(200);
      r_random_order = 1'($urandom);
      msi_gap_pct = $urandom_range(50);
      steps = $urandom_range(300, 20);
      for (int step = 0; step < steps; step++) begin
        if (msi_q.size() < 16)
          send_key($urandom_range(1), 16'($urandom_range(chance(70) ? 127 : 1023)));
        if (chance(2))
          void'(kind_change($urandom_range(3, 1), $urandom_range(1), 16'($urandom_range(1023))));
        if (chance(1))
          void'(cmd_wait());
        cycles(1);
      end
      #($urandom_range(1250) / 1000.0);
      kind = $urandom_range(2);
      min_reset(kind, real'(int'($urandom_range(6000)) - 3000) / 1000.0);
      irq_ready_pct = 100;
      evt_ready_pct = 100;
      ar_ready_pct = 100;
      r_valid_pct = 100;
      cycles(2);
      recover(kind);
    end
  endtask

  // resets swept across the crossing of one MSI

  task automatic test_reset_sweep();
    standard_domains(2);
    populate(0, 0, 256);
    populate(1, 0, 1024);
    bring_up();
    install(0, 0, 32);
    lat_min = 10;
    lat_max = 30;
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 14; step++) begin
        int sent0;
        sent0 = msi_sent;
        send_key(0, 16'(step % 32));
        wait (msi_sent != sent0);
        #(step * period_ns / 2.0);
        min_reset(kind, kind == 2 ? real'(step % 5) * 0.4 - 0.8 : 0.0);
        cycles(2);
        recover(kind);
      end
  endtask

  // sustained workload for throughput and power

  task automatic test_workload();
    int     hit_keys;
    int     reads0;
    int     skip;
    int     count;
    longint first;
    longint last;

    standard_domains(4);
    for (int s = 0; s < 4; s++)
      populate(s, 0, 1536);
    bring_up();
    lat_min = 20;
    lat_max = 40;

    // warm: the hit set, and one walk per guest page of the miss phase
    hit_keys = 128;
    for (int s = 0; s < 4; s++)
      install(s, 0, hit_keys);
    for (int s = 0; s < 4; s++)
      for (int p = 1; p < 6; p++)
        send_key(s, 16'(p * 256));
    drain("warm");

    // hits at the full fabric rate, every ready high
    msi_gap_pct = 0;
    for (int i = 0; i < 3000; i++) begin
      int s;
      logic [15:0] index;
      s = $urandom_range(3);
      index = 16'($urandom_range(hit_keys - 1));
      send_raw(msi_address(index, 1'b0), $urandom, sid_of(dom_did[s], index), dom_did[s]);
    end
    wait (msi_busy);
    hit_measure = 1'b1;
    while (msi_q.size() > 0)
      @(posedge fab_clk);
    hit_measure = 1'b0;
    drain("hit phase");
    $display("FIGURE hit_accept_pct %0.2f", 100.0 * real'(hit_accept_cycles) / real'(hit_valid_cycles));

    // misses at 300 cycles of memory latency, second stage cached
    lat_min = 300;
    lat_max = 300;
    outstanding_max = 0;
    irq_times.delete();
    irq_record = 1'b1;
    for (int i = 0; i < 1200; i++) begin
      int s;
      int k;
      s = i % 4;
      k = 257 + i / 4;
      if (k >= 512)
        k++;
      send_key(s, 16'(k));
    end
    drain("miss phase", 80000);
    irq_record = 1'b0;
    skip = 200;
    count = irq_times.size() - 2 * skip;
    if (count < 100)
      model.error($sformatf("miss phase completed only %0d interrupts", irq_times.size()));
    else begin
      first = irq_times[skip];
      last = irq_times[skip + count - 1];
      $display("FIGURE miss_interval_cycles %0.2f", real'(last - first) / real'(count - 1));
    end
    $display("FIGURE walk_entries %0d", outstanding_max);

    // The same misses with a guest-page invalidation of 16 cached entries
    // every 240 cycles, which the link engine's share left by installs must
    // sustain without slowing the misses by more than 1%.
    begin
      real    plain;
      real    loaded;
      int     pages;
      logic   stop;
      plain = real'(last - first) / real'(count - 1);
      lat_min = 20;
      lat_max = 40;
      for (int s = 0; s < 4; s++)
        for (int p = 8; p < 17; p++) begin
          populate(s, p * 256, 16);
          for (int j = 0; j < 16; j++)
            send_key(s, 16'(p * 256 + j));
        end
      drain("pages to invalidate");
      lat_min = 300;
      lat_max = 300;
      irq_times.delete();
      irq_record = 1'b1;
      for (int i = 0; i < 800; i++)
        send_key(i % 4, 16'(769 + i / 4));
      stop = 1'b0;
      pages = 0;
      fork
        begin
          wait (msi_busy);
          while (!stop && pages < 36) begin
            model.bump();
            change_page_guests(pages % 4, page_of(pages % 4, 16'((8 + pages / 4) * 256)));
            cmd_inval(1, dom_did[pages % 4], page_of(pages % 4, 16'((8 + pages / 4) * 256)));
            pages++;
            cycles(240);
          end
        end
      join_none
      drain("miss phase with invalidations", 80000);
      stop = 1'b1;
      irq_record = 1'b0;
      void'(cmd_wait());
      wait_commands();
      count = irq_times.size() - 2 * skip;
      if (count < 100)
        model.error($sformatf("miss phase with invalidations completed only %0d interrupts", irq_times.size()));
      else begin
        loaded = real'(irq_times[skip + count - 1] - irq_times[skip]) / real'(count - 1);
        $display("miss interval %0.2f cycles with %0d page invalidations, %0.2f without", loaded, pages, plain);
        $display("FIGURE miss_interval_inval_cycles %0.2f", loaded);
        if (loaded > plain * 1.01)
          model.error($sformatf("page invalidations every 240 cycles slowed misses from %0.2f to %0.2f cycles", plain, loaded));
      end
    end
  endtask

  // key at an offset into a page of slot 0; the offset is rotated by the
  // page so that successive pages fill different sets
  function automatic logic [15:0] load_index(int high, int offset);
    return {8'(high), 8'(offset + 16 * high)};
  endfunction

  // Misses of one domain under guest-page invalidations. The intake FIFO is
  // kept full so that every walk entry stays busy, and keys are offered a
  // page at a time. The first phase has misses alone on pages 0 to 31, and
  // is measured once the shadow cache has filled. The second takes pages 32
  // to 127 and invalidates, every 240 cycles, the page whose keys have last
  // all completed, so that its chain holds exactly those entries. A page
  // goes back into use only after its invalidation, and pages passed over
  // are not used again. With +empty_pages=1 every invalidation names a page
  // from 128 to 255, which holds no entry.
  task automatic test_inval_load();
    int          entries;
    int          empty_pages;
    int          phase;
    logic        stop;
    logic        watch;
    int          visit_high[$];
    int          visit_first[$];
    int          visit_done[$];
    int          visit_phase[$];
    int          visit_of[logic [15:0]];
    int          page_next[128];
    int          pool[$];
    int          ready[$];
    longint      inval_at[$];
    int          last_killed;
    int          last_kept;
    int          reads0[3];
    int          cache_full;
    longint      busy_sum;
    longint      busy_cycles;
    real         busy[2];
    real         interval[2];
    int          misses[2];
    int          invals;
    real         slower;

    entries = 16;
    empty_pages = 0;
    void'($value$plusargs("page_entries=%d", entries));
    void'($value$plusargs("empty_pages=%d", empty_pages));
    if (entries < 1 || entries > 64) begin
      model.error($sformatf("bench: +page_entries=%0d outside 1 to 64", entries));
      return;
    end

    standard_domains(1);
    for (int high = 0; high < 128; high++)
      populate(0, high * 256, 256);
    bring_up();

    // The beat is driven in the cycle after it falls due, so a latency of
    // 299 offers it for an R handshake 300 cycles after the AR handshake.
    lat_min = 299;
    lat_max = 299;
    msi_gap_pct = 0;

    // Second-stage lines of all 128 pages, four to a set, and the one entry
    // that each fill leaves in its page killed again. The fills are spaced
    // 16 cycles apart because descriptor beats that return within about two
    // cycles of each other keep only one fill.
    for (int high = 0; high < 128; high++) begin
      send_key(0, load_index(high, 255));
      cycles(16);
    end
    drain("second-stage fill");
    if (ar_kind_total[0] != 128)
      model.error($sformatf("second-stage fill of 128 pages made %0d descriptor reads", ar_kind_total[0]));
    for (int high = 0; high < 128; high++) begin
      cmd_inval(1, dom_did[0], page_of(0, {8'(high), 8'h00}));
      void'(cmd_wait());
      wait_commands();
      cycles(16);
    end

    for (int high = 32; high < 128; high++)
      pool.push_back(high);
    reads0 = ar_kind_total;
    model.irq_keys.delete();
    model.record_irq_keys = 1'b1;
    phase = 1;
    stop = 1'b0;
    watch = 1'b1;
    last_killed = -1;
    last_kept = -1;
    busy_sum = 0;
    busy_cycles = 0;
    cache_full = irq_count + 2100;
    fork
      // keys offered a page at a time, eight always waiting behind the FIFO
      begin
        int          visit;
        int          left;
        int          first_pages;
        logic [15:0] index;
        left = 0;
        first_pages = 0;
        while (!stop) begin
          while (msi_q.size() < 8 && !stop) begin
            if (left == 0) begin
              int high;
              if (phase == 1) begin
                high = first_pages % 32;
                first_pages++;
              end else if (pool.size() == 0) begin
                model.error("bench: no page left for the invalidation phase");
                stop = 1'b1;
                break;
              end else begin
                high = pool.pop_front();
                if (empty_pages != 0)
                  pool.push_back(high);
              end
              if (page_next[high] + entries > 255) begin
                model.error($sformatf("bench: page %0d has no %0d keys left", high, entries));
                stop = 1'b1;
                break;
              end
              visit_high.push_back(high);
              visit_first.push_back(page_next[high]);
              visit_done.push_back(0);
              visit_phase.push_back(phase);
              page_next[high] += entries;
              visit = visit_high.size() - 1;
              left = entries;
            end
            index = load_index(visit_high[visit], visit_first[visit] + entries - left);
            visit_of[index] = visit;
            send_key(0, index);
            left--;
          end
          @(posedge fab_clk);
        end
      end

      // completed pages, and the walks' reads in flight
      while (watch) begin
        @(posedge clk);
        busy_sum += outstanding;
        busy_cycles++;
        while (model.irq_keys.size() > 0) begin
          logic [31:0] seen;
          seen = model.irq_keys.pop_front();
          if (visit_of.exists(seen[15:0])) begin
            int visit;
            visit = visit_of[seen[15:0]];
            visit_done[visit]++;
            if (visit_done[visit] == entries && visit_phase[visit] == 2)
              ready.push_back(visit);
          end
        end
      end

      // one guest-page invalidation every 240 cycles in the second phase
      begin
        int returning;
        returning = -1;
        while (phase != 2 && !stop)
          @(posedge clk);
        while (!stop) begin
          if (empty_pages != 0)
            cmd_inval(1, dom_did[0], page_of(0, {8'(128 + inval_at.size() % 128), 8'h00}));
          else begin
            int visit;
            while (ready.size() == 0 && !stop)
              @(posedge clk);
            if (stop)
              break;
            visit = ready.pop_back();
            if (ready.size() > 0)
              last_kept = ready[$];
            ready.delete();
            cmd_inval(1, dom_did[0], page_of(0, {8'(visit_high[visit]), 8'h00}));
            last_killed = visit;
            if (returning >= 0)
              pool.push_back(returning);
            returning = visit_high[visit];
          end
          inval_at.push_back(cycle);
          cycles(240);
        end
      end
    join_none

    // each phase measured over 24,000 cycles after its lead-in
    for (int p = 0; p < 2; p++) begin
      longint start;
      int     irqs;
      phase = p + 1;
      if (p == 0)
        while (irq_count < cache_full)
          @(posedge clk);
      else
        cycles(2400);
      start = cycle;
      irqs = irq_count;
      busy_sum = 0;
      busy_cycles = 0;
      cycles(24000);
      misses[p] = irq_count - irqs;
      interval[p] = misses[p] > 0 ? 24000.0 / real'(misses[p]) : 0.0;
      busy[p] = busy_cycles > 0 ? real'(busy_sum) / real'(busy_cycles) : 0.0;
      if (p == 1) begin
        invals = 0;
        foreach (inval_at[i])
          if (inval_at[i] >= start && inval_at[i] < start + 24000)
            invals++;
      end
    end
    stop = 1'b1;
    drain("misses under page invalidations", 40000);
    watch = 1'b0;
    model.record_irq_keys = 1'b0;
    if (empty_pages != 0 && ready.size() > 0)
      last_kept = ready[$];

    // no descriptor read, and every walk read its guest and host entries
    // once; a walk that restarts reads its guest entry again
    begin
      int keys;
      int repeated;
      keys = 0;
      repeated = 0;
      foreach (visit_of[index]) begin
        keys++;
        if (ar_count(guest_addr(0, index)) != 1)
          repeated++;
      end
      $display("keys %0d, descriptor reads %0d, guest reads %0d, host reads %0d, keys read more than once %0d",
               keys, ar_kind_total[0] - reads0[0], ar_kind_total[1] - reads0[1], ar_kind_total[2] - reads0[2], repeated);
      if (ar_kind_total[0] != reads0[0])
        model.error($sformatf("%0d descriptor reads with every second-stage line cached", ar_kind_total[0] - reads0[0]));
      if (repeated > 0 || ar_kind_total[1] - reads0[1] != keys || ar_kind_total[2] - reads0[2] != keys)
        model.error($sformatf("walks restarted: %0d keys read more than once, %0d guest and %0d host reads for %0d keys",
                              repeated, ar_kind_total[1] - reads0[1], ar_kind_total[2] - reads0[2], keys));
    end

    // Every key of the last invalidated page must miss again. Keys of the
    // last page passed over are only counted, since the block may remove
    // more entries than an invalidation names.
    begin
      logic [15:0] keys[$];
      int          missing;
      if (last_killed >= 0) begin
        for (int j = 0; j < entries; j++)
          keys.push_back(load_index(visit_high[last_killed], visit_first[last_killed] + j));
        lookups_missing(keys, missing);
        if (missing != entries)
          model.error($sformatf("%0d of %0d keys of invalidated page %0d walked again", missing, entries, visit_high[last_killed]));
      end
      if (last_kept >= 0) begin
        keys.delete();
        for (int j = 0; j < entries; j++)
          keys.push_back(load_index(visit_high[last_kept], visit_first[last_kept] + j));
        lookups_missing(keys, missing);
        $display("%0d of %0d keys of page %0d walked again without an invalidation", missing, entries, visit_high[last_kept]);
      end
    end

    slower = 100.0 * (interval[1] / interval[0] - 1.0);
    $display("misses %0d alone and %0d with %0d page invalidations of %0s, walk reads in flight %0.1f and %0.1f",
             misses[0], misses[1], invals, empty_pages != 0 ? "empty pages" : $sformatf("%0d entries", entries), busy[0], busy[1]);
    $display("FIGURE inval_load_miss_cycles %0.2f", interval[0]);
    $display("FIGURE inval_load_miss_inval_cycles %0.2f", interval[1]);
    $display("FIGURE inval_load_slower_pct %0.2f", slower);
    if (misses[0] < 1000 || misses[1] < 1000)
      model.error($sformatf("only %0d and %0d misses completed in the two phases", misses[0], misses[1]));
    else if (interval[1] > interval[0] * 1.01)
      model.error($sformatf("page invalidations every 240 cycles slowed misses from %0.2f to %0.2f cycles, %0.2f%% slower",
                            interval[0], interval[1], slower));
  endtask

  // a fresh chain and a chain that passed a reused slot, each timed

  task automatic lookups_missing(logic [15:0] keys[$], output int missing, input int slot = 0);
    int reads0[$];
    foreach (keys[i])
      reads0.push_back(ar_count(guest_addr(slot, keys[i])));
    foreach (keys[i])
      send_key(slot, keys[i]);
    drain("lookups after an invalidation");
    missing = 0;
    foreach (keys[i])
      if (ar_count(guest_addr(slot, keys[i])) != reads0[i])
        missing++;
  endtask

  // keys of the run in the bucket of a key in a class, valid or not, and
  // those among them with the key's signature
  int bucket_keys;
  int bucket_alike;

  function automatic void count_bucket(int kind, logic [35:0] key);
    logic [7:0] bucket;
    logic [6:0] signature;
    bucket = rmap_bucket(kind, key);
    signature = rmap_signature(key);
    bucket_keys = 0;
    bucket_alike = 0;
    foreach (populated[code]) begin
      logic [35:0] member;
      member = class_key(kind, int'(code[31:16]), code[15:0]);
      if (rmap_bucket(kind, member) == bucket) begin
        bucket_keys++;
        if (rmap_signature(member) == signature)
          bucket_alike++;
      end
    end
  endfunction

  // a page of slot 0 in a bucket of no key yet
  function automatic logic [7:0] empty_page(logic [7:0] from);
    for (int high = from; high < 256; high++) begin
      count_bucket(1, {dom_did[0], dom_gtb[0] + 20'(high)});
      if (bucket_keys == 0)
        return 8'(high);
    end
    model.error($sformatf("bench: no empty page bucket from page %0d of slot 0", from));
    return from;
  endfunction

  // every host bucket holds keys of the run, so a host entry of slot 0 is
  // taken from the bucket with the fewest, outside the bucket of avoid
  function automatic logic [11:0] quiet_host(logic [11:0] from, logic [15:0] avoid = 16'hffff);
    int          fewest;
    logic [11:0] best;
    fewest = 1 << 30;
    best = from;
    for (int vcpu = from; vcpu < from + 256; vcpu++) begin
      if (avoid != 16'hffff && rmap_bucket(2, {24'h0, 12'(vcpu)}) == rmap_bucket(2, {20'h0, avoid}))
        continue;
      count_bucket(2, {24'h0, 12'(vcpu)});
      if (bucket_keys < fewest) begin
        fewest = bucket_keys;
        best = 12'(vcpu);
      end
    end
    return best;
  endfunction

  // Invalidations of the given classes back to back on an idle engine, then
  // a wait. A page's 16 entries hold its bucket alone, and a host entry's
  // two share theirs with the fewest keys of the run, all counted as slots
  // of its chain. The first is held to its quiet time and every later one
  // to the bound for an invalidation accepted while earlier work is
  // pending, with the kept slots of the walk ahead as the rest of that walk,
  // one write each. The bench follows the one dead list that can hold
  // slots, so the drain before each walk is known: the whole list before a
  // walk of the other class, else at most the step under way.
  task automatic classes_in_turn(int kinds[$], string what);
    logic [15:0] did0;
    logic [15:0] targets[$];
    logic [15:0] keys[$];
    int          slots[$];
    int          kills[$];
    int          first;
    int          listed;
    int          listed_class;
    int          missing;
    longint      total;
    did0 = dom_did[0];

    foreach (kinds[i])
      if (kinds[i] != 2) begin
        logic [7:0] high;
        high = empty_page(8'h80);
        for (int j = 0; j < 16; j++) begin
          keys.push_back(index_in_set(did0, 8'(8'h50 + j), high));
          populate(0, keys[keys.size() - 1], 1);
        end
        targets.push_back(keys[keys.size() - 1]);
      end else
        targets.push_back(16'h0);
    foreach (kinds[i])
      if (kinds[i] == 2) begin
        logic [11:0] vcpu;
        logic [7:0]  high;
        vcpu = quiet_host(12'h400);
        high = empty_page(8'h80);
        for (int j = 0; j < 2; j++)
          keys.push_back(engine_key(8'(8'h48 + i + j * 4), high, vcpu));
        targets[i] = keys[keys.size() - 1];
      end
    foreach (keys[j])
      send_key(0, keys[j]);
    drain({what, ", installs"});
    cycles(INVAL_SPACING);

    foreach (kinds[i]) begin
      count_bucket(kinds[i], class_key(kinds[i], 0, targets[i]));
      slots.push_back(bucket_keys);
      kills.push_back(bucket_alike);
      if (bucket_alike != (kinds[i] == 2 ? 2 : 16) || (kinds[i] != 2 && bucket_keys != 16))
        model.error($sformatf("bench: %s, invalidation %0d has %0d keys in its bucket, %0d of its own", what, i, bucket_keys,
                              bucket_alike));
    end
    first = cmd_sent + 1;
    foreach (kinds[i])
      void'(kind_change(kinds[i], 0, targets[i]));
    void'(cmd_wait());
    wait_commands();

    listed = 0;
    listed_class = 0;
    total = 0;
    foreach (kinds[i]) begin
      longint span;
      longint limit;
      int     class_now;
      int     pushed;
      class_now = kinds[i] == 2 ? 2 : 1;
      span = cmd_accept_at[first + i + 1] - cmd_accept_at[first + i];
      total += span;
      limit = (kinds[i] == 3 ? INVAL_FIXED_DROP : INVAL_FIXED) + (i == 0 && slots[i] == kills[i] ? 1 : 2) * slots[i];
      if (i > 0)
        limit += slots[i - 1] - kills[i - 1] + 3;
      if (listed > 0 && listed_class != class_now) begin
        limit += 6 * listed;
        listed = 0;
      end else if (listed > 0)
        limit += 6;
      pushed = kills[i] < 16 - listed ? kills[i] : 16 - listed;
      listed += pushed;
      if (listed > 0)
        listed_class = class_now;
      $display("%s: invalidation %0d of class %0d, %0d slots, followed after %0d cycles, bound %0d", what, i, kinds[i], slots[i], span,
               limit);
      if (span > limit)
        model.error($sformatf("%s: invalidation %0d of class %0d, a chain of %0d slots, was followed after %0d cycles, over %0d", what, i,
                              kinds[i], slots[i], span, limit));
    end
    lookups_missing(keys, missing);
    $display("%s: %0d cycles for %0d kills", what, total, missing);
    if (missing != keys.size())
      model.error($sformatf("%s: %0d of %0d entries killed", what, missing, keys.size()));
  endtask

  // Host invalidations back to back: the first kills 16 entries of one host
  // entry and fills the host dead list, so the kills of the three after it
  // stay linked, their walks write no word, and no drain step may start
  // while the next of them waits at the command port. Each of those is
  // held to 9 + L and the run to the sum of 9 + 2 L.
  task automatic host_run();
    logic [15:0] did0;
    logic [15:0] targets[4];
    logic [15:0] keys[$];
    int          slots[4];
    int          kills[4];
    int          first;
    int          missing;
    longint      run_limit;
    did0 = dom_did[0];
    for (int i = 0; i < 4; i++) begin
      logic [11:0] vcpu;
      logic [7:0]  high;
      vcpu = quiet_host(12'h500);
      high = empty_page(8'h80);
      for (int j = 0; j < (i == 0 ? 16 : 2); j++)
        keys.push_back(engine_key(8'(i == 0 ? 8'h50 + j : 8'h48 + i * 2 + j), high, vcpu));
      targets[i] = keys[keys.size() - 1];
    end
    foreach (keys[j])
      send_key(0, keys[j]);
    drain("host entries for a run of host invalidations");
    cycles(INVAL_SPACING);
    foreach (targets[i]) begin
      count_bucket(2, host_key(0, targets[i]));
      slots[i] = bucket_keys;
      kills[i] = bucket_alike;
      if (bucket_alike != (i == 0 ? 16 : 2))
        model.error($sformatf("bench: host invalidation %0d of the run has %0d keys of its bucket and signature", i, bucket_alike));
    end
    first = cmd_sent + 1;
    foreach (targets[i])
      void'(kind_change(2, 0, targets[i]));
    void'(cmd_wait());
    wait_commands();
    run_limit = 0;
    foreach (targets[i]) begin
      longint span;
      span = cmd_accept_at[first + i + 1] - cmd_accept_at[first + i];
      run_limit += INVAL_FIXED + 2 * slots[i];
      $display("host run: invalidation %0d, %0d slots, %0d kills, followed after %0d cycles", i, slots[i], kills[i], span);
      if ((i > 0 || slots[i] == kills[i]) && span > INVAL_FIXED + slots[i])
        model.error($sformatf("host invalidation %0d of a run, of a chain of %0d slots, was followed after %0d cycles, over %0d", i,
                              slots[i], span, INVAL_FIXED + slots[i]));
    end
    if (cmd_accept_at[first + 4] - cmd_accept_at[first] > run_limit)
      model.error($sformatf("4 host invalidations back to back took %0d cycles, over %0d", cmd_accept_at[first + 4] - cmd_accept_at[first],
                            run_limit));
    lookups_missing(keys, missing);
    if (missing != keys.size())
      model.error($sformatf("a run of host invalidations killed %0d of %0d entries", missing, keys.size()));
  endtask

  // Cases of the sixth design review on the link engine's order of
  // operations, in sets and buckets that the sweep run has not used.
  // An install is written in cycle 1 of the pipeline and its interrupt is
  // taken at the end of cycle 6, and an invalidation broadcasts in its
  // cycle 3, so an interrupt 10 cycles after the acceptance is of an install
  // written in the cycle after the broadcast.
  localparam int ALIAS_FRESH = 10;

  task automatic review_cases();
    logic [15:0] did0;
    logic        survived;
    logic        alias_seen[longint];
    longint      after;
    did0 = dom_did[0];

    // A walk of a page whose two entries are killed in the order of their
    // page chain. The first is the host neighbour of a slot that an install
    // takes after the broadcast, so the drain step of that entry rewrites
    // the word that the install's link job reads first. The job must run
    // on the word as rewritten, with no flush.
    for (int offset = 0; offset < 12; offset++) begin
      logic [11:0] vcpu;
      logic [7:0]  set;
      logic [15:0] neighbour;
      logic [15:0] behind;
      logic [15:0] reused;
      logic [15:0] taker;
      int          reads0;
      vcpu = quiet_host(12'h200);
      set = 8'(8'hf0 + offset);
      neighbour = engine_key(8'(8'h60 + offset), empty_page(8'h80), vcpu);
      behind = engine_key(8'(8'h70 + offset), 8'(page_of(0, neighbour) - dom_gtb[0]), quiet_host(12'h200, {4'h0, vcpu}));
      reused = engine_key(set, empty_page(8'h80), vcpu ^ 12'h080);
      if (rmap_bucket(2, host_key(0, reused)) != rmap_bucket(2, host_key(0, neighbour)))
        model.error("bench: the reused slot's key is not in its neighbour's host bucket");
      install(0, behind, 1);
      install(0, neighbour, 1);
      install(0, reused, 1);
      wrap_set(set, 8'h20);
      taker = engine_key(set, 8'h28, quiet_host(12'h200, {4'h0, vcpu}));
      cycles(40);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(0, taker);
      wait_ar(2, reads0 + 1);
      model.bump();
      change_page_guests(0, page_of(0, neighbour));
      cmd_inval(1, did0, page_of(0, neighbour));
      cycles(offset);
      r_hold_mask = 0;
      void'(cmd_wait());
      wait_commands();
      drain("an install whose job follows the drain of its slot's neighbour");
      expect_miss(taker, 1'b0, $sformatf("an install into the host neighbour of a killed entry, offset %0d", offset));
      expect_miss(neighbour, 1'b1, $sformatf("the killed host neighbour of a reused slot, offset %0d", offset));
      expect_miss(behind, 1'b1, $sformatf("the second killed entry of a page, offset %0d", offset));
      model.bump();
      change_host(0, vcpu);
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu});
      void'(cmd_wait());
      wait_commands();
      expect_miss(neighbour, 1'b1, $sformatf("an entry of a host chain after a job on a drained neighbour, offset %0d", offset));
      expect_miss(taker, 1'b0, $sformatf("an install after a host walk of its old bucket, offset %0d", offset));
    end

    // A host invalidation, and an install of a key of another domain slot
    // whose host entry shares the bucket and signature (h ^ 0x31c5), written
    // around the broadcast. An install after the broadcast is fresh, and its
    // job must wait for the walk, which would otherwise reach the new slot
    // and kill it, or start from a head that the job has changed.
    survived = 1'b0;
    set_domain(3, {8'h04, 8'h46}, 20'h001c0, 36'h13000);
    cmd_slot(3);
    wait_commands();
    for (int offset = -14; offset < 4; offset++) begin
      logic [11:0] vcpu;
      logic [7:0]  high;
      logic [15:0] owner;
      logic [15:0] other;
      logic [15:0] alias_key;
      int          reads0;
      int          missing;
      int          irq0;
      longint      alias_irq_cycle;
      longint      queued_cycle;
      longint      release_cycle;
      vcpu = quiet_host(12'h300);
      high = empty_page(8'h80);
      owner = engine_key(8'(8'h84 + offset), high, vcpu);
      other = engine_key(8'(8'h94 + offset), high, vcpu ^ 12'h080);
      alias_key = index_in_set(dom_did[3], 8'(8'ha4 + offset), 8'h10);
      vcpu_moved[{16'd3, alias_key}] = vcpu ^ 12'h1c5;
      populate(3, alias_key, 1);
      put_host(3, vcpu ^ 12'h1c5);
      if (rmap_bucket(2, host_key(3, alias_key)) != rmap_bucket(2, host_key(0, owner))
          || rmap_signature(host_key(3, alias_key)) != rmap_signature(host_key(0, owner)))
        model.error("bench: the alias does not share its host entry's bucket and signature");
      install(0, owner, 1);
      install(0, other, 1);
      cycles(40);
      reads0 = ar_kind_total[2];
      r_hold_mask = 4;
      send_key(3, alias_key);
      wait_ar(2, reads0 + 1);
      irq0 = irq_count;
      model.bump();
      change_host(0, vcpu);
      if (offset < 0) begin
        r_hold_mask = 0;
        release_cycle = cycle;
        cycles(-offset);
      end
      queued_cycle = cycle;
      cmd_inval(2, 16'h0, 20'h0, {4'h0, vcpu});
      if (offset >= 0) begin
        cycles(offset);
        r_hold_mask = 0;
        release_cycle = cycle;
      end
      void'(cmd_wait());
      wait_commands();
      wait (irq_count > irq0);
      alias_irq_cycle = irq_last_cycle;
      drain("an install of an alias around a host broadcast");
      lookups_missing('{alias_key}, missing, 3);
      after = alias_irq_cycle - cmd_accept_at[cmd_sent - 1];
      alias_seen[after] = 1'b1;
      $display("alias install, offset %0d: invalidation taken %0d cycles after it was queued, interrupt %0d after the beat's release and %0d after the invalidation was taken, %0d host reads, %s",
               offset, cmd_accept_at[cmd_sent - 1] - queued_cycle, alias_irq_cycle - release_cycle, after,
               ar_count(host_addr(3, vcpu ^ 12'h1c5)), missing != 0 ? "killed" : "kept");
      if (missing != 0 && (survived || after >= ALIAS_FRESH))
        model.error($sformatf("an alias whose interrupt left %0d cycles after its host entry's invalidation was taken was killed", after));
      survived |= missing == 0;
      expect_miss(owner, 1'b1, $sformatf("an entry of an invalidated host entry, offset %0d", offset));
      expect_miss(other, 1'b0, $sformatf("an entry of another signature in the bucket, offset %0d", offset));
    end

    for (int after = ALIAS_FRESH; after < ALIAS_FRESH + 4; after++)
      if (!alias_seen.exists(after))
        model.error($sformatf("bench: no alias install whose interrupt left %0d cycles after the invalidation was taken", after));

    // a page walk that fills its dead list, a host walk that waits for the
    // drain and a page invalidation at the command port; then the classes
    // in turn
    classes_in_turn('{1, 2, 1}, "page, host, page");
    classes_in_turn('{1, 2, 3, 1, 2, 3}, "classes in turn");
    host_run();
  endtask

  task automatic test_sweep();
    logic [15:0] did0;
    logic [15:0] fresh[$];
    logic [15:0] worn[$];
    logic [15:0] turnover[$];
    logic [15:0] witness;
    logic [19:0] fresh_page;
    logic [19:0] worn_page;
    logic [7:0]  reused_set;
    longint      span;
    int          kills;
    int          missing;

    standard_domains(2);
    dom_gtb[1] = 20'h00200;
    bring_up();
    did0 = dom_did[0];
    lat_min = 10;
    lat_max = 10;

    // A fresh chain: eight keys of one page in eight sets. Each is the
    // first install of its set, so all eight lie in one way, and the walk
    // reads that one macro in every cycle.
    fresh_page = page_of(0, 16'h1000);
    for (int i = 0; i < 8; i++) begin
      fresh.push_back(16'h1000 + 16'(i));
      populate(0, fresh[i], 1);
      send_key(0, fresh[i]);
    end
    drain("fresh chain");
    timed_inval(1, did0, fresh_page, 16'h0, span);
    lookups_missing(fresh, kills);
    $display("fresh chain: %0d cycles, %0d kills", span, kills);
    $display("FIGURE fresh_chain_cycles %0d", span);
    if (kills != 8)
      model.error($sformatf("an invalidation of a page with 8 entries killed %0d", kills));
    if (span > INVAL_FIXED + 8)
      model.error($sformatf("a fresh chain of 8 slots took %0d cycles, over %0d + 8", span, INVAL_FIXED));

    // a worn chain: a witness key, then eight keys of the same page; the set
    // of the first of them is then turned over by keys of other buckets, so
    // that its slot is reused and leaves the chain
    worn_page = page_of(0, 16'h2000);
    witness = 16'h2040;
    populate(0, witness, 1);
    install(0, witness, 1);
    for (int i = 0; i < 8; i++) begin
      worn.push_back(16'h2050 + 16'(i));
      populate(0, worn[i], 1);
    end
    install(0, worn[0], 1);
    for (int i = 1; i < 8; i++)
      send_key(0, worn[i]);
    drain("worn chain");
    reused_set = set_of(did0, worn[0]);
    for (int high = 8'h30; turnover.size() < 8; high++) begin
      logic [15:0] index;
      index = index_in_set(did0, reused_set, 8'(high));
      if (rmap_bucket(1, page_key(0, index)) != rmap_bucket(1, page_key(0, 16'h2000))) begin
        turnover.push_back(index);
        populate(0, index, 1);
        send_key(0, index);
      end
    end
    drain("turnover of one set");

    // The chain runs through seven of the eight keys to the witness, eight
    // slots. Keys of the turned-over set are in other buckets and must survive.
    timed_inval(1, did0, worn_page, 16'h0, span);
    worn.delete(0);
    lookups_missing(worn, kills);
    lookups_missing('{witness}, missing);
    if (missing == 0)
      model.error("the witness behind the reused slot survived the invalidation of its page");
    kills += missing;
    lookups_missing(turnover, missing);
    if (missing != 0)
      model.error($sformatf("%0d entries of other buckets were killed", missing));
    kills += missing;
    $display("worn chain: %0d cycles, %0d kills", span, kills);
    $display("FIGURE reused_chain_cycles %0d", span);
    $display("FIGURE reused_chain_kills %0d", kills);
    $display("FIGURE reused_chain_cycles_per_kill %0.2f", real'(span) / real'(kills > 0 ? kills : 1));
    if (kills != 8)
      model.error($sformatf("an invalidation of a page with 8 entries killed %0d", kills));
    if (span > INVAL_FIXED + 8)
      model.error($sformatf("a chain of 8 slots that passed a reused slot took %0d cycles, over %0d + 8", span, INVAL_FIXED));

    // A slot that heads its page bucket, with a next, is reused by a key of
    // another page of the same bucket after seven installs of other buckets
    // into its set. Its job unlinks it, which leaves the next slot first, and
    // links it first again in the same bucket. No flush may follow, and each
    // page's invalidation must kill exactly its own keys. Pages of one slot
    // fall in buckets of their own, so the other page is one of slot 1.
    begin
      logic [15:0] older;
      logic [15:0] newer;
      logic [15:0] again;
      logic [15:0] fillers[$];
      logic [7:0]  set;
      int          missing;
      set = 8'h21;
      older = index_in_set(did0, 8'h20, 8'h60);
      newer = index_in_set(did0, set, 8'h60);
      again = index_in_bucket(1, rmap_bucket(1, page_key(0, newer)), set);
      if (rmap_signature(page_key(1, again)) == rmap_signature(page_key(0, newer)))
        model.error("bench: the two pages share a signature");
      for (int h = 8'h70; fillers.size() < 7; h++)
        fillers.push_back(index_in_set(did0, set, 8'(h)));
      populate(0, older, 1);
      populate(0, newer, 1);
      populate(1, again, 1);
      foreach (fillers[i])
        populate(0, fillers[i], 1);
      install(0, older, 1);
      install(0, newer, 1);
      foreach (fillers[i])
        install(0, fillers[i], 1);
      install(1, again, 1);
      relink_check(1, older, '{older}, '{fillers[0], fillers[6]});
      lookups_missing('{again}, missing, 1);
      if (missing != 0)
        model.error($sformatf("the invalidation of key %h killed key %h of another page of its bucket", older, again));
      void'(kind_change(1, 1, again));
      void'(cmd_wait());
      wait_commands();
      lookups_missing('{fillers[0], fillers[6]}, missing);
      if (missing != 0)
        model.error($sformatf("the invalidation of key %h of slot 1 killed %0d keys of other buckets", again, missing));
      lookups_missing('{again}, missing, 1);
      if (missing != 1)
        model.error($sformatf("the invalidation of key %h of slot 1 left it valid", again));
    end

    // The same in the host class: the slot heads its host bucket, with a
    // next. The key that reuses it names a host entry of the same hash and
    // another signature (h ^ 0x108), and a page of another bucket.
    begin
      logic [15:0] older;
      logic [15:0] newer;
      logic [15:0] again;
      logic [15:0] fillers[$];
      logic [7:0]  set;
      older = index_in_set(did0, 8'h40, 8'h6a);
      newer = older ^ 16'h0080;
      if (rmap_bucket(2, host_key(0, older)) != rmap_bucket(2, host_key(0, newer)))
        model.error("bench: the two keys do not share a host bucket");
      set = set_of(did0, newer);
      again = index_in_set(did0, set, 8'ha0);
      vcpu_moved[{16'd0, again}] = newer[11:0] ^ 12'h108;
      if (rmap_bucket(2, host_key(0, again)) != rmap_bucket(2, host_key(0, newer))
          || rmap_signature(host_key(0, again)) == rmap_signature(host_key(0, older)))
        model.error("bench: the reusing key is not in the host bucket with another signature");
      for (int h = 8'h90; fillers.size() < 7; h++)
        if (rmap_bucket(2, host_key(0, index_in_set(did0, set, 8'(h)))) != rmap_bucket(2, host_key(0, newer)))
          fillers.push_back(index_in_set(did0, set, 8'(h)));
      populate(0, older, 1);
      populate(0, newer, 1);
      populate(0, again, 1);
      put_host(0, vcpu_moved[{16'd0, again}]);
      foreach (fillers[i])
        populate(0, fillers[i], 1);
      install(0, older, 1);
      install(0, newer, 1);
      foreach (fillers[i])
        install(0, fillers[i], 1);
      install(0, again, 1);
      relink_check(2, older, '{older}, '{again, fillers[0], fillers[6]});
      relink_check(2, again, '{again}, '{fillers[0], fillers[6]});
    end

    // Two slots of one page that also share a host bucket: the newer one's
    // next is the older one in both classes, so its unlink, when its set is
    // turned over, merges two updates into one write of the older word.
    begin
      logic [15:0] older;
      logic [15:0] newer;
      logic [15:0] turnover2[$];
      older = index_in_set(did0, 8'h30, 8'h68);
      newer = older ^ 16'h0080;
      if (rmap_bucket(2, host_key(0, older)) != rmap_bucket(2, host_key(0, newer)))
        model.error("bench: the two keys do not share a host bucket");
      populate(0, older, 1);
      populate(0, newer, 1);
      install(0, older, 1);
      install(0, newer, 1);
      for (int h = 8'h80; turnover2.size() < 8; h++) begin
        logic [15:0] index;
        index = index_in_set(did0, set_of(did0, newer), 8'(h));
        if (rmap_bucket(1, page_key(0, index)) != rmap_bucket(1, page_key(0, older))
            && rmap_bucket(2, host_key(0, index)) != rmap_bucket(2, host_key(0, older))) begin
          turnover2.push_back(index);
          populate(0, index, 1);
          install(0, index, 1);
        end
      end
      relink_check(1, older, '{older}, '{turnover2[0], turnover2[7]});
      relink_check(2, older, '{older}, '{turnover2[0], turnover2[7]});
    end

    // Installs that reach the link queue while a long walk holds the engine,
    // with a host-entry invalidation moved a cycle a round behind them. The
    // bucket of one page holds 64 entries of a page of slot 1 with another
    // signature, which every invalidation of the first page walks and keeps.
    // Sixteen walks of other buckets wait for their host beats, which are
    // released during that walk, so that up to 16 link jobs are queued when
    // the host invalidation broadcasts. Four of the keys installed must
    // then be reached by their page (even rounds) or host entry (odd rounds).
    begin
      logic [19:0] long_page;
      logic [15:0] kept[$];
      long_page = page_of(0, 16'h4000);
      for (int i = 0; i < 64; i++) begin
        kept.push_back(index_in_bucket(1, rmap_bucket(1, {did0, long_page}), 8'(i)));
        populate(1, kept[i], 1);
        send_key(1, kept[i]);
      end
      if (rmap_signature(page_key(1, kept[0])) == rmap_signature({did0, long_page}))
        model.error("bench: the two pages of the long chain share a signature");
      drain("64 entries in the bucket of a page");
      for (int round = 0; round < 7; round++) begin
        logic [15:0] keys[$];
        logic [35:0] host;
        int          reads0;
        int          first;
        int          slots;
        int          missing;
        longint      span;
        longint      limit;
        for (int j = 0; j < 16; j++) begin
          keys.push_back(index_in_set(did0, 8'(8'h80 + round * 16 + j), 8'(8'h70 + j)));
          populate(0, keys[j], 1);
        end
        host = host_key(0, keys[0]);
        reads0 = ar_kind_total[2];
        r_hold_mask = 4;
        foreach (keys[j])
          send_key(0, keys[j]);
        wait_ar(2, reads0 + 16);
        first = cmd_sent + 2;
        cmd_inval(1, did0, long_page);
        cycles(8);
        r_hold_mask = 0;
        cycles(round);
        model.bump();
        change_host(0, host[11:0]);
        cmd_inval(2, 16'h0, 20'h0, host[15:0]);
        void'(cmd_wait());
        wait_commands();
        span = cmd_accept_at[first + 1] - cmd_accept_at[first];

        // every key of the run in the host bucket counts, valid or not
        slots = 0;
        foreach (populated[code])
          if (rmap_bucket(2, host_key(int'(code[31:16]), code[15:0])) == rmap_bucket(2, host))
            slots++;
        limit = INVAL_FIXED + 2 * slots + 14 * 16 + 3;
        $display("host invalidation behind a long walk, round %0d: %0d cycles, at most %0d slots, bound %0d", round, span, slots, limit);
        if (span > limit)
          model.error($sformatf("a host invalidation behind a long walk and 16 installs took %0d cycles, over %0d", span, limit));
        drain("installs behind a long walk");
        for (int j = 0; j < 16; j += 5)
          relink_check(round % 2 == 0 ? 1 : 2, keys[j], '{keys[j]}, '{});
        lookups_missing(kept, missing, 1);
        if (missing != 0)
          model.error($sformatf("%0d of the 64 entries of another signature in the long chain were killed", missing));
      end
    end

    review_cases();
    install_around_broadcast();
  endtask

  // Installs of a key whose walk read the old guest entry, written around
  // the broadcast of an invalidation of its page. An install written in the
  // broadcast cycle or later must be dropped and its walk must read the entry
  // again, so an interrupt of the old data leaves only from an install
  // written before the broadcast. The walk reads the guest entry again for
  // a guest-page invalidation (1) and the descriptor and the guest entry
  // for a second-stage one (3), whose drop puts its broadcast 3 cycles later.
  // Its latest interrupt of old data may therefore come at most 3 cycles
  // later, counted from each command's acceptance.
  task automatic install_around_broadcast();
    logic [15:0] did0;
    logic [7:0]  high;
    longint      latest_old[int];
    longint      earliest_new[int];
    int          kinds[2];
    did0 = dom_did[0];
    high = 8'h30;
    kinds = '{1, 3};
    foreach (kinds[k])
      for (int offset = -17; offset < -5; offset++) begin
        logic [15:0] key;
        logic [19:0] page;
        logic [47:0] guest;
        logic [7:0]  set;
        int          kind;
        int          reads0;
        int          irq0;
        int          guest_reads;
        logic        walked;
        longint      release_cycle;
        longint      irq_at;
        longint      after;
        longint      queued_cycle;
        kind = kinds[k];
        set = 8'(8'h40 + k * 16 + offset + 17);
        key = index_in_set(did0, set, high);
        while (populated.exists({16'd0, key})) begin
          high++;
          key = index_in_set(did0, set, high);
        end
        populate(0, key, 1);
        page = page_of(0, key);
        reads0 = ar_kind_total[2];
        r_hold_mask = 4;
        send_key(0, key);
        wait_ar(2, reads0 + 1);
        irq0 = irq_count;
        model.bump();
        if (kind == 1)
          change_page_guests(0, page);
        else
          remap_page(0, page);
        guest = guest_addr(0, key);
        guest_reads = ar_count(guest);
        r_hold_mask = 0;
        release_cycle = cycle;
        cycles(-offset);
        queued_cycle = cycle;
        cmd_inval(kind, did0, page);
        void'(cmd_wait());
        wait (irq_count > irq0);
        irq_at = irq_last_cycle;
        walked = ar_count(guest) != guest_reads;
        wait_commands();
        drain("an install around the broadcast of its page");
        after = irq_at - cmd_accept_at[cmd_sent - 1];
        $display("install around the broadcast of a class %0d invalidation of its page, beat released %0d cycles before the command was queued: interrupt %0d after the release and %0d after the acceptance, %s",
                 kind, -offset, irq_at - release_cycle, after, walked ? "walked again" : "old data");
        // a command held at the port says nothing of its broadcast
        if (cmd_accept_at[cmd_sent - 1] - queued_cycle > 2)
          continue;
        if (!walked && (!latest_old.exists(kind) || after > latest_old[kind]))
          latest_old[kind] = after;
        if (walked && (!earliest_new.exists(kind) || after < earliest_new[kind]))
          earliest_new[kind] = after;
      end
    foreach (kinds[k])
      if (!latest_old.exists(kinds[k]) || !earliest_new.exists(kinds[k]))
        model.error($sformatf("bench: installs around a class %0d broadcast were not both kept and dropped", kinds[k]));
    if (latest_old.exists(1) && latest_old.exists(3)) begin
      $display("latest interrupt of old data %0d cycles after a guest-page invalidation and %0d after a second-stage one",
               latest_old[1], latest_old[3]);
      if (latest_old[3] > latest_old[1] + 3)
        model.error($sformatf("an install of old data left %0d cycles after a second-stage invalidation of its page, more than 3 after the latest for a guest page (%0d)",
                              latest_old[3], latest_old[1]));
    end
  endtask

  // an invalidation of a key's page (1) or host entry (2) with new data,
  // after which exactly the keys named first refetch
  task automatic relink_check(int kind, logic [15:0] index, logic [15:0] killed[$], logic [15:0] kept[$]);
    int missing;
    void'(kind_change(kind, 0, index));
    void'(cmd_wait());
    wait_commands();
    // the keys kept first, since a refetch can evict one of them
    lookups_missing(kept, missing);
    if (missing != 0)
      model.error($sformatf("class %0d invalidation of key %h killed %0d keys of other buckets", kind, index, missing));
    lookups_missing(killed, missing);
    if (missing != killed.size())
      model.error($sformatf("class %0d invalidation of key %h: %0d of %0d keys refetched", kind, index, missing, killed.size()));
  endtask

  // steady state: misses at the workload's rate until every shadow slot has
  // been reused, then invalidations of each class, timed on a quiet engine

  typedef struct {
    logic [31:0] code;
    logic        valid;
    logic        linked;
    longint      order;
  } shadow_slot_t;

  // every slot's last installed key {slot, index}, oldest first in each set,
  // so that the front is the round-robin victim
  shadow_slot_t shadow_slots[256][$];
  logic         install_pending[logic [31:0]];
  int           installs_in_set[256];

  function automatic int slot_of_did(logic [15:0] did);
    for (int s = 0; s < 16; s++)
      if (dom_slot_valid[s] != 0 && dom_did[s] == did)
        return s;
    return -1;
  endfunction

  function automatic logic [7:0] set_of_code(logic [31:0] code);
    /*verilator no_inline_task*/
    return set_of(dom_did[code[31:16]], code[15:0]);
  endfunction

  longint shadow_order = 0;

  function automatic void shadow_install(logic [31:0] code);
    shadow_slot_t entry;
    logic [7:0]   set;
    set = set_of_code(code);
    foreach (shadow_slots[set][i])
      if (shadow_slots[set][i].code == code && shadow_slots[set][i].valid)
        model.error($sformatf("key %h installed while the bench holds it valid", code));
    entry.code = code;
    entry.valid = 1'b1;
    entry.linked = 1'b0;
    entry.order = shadow_order++;
    shadow_slots[set].push_back(entry);
    if (shadow_slots[set].size() > 8)
      void'(shadow_slots[set].pop_front());
    installs_in_set[set]++;
  endfunction

  // interrupts of installs leave in the order of their array writes
  function automatic int take_installs(logic every);
    int count;
    count = 0;
    while (model.irq_keys.size() > 0) begin
      logic [31:0] seen;
      logic [31:0] code;
      seen = model.irq_keys.pop_front();
      code = {16'(slot_of_did(seen[31:16])), seen[15:0]};
      if (every || install_pending.exists(code)) begin
        install_pending.delete(code);
        shadow_install(code);
        count++;
      end
    end
    return count;
  endfunction

  function automatic void shadow_kill(logic [31:0] code);
    logic [7:0] set;
    set = set_of_code(code);
    foreach (shadow_slots[set][i])
      if (shadow_slots[set][i].code == code)
        shadow_slots[set][i].valid = 1'b0;
  endfunction

  // a killed slot that its walk left linked, when its dead list was full;
  // a walk whose kills partly fit is taken to leave all of them
  function automatic void shadow_linked(logic [31:0] code);
    logic [7:0] set;
    set = set_of_code(code);
    foreach (shadow_slots[set][i])
      if (shadow_slots[set][i].code == code && !shadow_slots[set][i].valid)
        shadow_slots[set][i].linked = 1'b1;
  endfunction

  // A chain runs from its newest job to its oldest, so a walk takes out
  // the newest of its kills while its dead list has room and leaves the
  // rest linked. Linked slots of its bucket and signature are killed again.
  function automatic void walk_leaves(int kind, logic [35:0] key, int room);
    logic [7:0] bucket;
    logic [6:0] signature;
    longint     orders[$];
    logic [7:0] sets[longint];
    bucket = rmap_bucket(kind, key);
    signature = rmap_signature(key);
    for (int set = 0; set < 256; set++)
      foreach (shadow_slots[set][i]) begin
        logic [31:0] code;
        logic [35:0] member;
        code = shadow_slots[set][i].code;
        member = class_key(kind, int'(code[31:16]), code[15:0]);
        if ((shadow_slots[set][i].valid || shadow_slots[set][i].linked)
            && rmap_bucket(kind, member) == bucket && rmap_signature(member) == signature) begin
          orders.push_back(shadow_slots[set][i].order);
          sets[shadow_slots[set][i].order] = 8'(set);
        end
      end
    orders.rsort();
    foreach (orders[k])
      foreach (shadow_slots[sets[orders[k]]][i])
        if (shadow_slots[sets[orders[k]]][i].order == orders[k])
          shadow_slots[sets[orders[k]]][i].linked = k >= room;
  endfunction

  // linked slots of a chain that its walk kills
  function automatic int linked_kills(int kind, logic [35:0] key);
    int count;
    count = 0;
    for (int set = 0; set < 256; set++)
      foreach (shadow_slots[set][i])
        if (!shadow_slots[set][i].valid && shadow_slots[set][i].linked) begin
          logic [31:0] code;
          logic [35:0] member;
          code = shadow_slots[set][i].code;
          member = class_key(kind, int'(code[31:16]), code[15:0]);
          if (rmap_bucket(kind, member) == rmap_bucket(kind, key) && rmap_signature(member) == rmap_signature(key))
            count++;
        end
    return count;
  endfunction

  function automatic logic [31:0] any_valid_slot();
    for (int tries = 0; tries < 100000; tries++) begin
      int set;
      int i;
      set = $urandom_range(255);
      i = $urandom_range(shadow_slots[set].size() - 1);
      if (shadow_slots[set][i].valid)
        return shadow_slots[set][i].code;
    end
    model.error("no valid entry left in the shadow cache");
    return '0;
  endfunction

  // whether an MSI of one of the keys of slot 0, queued ahead of the others,
  // is still queued or owed
  function automatic logic churn_owed(logic [15:0] keys[$]);
    for (int i = 0; i < keys.size() && i < msi_q.size(); i++)
      if (msi_q[i].did == dom_did[0])
        foreach (keys[k])
          if (msi_index(msi_q[i].addr, msi_q[i].data) == keys[k])
            return 1'b1;
    foreach (model.pend[i])
      if (model.pend[i].did == dom_did[0])
        foreach (keys[k])
          if (model.pend[i].index == keys[k])
            return 1'b1;
    return msi_busy && msi_did == dom_did[0];
  endfunction

  // host entries that share a host bucket and signature with h are h and
  // these offsets from it
  logic [15:0] HOST_ALIAS[4] = '{16'h0000, 16'h31c5, 16'h5df2, 16'h6c37};

  typedef struct {
    longint cycles;
    longint walk;
    int     kills;
    int     extra;
    int     slots;
    int     others;
    int     count;
  } inval_sum_t;

  function automatic logic shadow_valid(logic [31:0] code);
    logic [7:0] set;
    set = set_of_code(code);
    foreach (shadow_slots[set][i])
      if (shadow_slots[set][i].code == code && shadow_slots[set][i].valid)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic shadow_holds(logic [31:0] code);
    logic [7:0] set;
    set = set_of_code(code);
    foreach (shadow_slots[set][i])
      if (shadow_slots[set][i].code == code)
        return 1'b1;
    return 1'b0;
  endfunction

  // The chain of a key's bucket at its broadcast: every valid entry whose
  // key falls in the bucket, since a walk takes the slots that it kills out
  // of the chain. Entries of the key, and of other keys with its signature,
  // are those that the walk must kill.
  logic [31:0] chain_members[$];
  logic        chain_own[logic [31:0]];
  logic        chain_alike[logic [31:0]];
  int          chain_others;
  int          chain_linked;

  function automatic void chain_at(int kind, logic [35:0] key);
    logic [7:0] bucket;
    logic [6:0] signature;
    bucket = rmap_bucket(kind, key);
    signature = rmap_signature(key);
    chain_members.delete();
    chain_own.delete();
    chain_alike.delete();
    chain_others = 0;
    chain_linked = 0;
    for (int set = 0; set < 256; set++)
      foreach (shadow_slots[set][i])
        if (!shadow_slots[set][i].valid && shadow_slots[set][i].linked) begin
          logic [31:0] code;
          code = shadow_slots[set][i].code;
          if (rmap_bucket(kind, class_key(kind, int'(code[31:16]), code[15:0])) == bucket)
            chain_linked++;
        end else if (shadow_slots[set][i].valid) begin
          logic [31:0] code;
          logic [35:0] member;
          code = shadow_slots[set][i].code;
          member = class_key(kind, int'(code[31:16]), code[15:0]);
          if (rmap_bucket(kind, member) == bucket) begin
            chain_members.push_back(code);
            if (member == key)
              chain_own[code] = 1'b1;
            else begin
              chain_others++;
              if (rmap_signature(member) == signature)
                chain_alike[code] = 1'b1;
            end
          end
        end
  endfunction

  // Lookups whose beats are held until every one has read the tags, so that
  // no refetch evicts a key still to be looked up. An entry missed when its
  // guest entry is read again.
  logic looked_missed[logic [31:0]];

  task automatic look_up(logic [31:0] codes[$]);
    int reads0[$];
    looked_missed.delete();
    foreach (codes[i])
      reads0.push_back(ar_count(guest_addr(int'(codes[i][31:16]), codes[i][15:0])));
    model.irq_keys.delete();
    r_hold_mask = 6;
    foreach (codes[i])
      send_key(int'(codes[i][31:16]), codes[i][15:0]);
    wait (msi_q.size() == 0 && !msi_busy);
    cycles(16);
    r_hold_mask = 0;
    drain("lookups after an invalidation");
    foreach (codes[i])
      looked_missed[codes[i]] = ar_count(guest_addr(int'(codes[i][31:16]), codes[i][15:0])) != reads0[i];
  endtask

  // Entries of the key and of its bucket and signature must have been
  // killed, and no other. Killed entries were refetched by their lookup and
  // go back into the bench's sets.
  logic judge_own[logic [31:0]];
  logic judge_alike[logic [31:0]];
  int   judge_kills;
  int   judge_extra;

  function automatic void judge(string what, logic [31:0] codes[$]);
    judge_kills = 0;
    judge_extra = 0;
    foreach (codes[i]) begin
      logic missed;
      missed = looked_missed[codes[i]];
      if (judge_own.exists(codes[i])) begin
        if (!missed)
          model.error($sformatf("%s left entry %h of its key valid", what, codes[i]));
      end else if (judge_alike.exists(codes[i])) begin
        if (!missed)
          model.error($sformatf("%s left entry %h of its bucket and signature valid", what, codes[i]));
        else
          judge_extra++;
      end else if (missed)
        model.error($sformatf("%s killed entry %h outside its bucket and signature", what, codes[i]));
      if (missed) begin
        judge_kills++;
        shadow_kill(codes[i]);
        install_pending[codes[i]] = 1'b1;
      end
    end
    void'(take_installs(1'b0));
    if (install_pending.size() != 0) begin
      model.error($sformatf("%0d refetched keys gave no interrupt", install_pending.size()));
      install_pending.delete();
    end
  endfunction

  task automatic test_steady();
    longint     fill_start;
    longint     span;
    int         fixed_worst;
    inval_sum_t sum[4];
    logic [31:0] page_members[128][$];

    // the hash against the specification's examples, and its sharing: each
    // 8-bit hash and signature by h and h ^ 0x31c5, each host bucket and
    // signature by exactly 4 host entries
    begin
      int pairs[16384];
      if (rmap_hash(36'h1234) != 8'd164 || rmap_bucket(2, 36'h1234) != 8'd36 || rmap_signature(36'h1234) != 7'd124)
        model.error($sformatf("hash of 0x1234: %0d, host bucket %0d, signature %0d", rmap_hash(36'h1234),
                              rmap_bucket(2, 36'h1234), rmap_signature(36'h1234)));
      if (rmap_hash(36'h0100) != 8'd8 || rmap_bucket(2, 36'h0100) != 8'd8 || rmap_signature(36'h0100) != 7'd4)
        model.error($sformatf("hash of 0x0100: %0d, host bucket %0d, signature %0d", rmap_hash(36'h0100),
                              rmap_bucket(2, 36'h0100), rmap_signature(36'h0100)));
      for (int h = 0; h < 65536; h++) begin
        logic [7:0] bucket;
        bucket = rmap_bucket(2, 36'(h));
        pairs[{bucket[6:0], rmap_signature(36'(h))}]++;
        if (rmap_hash(36'(h ^ 16'h31c5)) != rmap_hash(36'(h)) || rmap_signature(36'(h ^ 16'h31c5)) != rmap_signature(36'(h)))
          model.error($sformatf("host entries %h and %h differ in hash or signature", h, h ^ 16'h31c5));
      end
      foreach (pairs[i])
        if (pairs[i] != 4) begin
          model.error($sformatf("host bucket %0d and signature %0d are shared by %0d host keys", i / 128, i % 128, pairs[i]));
          break;
        end
      foreach (HOST_ALIAS[a])
        if (rmap_bucket(2, 36'(16'h1234 ^ HOST_ALIAS[a])) != 8'd36 || rmap_signature(36'(16'h1234 ^ HOST_ALIAS[a])) != 7'd124)
          model.error($sformatf("host entry %h does not share the pair of 0x1234", 16'h1234 ^ HOST_ALIAS[a]));
    end

    // eight domains of sixteen pages each: the 128 pages fill the second-stage
    // cache exactly, four to a set, so that walks make two reads
    for (int s = 0; s < 8; s++)
      set_domain(s, {8'(s + 1), 8'(8'h31 + s * 7)}, 20'h00100 + 20'(s * 20'h40 + s % 2 * 16), 36'h10000 + 36'(s * 36'h1000));
    htb = 36'h40000;
    bring_up();

    // sixteen rounds of one new key in every set, each page twice a round
    lat_min = 300;
    lat_max = 300;
    msi_gap_pct = 0;
    model.record_irq_keys = 1'b1;
    irq_times.delete();
    irq_record = 1'b1;
    fill_start = cycle;
    for (int round = 0; round < 16; round++)
      for (int set = 0; set < 256; set++) begin
        int          page;
        int          slot;
        logic [15:0] index;
        page = (set + round * 37) % 128;
        slot = page % 8;
        index = index_in_set(dom_did[slot], 8'(set), 8'(page / 8));
        populate(slot, index, 1);
        send_key(slot, index);
        if (round >= 8)
          page_members[page].push_back({16'(slot), index});
      end

    // Meanwhile four keys of one host entry are invalidated and missed again
    // every 1,000 cycles. Each walk visits the four and the N valid entries
    // of other keys in the host bucket. The keys sit in sets that the fill
    // leaves free in page 0 of slot 0, and the host entry's bucket and
    // signature are those of no key of the fill.
    begin
      logic [15:0] churn[$];
      logic [35:0] churn_key;
      logic        taken[int];
      logic        fill_sent;
      longint      churn_cycles[$];
      longint      churn_start;
      int          churn_slots[$];
      int          churn_most;
      logic [11:0] vcpu;
      for (int round = 0; round < 16; round++)
        taken[(256 - round * 37 % 128) % 128] = 1'b1;
      for (int set = 0; churn.size() < 4; set++)
        if (!taken.exists(set % 128))
          churn.push_back(index_in_set(dom_did[0], 8'(set), 8'h00));
      vcpu = 12'h800;
      forever begin
        logic clash;
        clash = 1'b0;
        for (int set = 0; set < 256 && !clash; set++)
          for (int round = 0; round < 16 && !clash; round++) begin
            int          page;
            logic [35:0] member;
            page = (set + round * 37) % 128;
            member = host_key(page % 8, index_in_set(dom_did[page % 8], 8'(set), 8'(page / 8)));
            if (rmap_bucket(2, member) == rmap_bucket(2, {24'h0, vcpu}) && rmap_signature(member) == rmap_signature({24'h0, vcpu}))
              clash = 1'b1;
          end
        if (!clash)
          break;
        vcpu++;
      end
      churn_key = {24'h0, vcpu};
      $display("churned host entry %h, host bucket %0d", churn_key[15:0], rmap_bucket(2, churn_key));
      if (vcpu != 12'h800)
        model.error($sformatf("the churned host entry is %h, where the fill gives 0x0800", churn_key[15:0]));
      foreach (churn[i]) begin
        vcpu_moved[{16'd0, churn[i]}] = vcpu;
        populate(0, churn[i], 1);
      end
      put_host(0, vcpu);

      fill_sent = 1'b0;
      fork
        begin
          wait (msi_q.size() == 0);
          fill_sent = 1'b1;
        end
      join_none
      foreach (churn[i])
        send_key(0, churn[i], 1, 1'b1);
      churn_start = cycle;
      churn_most = 0;
      while (!fill_sent) begin
        int          first;
        int          others;
        int          limit;
        logic [31:0] churn_codes[logic [31:0]];
        while (cycle - churn_start < 1000 || churn_owed(churn))
          @(posedge clk);
        churn_start = cycle;
        void'(take_installs(1'b1));
        foreach (churn[i]) begin
          shadow_kill({16'd0, churn[i]});
          churn_codes[{16'd0, churn[i]}] = 1'b1;
        end
        chain_at(2, churn_key);
        others = chain_members.size();
        model.bump();
        change_host(0, vcpu);
        first = cmd_sent + 1;
        cmd_inval(2, 16'h0, 20'h0, churn_key[15:0]);
        void'(cmd_wait());
        wait_commands();
        span = cmd_accept_at[first + 1] - cmd_accept_at[first];
        // installs whose interrupts have not been taken yet may have been
        // written before the broadcast, so they count as well
        foreach (model.irq_keys[i]) begin
          logic [31:0] code;
          code = {16'(slot_of_did(model.irq_keys[i][31:16])), model.irq_keys[i][15:0]};
          if (!churn_codes.exists(code)
              && rmap_bucket(2, host_key(int'(code[31:16]), code[15:0])) == rmap_bucket(2, churn_key))
            others++;
        end
        limit = INVAL_FIXED + 2 * (4 + others) + 227;
        if (span > limit)
          model.error($sformatf("churned invalidation %0d with N = %0d took %0d cycles, over %0d",
                                churn_cycles.size(), others, span, limit));
        churn_cycles.push_back(span);
        churn_slots.push_back(4 + others);
        if (4 + others > churn_most)
          churn_most = 4 + others;
        foreach (churn[i])
          send_key(0, churn[i], 1, 1'b1);
      end
      foreach (churn_cycles[i])
        if (i < 3 || i >= churn_cycles.size() - 2)
          $display("churn invalidation %0d: %0d cycles, at most %0d slots walked", i, churn_cycles[i], churn_slots[i]);
      $display("churn: %0d invalidations, one every %0.0f cycles", churn_cycles.size(), real'(cycle - fill_start) / real'(churn_cycles.size()));
      if (churn_cycles.size() > 2) begin
        $display("FIGURE churn_first_cycles %0d", churn_cycles[0]);
        $display("FIGURE churn_last_cycles %0d", churn_cycles[churn_cycles.size() - 1]);
        $display("FIGURE churn_last_slots %0d", churn_slots[churn_slots.size() - 1]);
        $display("FIGURE churn_walk_slots %0d", churn_most);
      end
    end

    drain("steady fill", 120000);
    irq_record = 1'b0;
    void'(take_installs(1'b1));
    foreach (installs_in_set[set])
      if (installs_in_set[set] < 16)
        model.error($sformatf("set %0d took %0d installs of the fill, expected 16", set, installs_in_set[set]));
    if (irq_times.size() > 500)
      $display("FIGURE steady_miss_interval_cycles %0.2f",
               real'(irq_times[irq_times.size() - 201] - irq_times[200]) / real'(irq_times.size() - 401));

    // Each invalidation names the key of a valid entry. The valid entries
    // of its chain are looked up afterwards with sixteen entries of other
    // buckets.
    lat_min = 10;
    lat_max = 10;
    fixed_worst = 0;
    for (int n = 0; n < 48; n++) begin
      int          kind;
      logic [31:0] named;
      int          slot;
      logic [15:0] index;
      logic [35:0] key;
      int          slots;
      int          others;
      int          fixed;
      logic [31:0] looked[$];
      logic        listed[logic [31:0]];
      string       what;

      kind = n % 3 + 1;
      named = any_valid_slot();
      slot = int'(named[31:16]);
      index = named[15:0];
      key = class_key(kind, slot, index);
      chain_at(kind, key);
      looked = chain_members;
      judge_own = chain_own;
      judge_alike = chain_alike;
      slots = chain_members.size() + chain_linked;
      others = chain_others;
      foreach (looked[i])
        listed[looked[i]] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] code;
        code = any_valid_slot();
        if (!listed.exists(code) && rmap_bucket(kind, class_key(kind, int'(code[31:16]), code[15:0])) != rmap_bucket(kind, key)) begin
          listed[code] = 1'b1;
          looked.push_back(code);
        end
      end

      drain("before a timed invalidation");
      model.bump();
      case (kind)
        1: change_page_guests(slot, page_of(slot, index));
        2: change_host(slot, key[11:0]);
        default: remap_page(slot, page_of(slot, index));
      endcase
      timed_inval(kind, dom_did[slot], page_of(slot, index), key[15:0], span);
      walk_leaves(kind, key, 16);
      look_up(looked);
      what = $sformatf("invalidation %0d (class %0d, key %h)", n, kind, key);
      judge(what, looked);

      fixed = kind == 3 ? INVAL_FIXED_DROP : INVAL_FIXED;
      $display("invalidation %0d class %0d: %0d slots, %0d of other keys, %0d cycles, %0d of walk, %0d kills, %0d extra",
               n, kind, slots, others, span, span - fixed, judge_kills, judge_extra);
      if (span > fixed + slots)
        model.error($sformatf("%s of a chain of %0d slots took %0d cycles, over %0d", what, slots, span, fixed + slots));
      if (span - slots > fixed_worst)
        fixed_worst = int'(span - slots);
      for (int c = 0; c <= kind; c += kind) begin
        sum[c].cycles += span;
        sum[c].walk += span - fixed;
        sum[c].kills += judge_kills;
        sum[c].extra += judge_extra;
        sum[c].slots += slots;
        sum[c].others += others;
        sum[c].count++;
      end
    end

    foreach (sum[kind])
      $display("%s: %0d invalidations, %0d cycles, %0d of walk against %0d slots, %0d kills of which %0d extra, %0d of other keys in the chains",
               kind == 0 ? "all classes" : $sformatf("class %0d", kind), sum[kind].count, sum[kind].cycles, sum[kind].walk,
               sum[kind].slots, sum[kind].kills, sum[kind].extra, sum[kind].others);
    if (sum[0].walk * 100 > longint'(sum[0].slots) * 105)
      model.error($sformatf("the timed walks took %0d cycles for %0d slots, more than 5%% over", sum[0].walk, sum[0].slots));
    $display("FIGURE inval_cycles_per_kill %0.2f", real'(sum[0].cycles) / real'(sum[0].kills));
    $display("FIGURE inval_walk_cycles_per_kill %0.2f", real'(sum[0].walk) / real'(sum[0].kills));
    $display("FIGURE inval_extra_kills %0.3f", real'(sum[0].extra) / real'(sum[0].count));
    $display("FIGURE inval_extra_kills_derived %0.3f", real'(sum[0].others) / 128.0 / real'(sum[0].count));
    $display("FIGURE inval_host_extra_kills %0.3f", real'(sum[2].extra) / real'(sum[2].count));
    $display("FIGURE inval_host_extra_kills_derived %0.3f", real'(sum[2].others) / 128.0 / real'(sum[2].count));
    $display("FIGURE inval_page_cycles_per_kill %0.2f", real'(sum[1].cycles) / real'(sum[1].kills));
    $display("FIGURE inval_host_cycles_per_kill %0.2f", real'(sum[2].cycles) / real'(sum[2].kills));
    $display("FIGURE inval_s2_cycles_per_kill %0.2f", real'(sum[3].cycles) / real'(sum[3].kills));
    $display("FIGURE inval_page_walk_cycles_per_kill %0.2f", real'(sum[1].walk) / real'(sum[1].kills));
    $display("FIGURE inval_host_walk_cycles_per_kill %0.2f", real'(sum[2].walk) / real'(sum[2].kills));
    $display("FIGURE inval_s2_walk_cycles_per_kill %0.2f", real'(sum[3].walk) / real'(sum[3].kills));
    $display("FIGURE inval_chain_slots %0.2f", real'(sum[0].slots) / real'(sum[0].count));
    $display("FIGURE inval_other_slots %0.2f", real'(sum[0].others) / real'(sum[0].count));
    $display("FIGURE inval_fixed_cycles %0d", fixed_worst);

    // Sixteen guest pages of sixteen valid entries each, invalidated back to
    // back with one wait behind them. The refetches of the timed
    // invalidations evicted entries of other pages, so the pages with the
    // most valid entries are chosen and their missing entries missed again.
    begin
      int          chosen[$];
      logic        picked[int];
      logic [31:0] members[$];
      logic        listed[logic [31:0]];
      longint      limit;
      longint      run_limit;
      int          room;
      int          run_slots[$];
      logic        run_steady[$];
      int          first;
      int          kills;
      int          short_pages;
      for (int k = 0; k < 16; k++) begin
        int best;
        int best_count;
        best = -1;
        best_count = -1;
        for (int p = 0; p < 128; p++)
          if (!picked.exists(p)) begin
            int count;
            count = 0;
            foreach (page_members[p][i])
              if (shadow_valid(page_members[p][i]))
                count++;
            if (count > best_count) begin
              best = p;
              best_count = count;
            end
          end
        picked[best] = 1'b1;
        chosen.push_back(best);
      end
      for (int pass = 0; pass < 4; pass++) begin
        short_pages = 0;
        model.irq_keys.delete();
        foreach (chosen[k])
          foreach (page_members[chosen[k]][i])
            if (!shadow_valid(page_members[chosen[k]][i])) begin
              send_key(int'(page_members[chosen[k]][i][31:16]), page_members[chosen[k]][i][15:0]);
              short_pages++;
            end
        drain("entries of the back-to-back pages");
        void'(take_installs(1'b1));
        if (short_pages == 0)
          break;
      end
      foreach (chosen[k])
        foreach (page_members[chosen[k]][i])
          if (!shadow_valid(page_members[chosen[k]][i]))
            model.error($sformatf("bench: page %0d of the back-to-back invalidations is short of an entry", chosen[k]));

      // Each walk finds the chain as the walks before it left it. No drain
      // step runs between them, so the first 16 kills fill the page dead
      // list and every later kill stays linked, in the chain of its bucket
      // for any later walk of that bucket.
      cycles(INVAL_SPACING);
      judge_own.delete();
      judge_alike.delete();
      limit = INVAL_FIXED;
      run_limit = 0;
      room = 16;
      foreach (chosen[k]) begin
        logic [31:0] code;
        int          slots;
        int          run_kills;
        int          pushed;
        code = page_members[chosen[k]][0];
        chain_at(1, page_key(int'(code[31:16]), code[15:0]));
        run_kills = chain_own.size() + chain_alike.size() + linked_kills(1, page_key(int'(code[31:16]), code[15:0]));
        slots = chain_members.size() + chain_linked;
        pushed = run_kills < room ? run_kills : room;
        room -= pushed;
        run_slots.push_back(slots);
        run_steady.push_back(pushed == 0 || slots == run_kills);
        run_limit += INVAL_FIXED + 2 * slots;
        limit += 2 * chain_members.size();
        if (k < chosen.size() - 1)
          limit += 6 * (chain_own.size() + chain_alike.size()) + 2;
        foreach (chain_members[i])
          if (!listed.exists(chain_members[i])) begin
            listed[chain_members[i]] = 1'b1;
            members.push_back(chain_members[i]);
          end
        foreach (chain_own[c]) begin
          judge_own[c] = 1'b1;
          shadow_kill(c);
          if (run_kills > pushed)
            shadow_linked(c);
        end
        foreach (chain_alike[c]) begin
          judge_alike[c] = 1'b1;
          shadow_kill(c);
          if (run_kills > pushed)
            shadow_linked(c);
        end
      end

      model.bump();
      foreach (chosen[k])
        change_page_guests(int'(page_members[chosen[k]][0][31:16]), page_of(int'(page_members[chosen[k]][0][31:16]), page_members[chosen[k]][0][15:0]));
      first = cmd_sent + 1;
      foreach (chosen[k])
        cmd_inval(1, dom_did[page_members[chosen[k]][0][31:16]],
                  page_of(int'(page_members[chosen[k]][0][31:16]), page_members[chosen[k]][0][15:0]));
      void'(cmd_wait());
      wait_commands();
      span = cmd_accept_at[first + chosen.size()] - cmd_accept_at[first];

      // lookups a few chains at a time, leaving out entries that refetches
      // have evicted meanwhile
      kills = 0;
      while (members.size() > 0) begin
        logic [31:0] batch[$];
        while (members.size() > 0 && batch.size() < 24) begin
          if (shadow_holds(members[0]))
            batch.push_back(members[0]);
          void'(members.pop_front());
        end
        look_up(batch);
        judge("the back-to-back invalidations", batch);
        kills += judge_kills;
      end
      $display("back to back: %0d page invalidations, %0d cycles to the wait, %0d kills, bounds %0d and %0d", chosen.size(), span, kills,
               run_limit, limit);
      $display("FIGURE inval_backtoback_cycles %0d", span);
      $display("FIGURE inval_backtoback_cycles_per_kill %0.2f", real'(span) / real'(kills > 0 ? kills : 1));
      if (span > run_limit)
        model.error($sformatf("%0d back-to-back page invalidations and their wait took %0d cycles, over %0d", chosen.size(), span, run_limit));
      if (span > limit)
        model.error($sformatf("%0d back-to-back page invalidations and their wait took %0d cycles, over %0d with the drain terms",
                              chosen.size(), span, limit));

      // walks that write no word cannot stall and take their quiet time
      foreach (chosen[k]) begin
        longint each;
        each = cmd_accept_at[first + k + 1] - cmd_accept_at[first + k];
        if (run_steady[k] && each > INVAL_FIXED + run_slots[k])
          model.error($sformatf("back-to-back page invalidation %0d of a chain of %0d slots was followed after %0d cycles, over %0d",
                                k, run_slots[k], each, INVAL_FIXED + run_slots[k]));
      end
    end

    // A host entry and its three aliases, one entry of each: a host
    // invalidation of the first kills all four and no other.
    begin
      logic [15:0] host;
      logic [31:0] codes[4];
      logic [31:0] looked[$];
      int          slots;
      host = 16'h0123;
      foreach (HOST_ALIAS[a]) begin
        logic [15:0] alias_host;
        int          slot;
        logic [15:0] index;
        alias_host = host ^ HOST_ALIAS[a];
        slot = int'(alias_host[15:12]);
        index = index_in_set(dom_did[slot], 8'(8'h15 + a * 8'h21), 8'h40);
        codes[a] = {16'(slot), index};
        vcpu_moved[codes[a]] = alias_host[11:0];
        populate(slot, index, 1);
        put_host(slot, alias_host[11:0]);
        send_key(slot, index);
      end
      drain("a host entry and its aliases");
      void'(take_installs(1'b1));
      chain_at(2, {20'h0, host});
      looked = chain_members;
      judge_own = chain_own;
      judge_alike = chain_alike;
      slots = chain_members.size() + chain_linked;
      foreach (codes[a])
        if (!chain_own.exists(codes[a]) && !chain_alike.exists(codes[a]))
          model.error($sformatf("bench: alias %h of host entry %h is not in its bucket and signature", codes[a], host));
      model.bump();
      change_host(0, host[11:0]);
      timed_inval(2, 16'h0, 20'h0, host, span);
      look_up(looked);
      judge($sformatf("the invalidation of host entry %h", host), looked);
      $display("host entry %h and its aliases: %0d slots, %0d of them killed and still linked, %0d cycles, %0d kills, %0d extra", host,
               slots, chain_linked, span, judge_kills, judge_extra);
      if (judge_extra < 3)
        model.error($sformatf("the invalidation of host entry %h made %0d extra kills, expected its 3 aliases at least", host, judge_extra));
      if (span > INVAL_FIXED + slots)
        model.error($sformatf("the invalidation of host entry %h of a chain of %0d slots took %0d cycles, over %0d", host, slots, span,
                              INVAL_FIXED + slots));
    end
  endtask

  // second-stage fills

  // cycle of each read's address transfer, and of the first cycle in which
  // its beat is shown on the read data channel
  longint      read_issued_at[logic [47:0]];
  longint      beat_shown_at[logic [47:0]];
  logic [47:0] read_addr_of_id[128];
  logic        r_waiting = 1'b0;

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready && rst_n) begin
      read_issued_at[axi_araddr] = cycle;
      read_addr_of_id[axi_arid] = axi_araddr;
    end
    if (axi_rvalid && !r_waiting && rst_n)
      beat_shown_at[read_addr_of_id[axi_rid]] = cycle;
    r_waiting = axi_rvalid && !axi_rready;
  end

  task automatic wait_read(logic [47:0] a, int reads, string what, int limit = 2000);
    int n;
    n = 0;
    while (ar_count(a) < reads) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.error($sformatf("%s: no read of %h", what, a));
        return;
      end
    end
  endtask

  int beats_misplaced = 0;

  task automatic await_outputs(int count, string what, int limit = 3000);
    int n;
    n = 0;
    while (irq_count + evt_count < count || msi_q.size() > 0 || msi_busy) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.error($sformatf("%s: %0d outputs, expected %0d", what, irq_count + evt_count, count));
        return;
      end
    end
    cycles(20);
  endtask

  function automatic string at_a(int offset);
    /*verilator no_inline_task*/
    return offset < 0 ? $sformatf("A-%0d", -offset) : $sformatf("A+%0d", offset);
  endfunction

  function automatic string offset_text(int offsets[$]);
    string text;
    text = "";
    foreach (offsets[i])
      text = {text, $sformatf(" %0d", offsets[i])};
    return text;
  endfunction

  // A domain slot configuration of slot 2 is taken in cycle A while a walk of
  // guest page P waits for its descriptor, whose beat is shown in cycle
  // A + offset. The configuration gives the slot a new second-stage base
  // (handover 0) or hands it to another domain (handover 1). After the
  // wait, a key of P, of the new domain for a handover, must be walked
  // through the new table and read its guest entry from the new host page.
  task automatic config_over_fill(logic handover, int step, int offset, output logic failed);
    logic [15:0] index;
    logic [15:0] next_index;
    logic [19:0] page;
    logic [35:0] old_host;
    logic [47:0] old_desc;
    logic [47:0] new_desc;
    logic [47:0] old_guest;
    logic [47:0] new_guest;
    logic [31:0] gpa;
    longint      issued;
    longint      accepted;
    longint      shown;
    int          sent0;
    int          reads0;
    int          new_reads;
    int          outputs0;
    int          latency;

    // the walk under the old base
    page = (handover ? 20'h00300 : 20'h00181) + 20'(step);
    index = {8'(page - dom_gtb[2]), 8'h05};
    next_index = index + 16'd1;
    outputs0 = irq_count + evt_count;
    put_desc(2, page, new_host_page(2, 2 * step, page));
    old_host = hpage_now(2, page);
    old_desc = desc_beat(2, page);
    populate(2, index, handover ? 1 : 2);
    latency = offset > 0 ? 30 + offset : 30;
    kind_latency = '{latency, 4, 4};
    reads0 = ar_count(old_desc);
    send_key(2, index);
    wait_read(old_desc, reads0 + 1, "walk under the old second-stage base");
    issued = read_issued_at[old_desc];

    // new bases and tables
    model.bump();
    if (handover) begin
      if (dom_did[2] == 16'h5a17)
        set_domain(2, 16'h6c29, 20'h002c0, 36'h20000 + 36'(step * 16));
      else
        set_domain(2, 16'h5a17, 20'h00280, 36'h20000 + 36'(step * 16));
      next_index = {8'(page - dom_gtb[2]), 8'h06};
    end else
      dom_s2b[2] = 36'h28000 + 36'(step * 16);
    put_desc(2, page, new_host_page(2, 2 * step + 1, page));
    if (!handover)
      change_page_guests(2, page);
    populate(2, next_index, 1);
    new_desc = desc_beat(2, page);
    new_reads = ar_count(new_desc);
    gpa = gpa_of(2, next_index);
    old_guest = {old_host, gpa[11:0]};
    new_guest = guest_addr(2, next_index);

    // The configuration is placed against the beat, which is shown a cycle
    // after its latency and a cycle after the command is queued. The
    // latency keeps the command at least 30 cycles behind the read.
    while (cycle < issued + latency - offset)
      @(posedge clk);
    sent0 = cmd_sent;
    cmd_slot(2);
    void'(cmd_wait());
    while (cmd_sent == sent0)
      @(posedge clk);
    accepted = cmd_accept_at[sent0 + 1];
    wait_commands();

    // a key of the page after the completion; an interrupt that matches no
    // outcome leaves its MSI owed, so the point ends on its count of outputs
    kind_latency = '{20, 4, 4};
    send_key(2, next_index);
    await_outputs(outputs0 + 3, "a key of the page after a slot configuration");
    shown = beat_shown_at.exists(old_desc) ? beat_shown_at[old_desc] : -1;
    if (shown - accepted != offset) begin
      model.error($sformatf("bench: descriptor beat shown at %s, meant for %s", at_a(int'(shown - accepted)), at_a(offset)));
      beats_misplaced++;
    end

    failed = 1'b0;
    new_reads = ar_count(new_desc) - new_reads;
    if (new_reads == 0) begin
      model.error($sformatf("slot configuration, beat at %s: no read of the new descriptor %h", at_a(offset), new_desc));
      failed = 1'b1;
    end
    if (ar_count(old_guest) != 0) begin
      model.error($sformatf("slot configuration, beat at %s: guest entry of key %h read at %h through the old descriptor",
                            at_a(offset), next_index, old_guest));
      failed = 1'b1;
    end
    if (ar_count(new_guest) != 1) begin
      model.error($sformatf("slot configuration, beat at %s: %0d reads of the guest entry of key %h at %h, expected 1",
                            at_a(offset), ar_count(new_guest), next_index, new_guest));
      failed = 1'b1;
    end
  endtask

  // Two walks of one second-stage set, in pages of one slot or of two,
  // whose descriptor beats are returned gap cycles apart. The read channel
  // carries one beat a cycle, so a gap of 0 shows them in consecutive
  // cycles. Both translations must stay cached, so that keys of both pages
  // walked after them read no descriptor.
  task automatic fills_of_one_set(int gap, logic two_slots, output logic failed);
    logic [4:0]  set;
    int          slot_b;
    logic [19:0] page_a;
    logic [19:0] page_b;
    logic [15:0] index_a;
    logic [15:0] index_b;
    logic [47:0] desc_a;
    logic [47:0] desc_b;
    longint      due;
    int          reads0;
    int          reads_a;
    int          reads_b;
    int          apart;

    set = 5'(1 + gap + (two_slots ? 4 : 0));
    slot_b = two_slots ? 1 : 0;
    page_a = dom_gtb[0] + 20'd32 + 20'(set);
    page_b = dom_gtb[slot_b] + 20'd64 + 20'(set);
    index_a = {8'(page_a - dom_gtb[0]), 8'h09};
    index_b = {8'(page_b - dom_gtb[slot_b]), 8'h0a};
    populate(0, index_a, 2);
    populate(slot_b, index_b, 2);
    desc_a = desc_beat(0, page_a);
    desc_b = desc_beat(slot_b, page_b);

    reads0 = ar_kind_total[0];
    reads_a = ar_count(desc_a);
    reads_b = ar_count(desc_b);
    kind_latency = '{1000000, 4, 4};
    send_key(0, index_a);
    send_key(slot_b, index_b);
    wait_read(desc_a, reads_a + 1, "first walk of a set");
    wait_read(desc_b, reads_b + 1, "second walk of a set");
    due = cycle + 4;
    beat_due(desc_a, due);
    beat_due(desc_b, due + gap);
    drain("two fills of one set");
    apart = int'(beat_shown_at[desc_b] - beat_shown_at[desc_a]);
    if (apart != (gap == 0 ? 1 : gap))
      model.error($sformatf("bench: descriptor beats returned %0d cycles apart were shown %0d apart", gap, apart));

    kind_latency = '{20, 4, 4};
    send_key(0, index_a + 16'd1);
    send_key(slot_b, index_b + 16'd1);
    drain("keys of two filled pages");
    failed = ar_kind_total[0] - reads0 != 2;
    if (failed)
      model.error($sformatf("two fills of set %0d, beats returned %0d cycles apart, slots 0 and %0d: %0d descriptor reads, expected 2",
                            set, gap, slot_b, ar_kind_total[0] - reads0));
  endtask

  // AXI slave and port settings of a fresh run
  function automatic void bench_defaults();
    lat_min = 8;
    lat_max = 30;
    kind_latency = '{-1, -1, -1};
    r_random_order = 1'b0;
    r_hold_mask = 0;
    r_valid_pct = 100;
    ar_hold_low = 1'b0;
    ar_ready_pct = 100;
    keep_beats_on_reset = 1'b0;
    irq_hold_low = 1'b0;
    irq_ready_pct = 100;
    evt_hold_low = 1'b0;
    evt_ready_pct = 100;
    msi_gap_pct = 0;
    msi_enable = 1'b1;
    cmd_enable = 1'b1;
    junk_commands = 1'b0;
    reset_junk = 1'b0;
  endfunction

  task automatic test_s2fill();
    int   offsets[$];
    int   failing[$];
    logic failed;
    int   step;
    int   n;

    // The cases time beats to the cycle, so they start from a reset with
    // the bench's own settings. The run before them may leave beats
    // released in random order, other latencies or domain slots in use.
    bench_defaults();
    drain("before the second-stage fills");
    n = 0;
    while (beats.size() > 0 || beat_busy || outstanding > 0) begin
      @(posedge clk);
      n++;
      if (n > 20000) begin
        model.error("reads still outstanding before the second-stage fills");
        break;
      end
    end
    model.core_reset(1.5 * period_ns);
    foreach (dom_slot_valid[s])
      dom_slot_valid[s] = 0;
    standard_domains(3);
    bring_up();

    // two descriptor fills of one set
    for (int two = 0; two < 2; two++)
      for (int gap = 0; gap < 4; gap++) begin
        fills_of_one_set(gap, two != 0, failed);
        if (failed)
          $display("two fills of one set, slots 0 and %0d, beats returned %0d cycles apart: one fill lost", two, gap);
        else
          $display("two fills of one set, slots 0 and %0d, beats returned %0d cycles apart: both cached", two, gap);
      end

    // slot configuration against a descriptor beat
    offsets = '{-8, -4, -2, -1};
    for (int offset = 0; offset <= 44; offset++)
      offsets.push_back(offset);
    for (int offset = 48; offset <= 90; offset += 6)
      offsets.push_back(offset);
    step = 0;
    for (int handover = 0; handover < 2; handover++) begin
      failing.delete();
      if (handover != 0) begin
        set_domain(2, 16'h6c29, 20'h002c0, 36'h27000);
        cmd_slot(2);
        void'(cmd_wait());
        wait_commands();
      end
      foreach (offsets[i]) begin
        config_over_fill(handover != 0, step, offsets[i], failed);
        step++;
        if (failed)
          failing.push_back(offsets[i]);
      end
      if (handover != 0)
        $display("slot configuration to another domain: %0d of %0d beat offsets from %s to %s failed:%s", failing.size(),
                 offsets.size(), at_a(offsets[0]), at_a(offsets[$]), offset_text(failing));
      else
        $display("slot configuration with a new second-stage base: %0d of %0d beat offsets from %s to %s failed:%s",
                 failing.size(), offsets.size(), at_a(offsets[0]), at_a(offsets[$]), offset_text(failing));
    end
    if (beats_misplaced != 0)
      $display("bench: %0d descriptor beats shown at another offset than meant", beats_misplaced);
    kind_latency = '{-1, -1, -1};
  endtask

  // run control

  task automatic finish_run();
    drain("end of run");
    cycles(300);
    model.final_check();
    -> run_end;
    #0;
    $display("msis %0d interrupts %0d faults %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d completions %0d command errors %0d parity reports %0d reads %0d max outstanding %0d",
             model.msis, model.irqs, model.faults[1], model.faults[2], model.faults[3], model.faults[4], model.faults[5],
             model.faults[6], model.faults[7], model.faults[8], model.faults[9], model.faults[10], model.completions,
             model.command_errors, model.parity_reports, ar_total, outstanding_max);
    $display("simulated %0d core cycles", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  initial begin
    #0.1;
    case (test_name)
      "workload": watchdog_ns = 200000.0;
      "stress": watchdog_ns = 200000.0;
      "steady": watchdog_ns = 200000.0;
      default: watchdog_ns = 120000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        model.error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        show_state("watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    // each run is a process of its own, so that Verilator makes it a C++
    // function of its own rather than one function of all twelve
    case (test_name)
      "lookup": fork test_lookup(); join
      "inval": fork test_inval(); join
      "order": fork begin test_order(); test_s2fill(); end join
      "stress": fork test_stress(12); join
      "parity": fork test_parity(); join
      "reset_core": fork test_reset_core(); join
      "reset_fab": fork test_reset_fab(); join
      "reset_min": fork test_reset_min(24); join
      "reset_sweep": fork test_reset_sweep(); join
      "workload": fork test_workload(); join
      "sweep": fork test_sweep(); join
      "steady": fork test_steady(); join
      "inval_load": fork test_inval_load(); join
      default: model.error({"unknown test ", test_name});
    endcase
    finish_run();
  end
endmodule
