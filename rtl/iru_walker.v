module iru_walker #(
  parameter WALK_ENTRIES = 64
) (
  input              clk,
  input              rst,
  input              scan_en,

  // walks from the tracker
  input              walk_start_valid,
  output             walk_start_ready,
  input      [6:0]   walk_start_walk,
  input      [31:0]  walk_start_key,
  input      [15:0]  walk_start_rid,
  output             walk_gkey_valid,
  output     [6:0]   walk_gkey_walk,
  output     [35:0]  walk_gkey,
  output             walk_hkey_valid,
  output     [6:0]   walk_hkey_walk,
  output     [15:0]  walk_hkey,
  input      [95:0]  trk_stale,
  output             walk_restart_valid,
  output     [6:0]   walk_restart_walk,

  // install results
  input              inst_done_valid,
  input      [6:0]   inst_done_walk,
  input              inst_done_dropped,

  // second-stage port of the invalidation engine
  input              s2_hold,
  input              s2_drop_valid,
  output             s2_drop_ready,
  input              s2_drop_all,
  input      [15:0]  s2_drop_slots,
  // a page drop matches the page in every slot
  /* verilator lint_off UNUSEDSIGNAL */
  input      [15:0]  s2_drop_did,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [19:0]  s2_drop_page,
  output reg         s2_drop_done,

  // configuration
  input      [15:0]  cfg_slot_valid,
  input      [255:0] cfg_slot_did,
  input      [319:0] cfg_slot_gtb,
  input      [575:0] cfg_slot_s2b,
  input      [35:0]  cfg_htb,
  input      [2:0]   inject_arm,
  output     [2:0]   inject_take,

  // composer
  output             cmp_valid,
  input              cmp_ready,
  output     [6:0]   cmp_walk,
  output     [3:0]   cmp_reason,
  output     [31:0]  cmp_key,
  output     [3:0]   cmp_slot,
  output     [127:0] cmp_host,
  output     [127:0] ctx_rdata,
  input              cmp_evt_valid,
  output             cmp_evt_ready,
  input      [63:0]  cmp_evt_data,

  // event source
  output reg         evt_valid,
  input              evt_ready,
  output reg [63:0]  evt_data,

  // AXI read master
  output             axi_arvalid,
  input              axi_arready,
  output     [47:0]  axi_araddr,
  output     [6:0]   axi_arid,
  input              axi_rvalid,
  output             axi_rready,
  input      [127:0] axi_rdata,
  input      [6:0]   axi_rid,
  input      [1:0]   axi_rresp,
  input              axi_rlast
);

  localparam N  = WALK_ENTRIES;
  localparam AW = $clog2(N);
  localparam [6:0] LAST = 7'(N - 1);

  localparam [1:0] PHASE_NONE  = 2'd0;
  localparam [1:0] PHASE_DESC  = 2'd1;
  localparam [1:0] PHASE_GUEST = 2'd2;
  localparam [1:0] PHASE_HOST  = 2'd3;

  localparam [3:0] REASON_SLOT  = 4'd2;
  localparam [3:0] REASON_DESC  = 4'd3;
  localparam [3:0] REASON_GUEST = 4'd4;
  localparam [3:0] REASON_RSVD  = 4'd5;
  localparam [3:0] REASON_AXI   = 4'd9;

  localparam [3:0] ENG_SWEEP  = 4'd0;
  localparam [3:0] ENG_IDLE   = 4'd1;
  localparam [3:0] ENG_LK_RD  = 4'd2;
  localparam [3:0] ENG_LK_CMP = 4'd3;
  localparam [3:0] ENG_LK_RES = 4'd4;
  localparam [3:0] ENG_FL_RD  = 4'd5;
  localparam [3:0] ENG_FL_CMP = 4'd6;
  localparam [3:0] ENG_FL_WR  = 4'd7;
  localparam [3:0] ENG_DR_RD  = 4'd8;
  localparam [3:0] ENG_DR_WR  = 4'd9;
  localparam [3:0] ENG_REPORT = 4'd10;

  integer i;

  // per-walk state
  reg  [31:0]  walk_key   [0:N-1];
  reg  [3:0]   walk_slot  [0:N-1];
  reg  [1:0]   walk_phase [0:N-1];
  reg  [N-1:0] walk_out;
  reg  [N-1:0] need_lookup;

  // walk start register
  reg          start_valid;
  reg  [6:0]   start_walk;
  reg  [31:0]  start_key;
  reg  [15:0]  start_rid;

  assign walk_start_ready = ~start_valid;

  // install results, registered
  reg          done_valid;
  reg  [6:0]   done_walk;

  always @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= inst_done_valid & inst_done_dropped;
  end

  always @(posedge clk) begin
    done_walk <= inst_done_walk;
  end

  // lookup request pipeline

  // round robin pick
  reg  [6:0]   pick_last;
  reg  [N-1:0] pick_upper_mask;
  reg  [6:0]   pick_upper;
  reg          pick_upper_found;
  reg  [6:0]   pick_any;
  reg          pick_any_found;

  always @* begin
    for (i = 0; i < N; i = i + 1)
      pick_upper_mask[i] = (i > pick_last);
  end

  always @* begin
    pick_upper       = 7'd0;
    pick_upper_found = 1'b0;
    pick_any         = 7'd0;
    pick_any_found   = 1'b0;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (need_lookup[i] & pick_upper_mask[i]) begin
        pick_upper       = i[6:0];
        pick_upper_found = 1'b1;
      end
      if (need_lookup[i]) begin
        pick_any       = i[6:0];
        pick_any_found = 1'b1;
      end
    end
  end

  wire [6:0] pick_walk  = pick_upper_found ? pick_upper : pick_any;
  wire       pick_found = pick_any_found;

  // stage 1 reads the key, stage 2 finds the slot, stage 3 the page
  reg          l1_valid;
  reg  [6:0]   l1_walk;
  reg          l2_valid;
  reg  [6:0]   l2_walk;
  reg  [31:0]  l2_key;
  reg          l3_valid;
  reg  [6:0]   l3_walk;
  reg  [31:0]  l3_key;
  reg  [3:0]   l3_slot;
  reg          l3_found;
  reg          lr_valid;
  reg  [6:0]   lr_walk;
  reg  [31:0]  lr_key;
  reg  [3:0]   lr_slot;
  reg          lr_found;
  reg  [19:0]  lr_page;
  reg  [35:0]  lr_s2b;

  wire         lr_take;
  wire         lr_move = ~lr_valid | lr_take;
  wire         l3_move = ~l3_valid | lr_move;
  wire         l2_move = ~l2_valid | l3_move;
  wire         l1_move = ~l1_valid | l2_move;
  wire         pick_take = pick_found & l1_move;

  always @(posedge clk) begin
    if (rst) begin
      pick_last <= 7'd0;
    end else if (pick_take) begin
      pick_last <= pick_walk;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      lr_valid <= 1'b0;
    end else begin
      if (l1_move)
        l1_valid <= pick_take;
      if (l2_move)
        l2_valid <= l1_valid;
      if (l3_move)
        l3_valid <= l2_valid;
      if (lr_move)
        lr_valid <= l3_valid;
    end
  end

  // slot of a domain: lowest valid slot holding its ID
  reg  [3:0]  l2_slot;
  reg         l2_found;

  always @* begin
    l2_slot  = 4'd0;
    l2_found = 1'b0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (cfg_slot_valid[i] && cfg_slot_did[16*i+:16] == l2_key[31:16]) begin
        l2_slot  = i[3:0];
        l2_found = 1'b1;
      end
    end
  end

  // guest page of the entry: GTB plus index bits 15:8
  wire [19:0] l3_gtb  = cfg_slot_gtb[20*l3_slot+:20];
  wire [19:0] l3_page = l3_gtb + {12'd0, l3_key[15:8]};

  always @(posedge clk) begin
    if (l1_move)
      l1_walk <= pick_walk;
    if (l2_move) begin
      l2_walk <= l1_walk;
      l2_key  <= walk_key[l1_walk[AW-1:0]];
    end
    if (l3_move) begin
      l3_walk  <= l2_walk;
      l3_key   <= l2_key;
      l3_slot  <= l2_slot;
      l3_found <= l2_found;
    end
    if (lr_move) begin
      lr_walk  <= l3_walk;
      lr_key   <= l3_key;
      lr_slot  <= l3_slot;
      lr_found <= l3_found;
      lr_page  <= l3_page;
      lr_s2b   <= cfg_slot_s2b[36*l3_slot+:36];
    end
  end

  // second-stage cache engine
  localparam [45:0] EMPTY_WORD = {1'b1, 45'd0};

  reg  [3:0]   eng_state;
  reg  [3:0]   eng_return;
  reg          eng_return_done;
  reg  [4:0]   eng_set;
  reg  [6:0]   eng_walk;
  reg  [31:0]  eng_key;
  reg  [3:0]   eng_slot;
  reg  [19:0]  eng_page;
  reg  [35:0]  eng_s2b;
  reg  [35:0]  eng_hpn;
  reg  [15:0]  drop_mask;
  reg          drop_all;
  reg  [14:0]  drop_tag;
  reg          hold_q;
  reg  [1:0]   fill_pointer [0:31];

  // fill request
  reg          fill_valid;
  reg          fill_aged;
  reg          fill_stale;
  reg          fill_held;
  reg  [6:0]   fill_walk;
  reg  [3:0]   fill_slot;
  reg  [19:0]  fill_page;
  reg  [35:0]  fill_hpn;

  // compare results
  reg          lk_stale;
  reg          found_hit;
  reg  [35:0]  found_hpn;
  reg  [3:0]   found_kill;
  reg  [3:0]   found_tag_bad;
  reg  [3:0]   found_data_bad;
  reg  [1:0]   fill_way;

  // parity reports still to send
  reg  [3:0]   report_tag;
  reg  [3:0]   report_data;

  // lookup result
  reg          res_valid;
  reg  [6:0]   res_walk;
  reg  [31:0]  res_key;
  reg  [3:0]   res_slot;
  reg  [19:1]  res_page;
  reg  [35:0]  res_s2b;
  reg          res_fault;
  reg          res_hit;
  reg  [35:0]  res_hpn;
  reg          res_stale;

  // parity reports of the engine
  reg          eev_valid;
  reg  [63:0]  eev_data;
  wire         eev_taken;

  wire [45:0]  tag_rd  [0:3];
  wire [45:0]  data_rd [0:3];

  wire         eng_idle   = (eng_state == ENG_IDLE);
  wire         own_ok     = ~s2_hold & ~hold_q;
  wire         start_drop = eng_idle & s2_drop_valid;
  wire         start_fill = eng_idle & ~s2_drop_valid & own_ok & fill_valid & fill_aged & ~fill_stale;
  wire         start_look = eng_idle & ~s2_drop_valid & own_ok & ~(fill_valid & fill_aged) & lr_valid & ~res_valid;

  assign lr_take       = start_look;
  assign s2_drop_ready = eng_idle;

  // checks on the raw macro outputs; parity is odd
  reg  [3:0]  tag_bad;
  reg  [3:0]  tag_match;
  reg  [3:0]  data_bad;
  reg  [3:0]  tag_free;
  reg  [3:0]  drop_hit;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      tag_bad[i]   = ~^tag_rd[i];
      data_bad[i]  = ~^data_rd[i];
      tag_match[i] = ~tag_bad[i] & tag_rd[i][19] & (tag_rd[i][14:0] == eng_page[19:5]) & (tag_rd[i][18:15] == eng_slot);
      tag_free[i]  = tag_bad[i] | ~tag_rd[i][19];
      drop_hit[i]  = tag_bad[i] | (tag_rd[i][19] & (drop_all ? drop_mask[tag_rd[i][18:15]] : tag_rd[i][14:0] == drop_tag));
    end
  end

  // lookup: the lowest matching way with good data hits
  reg         look_any;
  reg  [35:0] look_hpn;

  always @* begin
    look_any = 1'b0;
    look_hpn = 36'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (tag_match[i] & ~data_bad[i]) begin
        look_any = 1'b1;
        look_hpn = data_rd[i][35:0];
      end
    end
  end

  // fill victim: the page's own way, else a free way, else round robin
  reg  [1:0]  fill_pick;

  always @* begin
    fill_pick = fill_pointer[eng_set];
    for (i = 3; i >= 0; i = i - 1) begin
      if (tag_free[i])
        fill_pick = i[1:0];
    end
    for (i = 3; i >= 0; i = i - 1) begin
      if (tag_match[i])
        fill_pick = i[1:0];
    end
  end

  wire drop_last   = ~drop_all | (eng_set == 5'd31);
  wire report_any  = (|report_tag) | (|report_data);
  wire report_send = (eng_state == ENG_REPORT) & ~eev_valid & report_any;
  wire report_more = (|(report_tag & (report_tag - 4'd1))) | (report_data != 4'd0 && report_tag != 4'd0) | (|(report_data & (report_data - 4'd1)));

  always @(posedge clk) begin
    if (rst) begin
      eng_state    <= ENG_SWEEP;
      eng_set      <= 5'd0;
      s2_drop_done <= 1'b0;
      hold_q       <= 1'b0;
    end else begin
      hold_q       <= s2_hold;
      s2_drop_done <= 1'b0;
      case (eng_state)
        ENG_SWEEP: begin
          eng_set <= eng_set + 5'd1;
          if (eng_set == 5'd31)
            eng_state <= ENG_IDLE;
        end
        ENG_IDLE: begin
          if (start_drop) begin
            eng_set   <= s2_drop_all ? 5'd0 : s2_drop_page[4:0];
            eng_state <= ENG_DR_RD;
          end else if (start_fill) begin
            eng_set   <= fill_page[4:0];
            eng_state <= ENG_FL_RD;
          end else if (start_look) begin
            eng_set <= lr_page[4:0];
            if (lr_found)
              eng_state <= ENG_LK_RD;
          end
        end
        ENG_LK_RD:  eng_state <= ENG_LK_CMP;
        ENG_LK_CMP: eng_state <= ENG_LK_RES;
        ENG_LK_RES: begin
          eng_return      <= ENG_IDLE;
          eng_return_done <= 1'b0;
          eng_state       <= (|found_kill) ? ENG_REPORT : ENG_IDLE;
        end
        ENG_FL_RD:  eng_state <= ENG_FL_CMP;
        ENG_FL_CMP: eng_state <= ENG_FL_WR;
        ENG_FL_WR: begin
          eng_return      <= ENG_IDLE;
          eng_return_done <= 1'b0;
          eng_state       <= (|found_tag_bad) ? ENG_REPORT : ENG_IDLE;
        end
        ENG_DR_RD:  eng_state <= ENG_DR_WR;
        ENG_DR_WR: begin
          if (~drop_last)
            eng_set <= eng_set + 5'd1;
          if (|tag_bad) begin
            eng_return      <= drop_last ? ENG_IDLE : ENG_DR_RD;
            eng_return_done <= drop_last;
            eng_state       <= ENG_REPORT;
          end else if (drop_last) begin
            s2_drop_done <= 1'b1;
            eng_state    <= ENG_IDLE;
          end else begin
            eng_state <= ENG_DR_RD;
          end
        end
        ENG_REPORT: begin
          if (report_send & ~report_more) begin
            s2_drop_done <= eng_return_done;
            eng_state    <= eng_return;
          end
        end
        default: eng_state <= ENG_IDLE;
      endcase
    end
  end

  // operands of the engine
  always @(posedge clk) begin
    if (start_drop) begin
      drop_mask <= s2_drop_slots;
      drop_all  <= s2_drop_all;
      drop_tag  <= s2_drop_page[19:5];
    end
    if (start_fill) begin
      eng_walk <= fill_walk;
      eng_slot <= fill_slot;
      eng_page <= fill_page;
      eng_hpn  <= fill_hpn;
    end else if (start_look) begin
      eng_walk <= lr_walk;
      eng_key  <= lr_key;
      eng_slot <= lr_slot;
      eng_page <= lr_page;
      eng_s2b  <= lr_s2b;
    end
  end

  always @(posedge clk) begin
    lk_stale <= (eng_walk <= LAST) & trk_stale[eng_walk];
    if (eng_state == ENG_LK_CMP) begin
      found_hit      <= look_any;
      found_hpn      <= look_hpn;
      found_tag_bad  <= tag_bad;
      found_data_bad <= tag_match & data_bad;
      found_kill     <= tag_bad | (tag_match & data_bad);
    end
    if (eng_state == ENG_FL_CMP) begin
      fill_way      <= fill_pick;
      found_tag_bad <= tag_bad;
    end
  end

  // per-set replacement pointers
  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 32; i = i + 1)
        fill_pointer[i] <= 2'd0;
    end else if (eng_state == ENG_FL_WR) begin
      fill_pointer[eng_set] <= fill_pointer[eng_set] + 2'd1;
    end
  end

  // parity reports, one a cycle, tags before data
  reg  [3:0] report_tag_first;
  reg  [3:0] report_data_first;
  reg  [1:0] report_way;

  always @* begin
    report_tag_first  = report_tag & ~(report_tag - 4'd1);
    report_data_first = report_data & ~(report_data - 4'd1);
    report_way        = 2'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (report_tag != 4'd0 ? report_tag[i] : report_data[i])
        report_way = i[1:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      report_tag  <= 4'd0;
      report_data <= 4'd0;
    end else if (eng_state == ENG_LK_RES) begin
      report_tag  <= found_tag_bad;
      report_data <= found_data_bad;
    end else if (eng_state == ENG_FL_WR) begin
      report_tag  <= found_tag_bad;
      report_data <= 4'd0;
    end else if (eng_state == ENG_DR_WR) begin
      report_tag  <= tag_bad;
      report_data <= 4'd0;
    end else if (report_send) begin
      if (report_tag != 4'd0)
        report_tag <= report_tag & ~report_tag_first;
      else
        report_data <= report_data & ~report_data_first;
    end
  end

  always @(posedge clk) begin
    if (rst)
      eev_valid <= 1'b0;
    else if (report_send)
      eev_valid <= 1'b1;
    else if (eev_taken)
      eev_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (report_send)
      eev_data <= {4'd2, (report_tag != 4'd0) ? 4'd2 : 4'd3, 6'd0, report_way, 8'd0, 3'd0, eng_set, 32'd0};
  end

  // fill request register
  wire       act_fill;
  wire [6:0] act_fill_walk;
  wire [3:0] act_fill_slot;
  wire [19:0] act_fill_page;
  wire [35:0] act_fill_hpn;
  wire       restart_any;
  wire [6:0] restart_walk;

  // A fill keeps its own stale flag, since its walk may end or its tracker
  // entry pass to another walk before the engine takes it. The walk's stale
  // bit sets it in the cycle after the request, while the walk still waits
  // for its guest entry, and so does any drop that covers the fill while it
  // waits. A drop held at the request is judged a cycle later, against the
  // fill's slot and page; the command's fields stay put until then.
  wire fill_covered = s2_drop_all ? s2_drop_slots[fill_slot] : (s2_drop_page == fill_page);
  wire fill_cancel  = fill_valid & fill_stale;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_aged  <= 1'b0;
    end else if (start_fill | fill_cancel) begin
      fill_valid <= 1'b0;
      fill_aged  <= 1'b0;
    end else if (act_fill) begin
      fill_valid <= 1'b1;
      fill_aged  <= 1'b0;
    end else begin
      fill_aged <= fill_valid;
    end
  end

  always @(posedge clk) begin
    if (act_fill) begin
      fill_walk  <= act_fill_walk;
      fill_slot  <= act_fill_slot;
      fill_page  <= act_fill_page;
      fill_hpn   <= act_fill_hpn;
      fill_stale <= 1'b0;
      fill_held  <= s2_hold;
    end else begin
      fill_stale <= fill_stale
                  | ((s2_hold | fill_held) & fill_covered)
                  | (~fill_aged & (fill_walk <= LAST) & trk_stale[fill_walk]);
      fill_held  <= 1'b0;
    end
  end

  // lookup result register
  wire res_take;
  wire res_load = (start_look & ~lr_found) | (eng_state == ENG_LK_RES);

  always @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (res_load)
      res_valid <= 1'b1;
    else if (res_take)
      res_valid <= 1'b0;
  end

  // stale flag of a lookup, sampled in the compare cycle
  reg lk_stale_res;

  always @(posedge clk) begin
    if (eng_state == ENG_LK_CMP)
      lk_stale_res <= lk_stale;
  end

  always @(posedge clk) begin
    if (start_look & ~lr_found) begin
      res_walk  <= lr_walk;
      res_key   <= lr_key;
      res_slot  <= lr_slot;
      res_page  <= lr_page[19:1];
      res_s2b   <= lr_s2b;
      res_fault <= 1'b1;
      res_hit   <= 1'b0;
      res_stale <= (lr_walk <= LAST) & trk_stale[lr_walk];
    end else if (eng_state == ENG_LK_RES) begin
      res_walk  <= eng_walk;
      res_key   <= eng_key;
      res_slot  <= eng_slot;
      res_page  <= eng_page[19:1];
      res_s2b   <= eng_s2b;
      res_fault <= 1'b0;
      res_hit   <= found_hit;
      res_stale <= lk_stale_res;
    end else if (res_valid) begin
      res_stale <= res_stale | ((res_walk <= LAST) & trk_stale[res_walk]);
    end
    res_hpn <= found_hpn;
  end

  // macro pins
  reg  [3:0]  tag_ce;
  reg  [3:0]  tag_we;
  reg  [45:0] tag_wd     [0:3];
  reg  [3:0]  data_ce;
  reg  [3:0]  data_we;
  reg  [45:0] data_wd;
  reg         tag_inject;
  reg         data_inject;
  reg  [3:0]  tag_write_first;

  wire [44:0] fill_tag_bits  = {25'd0, 1'b1, eng_slot, eng_page[19:5]};
  wire [44:0] fill_data_bits = {9'd0, eng_hpn};

  always @* begin
    tag_ce      = 4'd0;
    tag_we      = 4'd0;
    data_ce     = 4'd0;
    data_we     = 4'd0;
    data_wd     = {~^fill_data_bits ^ inject_arm[1], fill_data_bits};
    data_inject = 1'b0;
    for (i = 0; i < 4; i = i + 1)
      tag_wd[i] = EMPTY_WORD;
    case (eng_state)
      ENG_SWEEP: begin
        tag_ce = 4'hf;
        tag_we = 4'hf;
      end
      ENG_LK_RD: begin
        tag_ce  = 4'hf;
        data_ce = 4'hf;
      end
      ENG_LK_RES: begin
        tag_ce = found_kill;
        tag_we = found_kill;
      end
      ENG_FL_RD: begin
        tag_ce = 4'hf;
      end
      ENG_FL_WR: begin
        tag_ce            = found_tag_bad;
        tag_we            = found_tag_bad;
        tag_ce[fill_way]  = 1'b1;
        tag_we[fill_way]  = 1'b1;
        data_ce[fill_way] = 1'b1;
        data_we[fill_way] = 1'b1;
        data_inject       = inject_arm[1];
        tag_wd[fill_way]  = {~^fill_tag_bits, fill_tag_bits};
      end
      ENG_DR_RD: begin
        tag_ce = 4'hf;
      end
      ENG_DR_WR: begin
        tag_ce = drop_hit;
        tag_we = drop_hit;
      end
      default: begin
        tag_ce = 4'd0;
      end
    endcase

    // an armed injection inverts the parity of the lowest way written
    tag_write_first = tag_we & ~(tag_we - 4'd1);
    tag_inject      = inject_arm[0] & (|tag_we) & (eng_state != ENG_SWEEP);
    for (i = 0; i < 4; i = i + 1) begin
      if (tag_inject & tag_write_first[i])
        tag_wd[i][45] = ~tag_wd[i][45];
    end
  end

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      iru_sram_s2 u_s2tag (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (tag_ce[way]),
        .we_in   (tag_we[way]),
        .addr_in (eng_set),
        .wd_in   (tag_wd[way]),
        .rd_out  (tag_rd[way])
      );

      iru_sram_s2 u_s2data (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (data_ce[way]),
        .we_in   (data_we[way]),
        .addr_in (eng_set),
        .wd_in   (data_wd),
        .rd_out  (data_rd[way])
      );
    end
  endgenerate

  // second-stage keys go to the tracker in the read cycle
  assign walk_gkey_valid = (eng_state == ENG_LK_RD);
  assign walk_gkey_walk  = eng_walk;
  assign walk_gkey       = {eng_key[31:16], eng_page};

  // read data path: port buffer, then the walk's state by ID
  wire         rq_valid;
  wire         rq_ready;
  wire [137:0] rq_data;

  iru_skid #(.WIDTH(138)) u_rport (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rresp, axi_rlast, axi_rdata}),
    .out_valid (rq_valid),
    .out_ready (rq_ready),
    .out_data  (rq_data)
  );

  wire [6:0]   rq_walk  = rq_data[137:131];
  wire         rq_range = (rq_walk <= LAST);

  reg          r2_valid;
  reg  [6:0]   r2_walk;
  reg          r2_resp_error;
  reg          r2_last;
  reg  [127:0] r2_data;
  reg          r2_out;
  reg  [1:0]   r2_phase;
  reg          r2_stale;
  reg  [31:0]  r2_key;
  reg  [3:0]   r2_slot;
  wire         r2_take;

  assign rq_ready = ~r2_valid | r2_take;

  always @(posedge clk) begin
    if (rst)
      r2_valid <= 1'b0;
    else if (rq_ready)
      r2_valid <= rq_valid;
  end

  always @(posedge clk) begin
    if (rq_ready) begin
      r2_walk  <= rq_walk;
      r2_resp_error <= |rq_data[130:129];
      r2_last  <= rq_data[128];
      r2_data  <= rq_data[127:0];
      r2_out   <= rq_range & walk_out[rq_walk[AW-1:0]];
      r2_phase <= walk_phase[rq_walk[AW-1:0]];
      r2_stale <= rq_range & trk_stale[rq_walk];
      r2_key   <= walk_key[rq_walk[AW-1:0]];
      r2_slot  <= walk_slot[rq_walk[AW-1:0]];
    end
  end

  // walk actions, one a cycle: lookup result, read data, walk start
  // A start goes ahead of a beat while the composer is full, so that walks
  // keep starting while a burst of host entries waits for installs.
  wire sel_res   = res_valid;
  wire sel_start = ~res_valid & start_valid & (~r2_valid | ~cmp_ready);
  wire sel_r2    = ~res_valid & r2_valid & ~sel_start;

  // read data checks
  wire [19:0]  r2_gtb       = cfg_slot_gtb[20*r2_slot+:20];
  wire         r2_half      = r2_gtb[0] ^ r2_key[8];
  // descriptor bits 11:1 and 63:48 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]  r2_desc      = r2_half ? r2_data[127:64] : r2_data[63:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [35:0]  r2_desc_hpn  = r2_desc[47:12];
  wire         r2_error     = r2_resp_error | ~r2_last;
  wire         guest_bad    = (|r2_data[7:1]) | (|r2_data[31:28]) | (|r2_data[127:50]) | (&r2_data[49:48]);
  wire [15:0]  r2_hindex    = {r2_slot, r2_data[27:16]};
  wire [35:0]  host_line    = cfg_htb + {28'd0, r2_hindex[15:8]};

  reg          act_go;
  reg          act_restart;
  reg          act_cmp;
  reg  [3:0]   act_reason;
  reg          act_push;
  reg  [43:0]  act_push_addr;
  reg  [1:0]   act_phase;
  reg          act_phase_write;
  reg          act_slot_write;
  reg          act_out_clear;
  reg          act_hkey;
  reg          act_fill_req;
  reg          act_ctx_start;
  reg          act_ctx_guest;
  reg  [6:0]   act_walk;

  always @* begin
    act_go          = 1'b0;
    act_restart     = 1'b0;
    act_cmp         = 1'b0;
    act_reason      = 4'd0;
    act_push        = 1'b0;
    act_push_addr   = 44'd0;
    act_phase       = PHASE_NONE;
    act_phase_write = 1'b0;
    act_slot_write  = 1'b0;
    act_out_clear   = 1'b0;
    act_hkey        = 1'b0;
    act_fill_req    = 1'b0;
    act_ctx_start   = 1'b0;
    act_ctx_guest   = 1'b0;
    act_walk        = sel_res ? res_walk : sel_r2 ? r2_walk : start_walk;

    if (sel_res) begin
      if (res_stale) begin
        act_restart = 1'b1;
      end else if (res_fault) begin
        act_cmp    = 1'b1;
        act_reason = REASON_SLOT;
      end else if (res_hit) begin
        act_push        = 1'b1;
        act_push_addr   = {res_hpn, res_key[7:0]};
        act_phase       = PHASE_GUEST;
        act_phase_write = 1'b1;
        act_slot_write  = 1'b1;
      end else begin
        act_push        = 1'b1;
        act_push_addr   = {res_s2b + {25'd0, res_page[19:9]}, res_page[8:1]};
        act_phase       = PHASE_DESC;
        act_phase_write = 1'b1;
        act_slot_write  = 1'b1;
      end
    end else if (sel_r2) begin
      act_out_clear = r2_out;
      if (~r2_out) begin
        act_go = 1'b1;
      end else if (r2_stale) begin
        act_restart = 1'b1;
      end else if (r2_error) begin
        act_cmp    = 1'b1;
        act_reason = REASON_AXI;
      end else begin
        case (r2_phase)
          PHASE_DESC: begin
            if (~r2_desc[0]) begin
              act_cmp    = 1'b1;
              act_reason = REASON_DESC;
            end else begin
              act_push        = 1'b1;
              act_push_addr   = {r2_desc_hpn, r2_key[7:0]};
              act_phase       = PHASE_GUEST;
              act_phase_write = 1'b1;
              act_fill_req    = 1'b1;
            end
          end
          PHASE_GUEST: begin
            if (~r2_data[0]) begin
              act_cmp    = 1'b1;
              act_reason = REASON_GUEST;
            end else if (guest_bad) begin
              act_cmp    = 1'b1;
              act_reason = REASON_RSVD;
            end else begin
              act_push        = 1'b1;
              act_push_addr   = {host_line, r2_hindex[7:0]};
              act_phase       = PHASE_HOST;
              act_phase_write = 1'b1;
              act_ctx_guest   = 1'b1;
              act_hkey        = 1'b1;
            end
          end
          PHASE_HOST: begin
            act_cmp = 1'b1;
          end
          default: begin
            act_go = 1'b1;
          end
        endcase
      end
    end else if (sel_start) begin
      act_ctx_start = 1'b1;
    end

    // a descriptor beat waits while the fill register is taken
    if (act_restart)
      act_go = ~done_valid;
    else if (act_cmp)
      act_go = cmp_ready;
    else if (sel_res | sel_start | act_push)
      act_go = ~(act_fill_req & fill_valid);
  end

  assign res_take = sel_res & act_go;
  assign r2_take  = sel_r2 & act_go;

  assign act_fill      = act_go & act_fill_req;
  assign act_fill_walk = r2_walk;
  assign act_fill_slot = r2_slot;
  assign act_fill_page = r2_gtb + {12'd0, r2_key[15:8]};
  assign act_fill_hpn  = r2_desc_hpn;

  // walk start register
  always @(posedge clk) begin
    if (rst)
      start_valid <= 1'b0;
    else if (walk_start_valid & ~start_valid)
      start_valid <= 1'b1;
    else if (sel_start & act_go)
      start_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (walk_start_valid & ~start_valid) begin
      start_walk    <= walk_start_walk;
      start_key     <= walk_start_key;
      start_rid     <= walk_start_rid;
    end
  end

  // restarts and tracker notices
  assign walk_restart_valid = restart_any;
  assign walk_restart_walk  = restart_walk;

  assign walk_hkey_valid = act_go & act_hkey;
  assign walk_hkey_walk  = r2_walk;
  assign walk_hkey       = r2_hindex;

  // composer requests
  assign cmp_valid  = act_go & act_cmp;
  assign cmp_walk   = act_walk;
  assign cmp_reason = act_reason;
  assign cmp_key    = sel_res ? res_key : r2_key;
  assign cmp_slot   = sel_res ? res_slot : r2_slot;
  assign cmp_host   = r2_data;

  // walk context: half 0 written at the start, half 1 at the guest entry
  wire         ctx_inject  = inject_arm[2];
  wire [62:0]  start_bits  = {47'd0, start_rid};
  wire [62:0]  guest_bits  = {21'd0, r2_data[49:48], r2_data[47:32], r2_data[31:16], r2_data[15:8]};
  wire         ctx_write0  = act_go & act_ctx_start;
  wire         ctx_write1  = act_go & act_ctx_guest;
  wire [63:0]  ctx_word0   = {~^start_bits ^ ctx_inject, start_bits};
  wire [63:0]  ctx_word1   = {~^guest_bits ^ ctx_inject, guest_bits};

  wire [63:0] ctx_wdata [0:1];
  wire [1:0]  ctx_wen;
  wire [63:0] ctx_rword [0:1];

  assign ctx_wdata[0] = ctx_word0;
  assign ctx_wdata[1] = ctx_word1;
  assign ctx_wen      = {ctx_write1, ctx_write0};

  // the composer takes the word in the cycle after its request
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      iru_sram_ctx u_ctx (
        .clk       (clk),
        .test_en   (scan_en),
        .ren_in    (sel_res | sel_r2),
        .raddr_in  (act_walk),
        .rdata_out (ctx_rword[half]),
        .wen_in    (ctx_wen[half]),
        .waddr_in  (act_walk),
        .wdata_in  (ctx_wdata[half]),
        .wmask_in  ({64{1'b1}})
      );
    end
  endgenerate

  assign ctx_rdata = {ctx_rword[1], ctx_rword[0]};

  assign inject_take = {(ctx_write0 | ctx_write1) & ctx_inject,
                        data_inject,
                        tag_inject};

  // per-walk state updates
  always @(posedge clk) begin
    if (act_go & act_ctx_start)
      walk_key[start_walk[AW-1:0]] <= start_key;
    if (act_go & act_slot_write)
      walk_slot[res_walk[AW-1:0]] <= res_slot;
    if (act_go & act_ctx_start)
      walk_phase[start_walk[AW-1:0]] <= PHASE_NONE;
    else if (act_go & act_phase_write)
      walk_phase[act_walk[AW-1:0]] <= act_phase;
  end

  // a read is outstanding from its queue entry to its data
  assign restart_any  = done_valid | (act_go & act_restart);
  assign restart_walk = done_valid ? done_walk : act_walk;

  always @(posedge clk) begin
    if (rst) begin
      walk_out    <= {N{1'b0}};
      need_lookup <= {N{1'b0}};
    end else begin
      for (i = 0; i < N; i = i + 1) begin
        if (act_go && act_push && act_walk == i[6:0])
          walk_out[i] <= 1'b1;
        else if (act_go && act_out_clear && r2_walk == i[6:0])
          walk_out[i] <= 1'b0;
        if ((restart_any && restart_walk == i[6:0]) ||
            (act_go && act_ctx_start && start_walk == i[6:0]))
          need_lookup[i] <= 1'b1;
        else if (pick_take && pick_walk == i[6:0])
          need_lookup[i] <= 1'b0;
      end
    end
  end

  // read requests: one queue entry per walk at most, so it never fills
  reg  [6:0]  arq_walk [0:N-1];
  reg  [43:0] arq_addr [0:N-1];
  reg  [6:0]  arq_write;
  reg  [6:0]  arq_read;
  reg  [7:0]  arq_count;
  reg         push_valid;
  reg  [6:0]  push_walk;
  reg  [43:0] push_addr;
  wire        arq_pop;
  wire        ar_skid_ready;

  always @(posedge clk) begin
    if (rst)
      push_valid <= 1'b0;
    else
      push_valid <= act_go & act_push;
  end

  always @(posedge clk) begin
    push_walk <= act_walk;
    push_addr <= act_push_addr;
  end

  assign arq_pop = (arq_count != 8'd0) & ar_skid_ready;

  always @(posedge clk) begin
    if (rst) begin
      arq_write <= 7'd0;
      arq_read  <= 7'd0;
      arq_count <= 8'd0;
    end else begin
      if (push_valid)
        arq_write <= (arq_write == LAST) ? 7'd0 : arq_write + 7'd1;
      if (arq_pop)
        arq_read <= (arq_read == LAST) ? 7'd0 : arq_read + 7'd1;
      if (push_valid & ~arq_pop)
        arq_count <= arq_count + 8'd1;
      else if (arq_pop & ~push_valid)
        arq_count <= arq_count - 8'd1;
    end
  end

  always @(posedge clk) begin
    if (push_valid) begin
      arq_walk[arq_write[AW-1:0]] <= push_walk;
      arq_addr[arq_write[AW-1:0]] <= push_addr;
    end
  end

  wire [50:0] ar_out;

  iru_skid #(.WIDTH(51)) u_arport (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (arq_count != 8'd0),
    .in_ready  (ar_skid_ready),
    .in_data   ({arq_walk[arq_read[AW-1:0]], arq_addr[arq_read[AW-1:0]]}),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_out)
  );

  assign axi_arid   = ar_out[50:44];
  assign axi_araddr = {ar_out[43:0], 4'd0};

  // event source: composer records first, then parity reports
  wire evt_open = ~evt_valid | evt_ready;

  assign cmp_evt_ready = evt_open;
  assign eev_taken     = evt_open & ~cmp_evt_valid;

  always @(posedge clk) begin
    if (rst)
      evt_valid <= 1'b0;
    else if (evt_open)
      evt_valid <= cmp_evt_valid | eev_valid;
  end

  always @(posedge clk) begin
    if (evt_open)
      evt_data <= cmp_evt_valid ? cmp_evt_data : eev_data;
  end

endmodule
