module iru_lookup (
  input              clk,
  input              rst,
  input              scan_en,

  // intake head
  input              head_valid,
  output             head_ready,
  input              head_malformed,
  input      [31:0]  head_key,
  input      [7:0]   head_set,
  input      [15:0]  head_rid,

  // interrupt port
  output             irq_valid,
  input              irq_ready,
  output     [47:0]  irq_addr,
  output     [7:0]   irq_gvec,
  output     [7:0]   irq_nvec,
  output     [31:0]  irq_dest,
  output     [7:0]   irq_flags,
  output     [15:0]  irq_did,

  // event source
  output             event_valid,
  input              event_ready,
  output     [63:0]  event_data,

  // error injection, bit 0 tags and bit 1 entries
  input      [1:0]   inject_arm,
  output     [1:0]   inject_take,

  // installs from the composer
  input              inst_valid,
  output             inst_ready,
  input      [6:0]   inst_walk,
  input      [31:0]  inst_key,
  input      [126:0] inst_entry,
  input      [15:0]  inst_rid,
  input      [35:0]  inst_gkey,
  input      [15:0]  inst_hkey,
  output reg         inst_done_valid,
  output reg [6:0]   inst_done_walk,
  output reg         inst_done_dropped,

  // tracker
  output             miss_valid,
  output     [31:0]  miss_key,
  output     [15:0]  miss_rid,
  output             miss_reserved,
  output             reserve_release,
  output             wake_full,
  input              wake_room,
  input              park_valid,
  input              park_now,
  input      [3:0]   park_fault,
  input              park_full,
  input      [6:0]   park_walk,
  input              free_valid,
  input      [6:0]   free_walk,
  input              end_valid,
  input      [6:0]   end_walk,
  input      [3:0]   end_reason,
  output             write_valid,
  output     [6:0]   write_walk,
  input              write_drop,

  // invalidation engine
  input              kill_valid,
  output             kill_ready,
  input      [7:0]   kill_set,
  input      [7:0]   kill_ways,
  input              sweep_valid,
  input              sweep_first,
  output             sweep_ready,
  input      [7:0]   sweep_set,
  input              sweep_all,
  input      [1:0]   sweep_did_valid,
  input      [31:0]  sweep_did,
  output             kills_pending,
  input              link_room,
  output             link_valid,
  output     [2:0]   link_way,
  output     [7:0]   link_set,
  output     [35:0]  link_gkey,
  output     [15:0]  link_hkey,
  input              wait_start,
  output             wait_clear,
  output             clear_busy
);

  localparam [2:0] OP_NONE      = 3'd0;
  localparam [2:0] OP_LOOKUP    = 3'd1;
  localparam [2:0] OP_MALFORMED = 3'd2;
  localparam [2:0] OP_INSTALL   = 3'd3;
  localparam [2:0] OP_KILL      = 3'd4;
  localparam [2:0] OP_SWEEP     = 3'd5;
  localparam [2:0] OP_CLEAR     = 3'd6;
  localparam [2:0] OP_FAULT     = 3'd7;

  // parity is odd, so an empty tag has its parity bit set
  localparam [33:0] EMPTY_TAG = {1'b1, 33'd0};

  localparam [3:0] IRQ_CREDITS   = 4'd10;
  localparam [3:0] EVENT_CREDITS = 4'd10;
  localparam [4:0] REPLAY_SLOTS  = 5'd16;

  // pipeline registers, named by the cycle in which they hold their op
  reg  [2:0]   c1_op;
  reg  [7:0]   c1_set;
  reg  [31:0]  c1_key;
  reg  [15:0]  c1_rid;
  reg  [7:0]   c1_ways;
  reg  [9:0]   c1_info;

  reg  [2:0]   c2_op;
  reg  [7:0]   c2_set;
  reg  [31:0]  c2_key;
  reg  [15:0]  c2_rid;
  reg          c2_live;
  reg          c2_mark;
  reg  [9:0]   c2_info;

  reg  [2:0]   c3_op;
  reg  [7:0]   c3_set;
  reg  [31:0]  c3_key;
  reg  [15:0]  c3_rid;
  reg          c3_live;
  reg          c3_mark;
  reg  [9:0]   c3_info;

  reg  [2:0]   c4_op;
  reg  [7:0]   c4_set;
  reg  [31:0]  c4_key;
  reg  [15:0]  c4_rid;
  reg          c4_live;
  reg          c4_mark;
  reg  [9:0]   c4_info;
  reg  [435:0] c4_pairs;
  reg  [3:0]   c4_pair_parity;
  reg          c4_hit;
  reg  [2:0]   c4_hit_way;
  reg          c4_tag_error;
  reg  [2:0]   c4_tag_error_way;
  reg  [7:0]   c4_kill_ways;

  reg  [2:0]   c5_op;
  reg  [7:0]   c5_set;
  reg  [31:0]  c5_key;
  reg  [15:0]  c5_rid;
  reg          c5_live;
  reg          c5_mark;
  reg          c5_mark_install;
  reg  [9:0]   c5_info;
  reg  [90:0]  c5_fields;
  reg          c5_hit;
  reg          c5_source_ok;
  reg          c5_entry_error;
  reg  [2:0]   c5_hit_way;
  reg          c5_tag_error;
  reg  [2:0]   c5_tag_error_way;
  reg  [7:0]   c5_kill_ways;

  reg          c6_park;
  reg          c6_replay;
  reg          c6_done;
  reg  [4:0]   c6_entry;
  reg  [7:0]   c6_set;
  reg  [31:0]  c6_key;
  reg  [15:0]  c6_rid;

  // per-way registers beside the macros
  wire [7:0]    c3_hit;
  wire [7:0]    c3_tag_error;
  wire [7:0]    c3_sweep_hit;
  wire [1023:0] c3_entries;

  // clear sweep after reset
  reg        clear_active;
  reg  [7:0] clear_set;

  always @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_set    <= 8'd0;
    end else if (clear_active) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255)
        clear_active <= 1'b0;
    end
  end

  assign clear_busy = clear_active;

  // install stage
  localparam [1:0] INS_EMPTY  = 2'd0;
  localparam [1:0] INS_LOADED = 2'd1;
  localparam [1:0] INS_READY  = 2'd2;
  localparam [1:0] INS_BUSY   = 2'd3;

  reg  [1:0]   ins_state;
  reg  [6:0]   ins_walk;
  reg  [31:0]  ins_key;
  reg  [7:0]   ins_set;
  reg  [126:0] ins_entry;
  reg  [15:0]  ins_rid;
  reg  [35:0]  ins_gkey;
  reg  [15:0]  ins_hkey;
  reg  [2:0]   ins_way;

  // round-robin victim pointers
  reg  [2:0] victim [0:255];

  assign inst_ready = (ins_state == INS_EMPTY);

  wire [7:0] inst_set = inst_key[31:24] ^ inst_key[23:16] ^ inst_key[15:8] ^ inst_key[7:0];

  always @(posedge clk) begin
    if (inst_valid & inst_ready) begin
      ins_walk  <= inst_walk;
      ins_key   <= inst_key;
      ins_set   <= inst_set;
      ins_entry <= inst_entry;
      ins_rid   <= inst_rid;
      ins_gkey  <= inst_gkey;
      ins_hkey  <= inst_hkey;
    end
    if (ins_state == INS_LOADED)
      ins_way <= victim[ins_set];
  end

  // the way that the install in cycle 1 writes, if it writes this set
  function [7:0] written_in;
    input       write;
    input [7:0] write_set;
    input [2:0] way;
    input [7:0] set;
    begin
      written_in = (write & (write_set == set)) ? (8'd1 << way) : 8'd0;
    end
  endfunction

  wire install_now = (c1_op == OP_INSTALL) & ~write_drop;

  // slot owners of cycle 0, in priority order
  reg  [3:0] irq_free;
  reg  [3:0] event_free;
  reg  [4:0] replay_free;
  reg        internal_kill;
  reg  [7:0] internal_kill_set;
  reg  [7:0] internal_kill_ways;

  wire        replay_valid;
  wire [3:0]  replay_index;
  wire [3:0]  replay_fault;
  wire        replay_reserved;
  wire [31:0] replay_key;
  wire [15:0] replay_rid;
  wire [7:0]  replay_set;

  wire irq_room    = (irq_free != 4'd0);
  wire event_room  = (event_free >= 4'd2);
  wire replay_room = (replay_free != 5'd0);
  wire room        = irq_room & event_room;

  // A flush's tag sweep goes ahead of the engine's kills and of installs.
  // Sweeps hold an interrupt credit down the pipeline like any other item,
  // so they wait for room too, to keep the credit count from wrapping.
  wire slot_kill    = ~clear_active & ~internal_kill;
  wire flush_go     = sweep_valid & sweep_first & room;
  wire slot_queue   = slot_kill & ~flush_go;
  wire take_kill    = slot_queue & kill_valid;
  wire slot_install = slot_queue & ~kill_valid;
  wire install_go   = (ins_state == INS_READY) & link_room & room;
  wire take_install = slot_install & install_go;
  wire slot_sweep   = slot_install & ~install_go;
  wire sweep_go     = sweep_valid & ~sweep_first & room;
  wire take_sweep   = (slot_kill & flush_go) | (slot_sweep & sweep_go);
  wire slot_replay  = slot_sweep & ~sweep_go;
  wire take_replay  = slot_replay & replay_valid & room;
  wire slot_head    = slot_replay & ~(replay_valid & room);

  assign kill_ready  = slot_queue;
  assign sweep_ready = (sweep_first ? slot_kill : slot_sweep) & room;
  assign head_ready  = slot_head & room & replay_room;

  wire take_head = head_valid & head_ready;

  // ops that reserve an interrupt and two event credits
  wire reserve        = take_install | take_sweep | take_replay | take_head;
  wire reserve_replay = take_head & ~head_malformed;

  always @(posedge clk) begin
    if (rst)
      ins_state <= INS_EMPTY;
    else begin
      case (ins_state)
        INS_EMPTY:  if (inst_valid) ins_state <= INS_LOADED;
        INS_LOADED: ins_state <= INS_READY;
        INS_READY:  if (take_install) ins_state <= INS_BUSY;
        default:    if (c4_op == OP_INSTALL) ins_state <= INS_EMPTY;
      endcase
    end
  end

  // cycle 0 to cycle 1
  always @(posedge clk) begin
    if (rst)
      c1_op <= OP_NONE;
    else if (clear_active)
      c1_op <= OP_CLEAR;
    else if (internal_kill | take_kill)
      c1_op <= OP_KILL;
    else if (take_install)
      c1_op <= OP_INSTALL;
    else if (take_sweep)
      c1_op <= OP_SWEEP;
    else if (take_replay)
      c1_op <= (replay_fault != 4'd0) ? OP_FAULT : OP_LOOKUP;
    else if (take_head)
      c1_op <= head_malformed ? OP_MALFORMED : OP_LOOKUP;
    else
      c1_op <= OP_NONE;
  end

  always @(posedge clk) begin
    c1_info <= take_replay ? {1'b1, replay_index, replay_reserved, replay_fault} : 10'd0;
    if (clear_active) begin
      c1_set <= clear_set;
    end else if (internal_kill) begin
      c1_set  <= internal_kill_set;
      c1_ways <= internal_kill_ways & ~written_in(install_now, c1_set, ins_way, internal_kill_set);
    end else if (take_kill) begin
      c1_set  <= kill_set;
      c1_ways <= kill_ways & ~written_in(install_now, c1_set, ins_way, kill_set);
    end else if (take_install) begin
      c1_set <= ins_set;
      c1_key <= ins_key;
      c1_rid <= ins_rid;
    end else if (take_sweep) begin
      c1_set <= sweep_set;
    end else if (take_replay) begin
      c1_set <= replay_set;
      c1_key <= replay_key;
      c1_rid <= replay_rid;
    end else if (take_head) begin
      c1_set <= head_set;
      c1_key <= head_key;
      c1_rid <= head_rid;
    end
  end

  // Sweeps of all ways carry their kind down the pipeline, and the domains
  // of a domain sweep are held, so that a flush's sweep may come between
  // the sets of a domain sweep.
  reg        c1_sweep_all;
  reg        c2_sweep_all;
  reg  [1:0] sweep_match_valid;
  reg  [31:0] sweep_match_did;

  always @(posedge clk) begin
    c1_sweep_all <= sweep_all;
    c2_sweep_all <= c1_sweep_all;
    if (take_sweep & ~sweep_all) begin
      sweep_match_valid <= sweep_did_valid;
      sweep_match_did   <= sweep_did;
    end
  end

  // cycle 1: array port
  wire c1_lookup  = (c1_op == OP_LOOKUP);
  wire c1_install = (c1_op == OP_INSTALL);
  wire c1_kill    = (c1_op == OP_KILL);
  wire c1_sweep   = (c1_op == OP_SWEEP);
  wire c1_clear   = (c1_op == OP_CLEAR);

  wire [7:0] install_way_bit = 8'd1 << ins_way;
  wire       install_write   = c1_install & ~write_drop;

  wire [7:0] tag_read    = {8{c1_lookup | c1_sweep}};
  wire [7:0] tag_write   = ({8{c1_kill}} & c1_ways) | ({8{install_write}} & install_way_bit) | {8{c1_clear}};
  wire [7:0] entry_write = {8{install_write}} & install_way_bit;

  // the forced tag error goes into the lowest way written
  wire [7:0] tag_written   = tag_write & {8{~c1_clear}};
  wire [7:0] tag_inject    = {8{inject_arm[0]}} & tag_written & (~tag_written + 8'd1);
  wire       entry_inject  = inject_arm[1] & install_write;

  assign inject_take = {entry_inject, |tag_inject};

  wire [33:0]  install_tag   = {~^{1'b1, c1_key}, 1'b1, c1_key};
  wire [127:0] install_entry = {~^ins_entry ^ entry_inject, ins_entry};

  assign write_valid = c1_install;
  assign write_walk  = ins_walk;

  assign link_valid = c1_install;
  assign link_way   = ins_way;
  assign link_set   = ins_set;
  assign link_gkey  = ins_gkey;
  assign link_hkey  = ins_hkey;

  always @(posedge clk) begin
    if (rst) begin
      inst_done_valid <= 1'b0;
    end else begin
      inst_done_valid <= c1_install;
    end
    inst_done_walk    <= ins_walk;
    inst_done_dropped <= write_drop;
  end

  always @(posedge clk) begin
    if (c1_clear)
      victim[c1_set] <= 3'd0;
    else if (take_install)
      victim[ins_set] <= ins_way + 3'd1;
  end

  // install of a key marks the lookups that read the tags before it
  wire mark_c2 = c1_install & (c2_key == c1_key);
  wire mark_c3 = c1_install & (c3_key == c1_key);
  wire mark_c4 = c1_install & (c4_key == c1_key);

  // the lookup in cycle 5 is compared a cycle early, against the install taken in cycle 0
  always @(posedge clk) begin
    c5_mark_install <= take_install & (c4_key == ins_key);
  end

  // macros and cycle 2, per way
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_way
      wire [33:0]  tag_word;
      wire [127:0] entry_word;
      reg          hit;
      reg          tag_error;
      reg          sweep_hit;
      reg  [127:0] entry;

      iru_sram_tag u_tag (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (tag_read[w] | tag_write[w]),
        .we_in   (tag_write[w]),
        .addr_in (c1_set),
        .wd_in   ((install_write & install_way_bit[w] ? install_tag : EMPTY_TAG) ^ {tag_inject[w], 33'd0}),
        .rd_out  (tag_word)
      );

      iru_sram_entry u_entry (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (c1_lookup | entry_write[w]),
        .we_in   (entry_write[w]),
        .addr_in (c1_set),
        .wd_in   (install_entry),
        .rd_out  (entry_word)
      );

      // compare and parity on the raw outputs
      wire c2_reads   = (c2_op == OP_LOOKUP) | (c2_op == OP_SWEEP);
      wire word_error = ~^tag_word;
      wire did_match  = (sweep_match_valid[0] & (tag_word[31:16] == sweep_match_did[15:0]))
                      | (sweep_match_valid[1] & (tag_word[31:16] == sweep_match_did[31:16]));

      always @(posedge clk) begin
        hit       <= (c2_op == OP_LOOKUP) & tag_word[32] & (tag_word[31:0] == c2_key) & ~word_error;
        tag_error <= c2_reads & word_error;
        sweep_hit <= (c2_op == OP_SWEEP) & tag_word[32] & ~word_error & (c2_sweep_all | did_match);
        entry     <= entry_word;
      end

      assign c3_hit[w]                = hit;
      assign c3_tag_error[w]          = tag_error;
      assign c3_sweep_hit[w]          = sweep_hit;
      assign c3_entries[128*w+:128]   = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      c2_op <= OP_NONE;
      c3_op <= OP_NONE;
      c4_op <= OP_NONE;
      c5_op <= OP_NONE;
    end else begin
      c2_op <= c1_op;
      c3_op <= c2_op;
      c4_op <= c3_op;
      c5_op <= c4_op;
    end
  end

  always @(posedge clk) begin
    c2_set           <= c1_set;
    c2_key           <= c1_key;
    c2_rid           <= c1_rid;
    c2_live          <= ~(c1_install & write_drop);
    c2_mark          <= 1'b0;
    c2_info         <= c1_info;

    c3_set           <= c2_set;
    c3_key           <= c2_key;
    c3_rid           <= c2_rid;
    c3_live          <= c2_live;
    c3_mark          <= c2_mark | mark_c2;
    c3_info         <= c2_info;

    c4_set           <= c3_set;
    c4_key           <= c3_key;
    c4_rid           <= c3_rid;
    c4_live          <= c3_live;
    c4_mark          <= c3_mark | mark_c3;
    c4_info         <= c3_info;

    c5_set           <= c4_set;
    c5_key           <= c4_key;
    c5_rid           <= c4_rid;
    c5_live          <= c4_live;
    c5_mark          <= c4_mark | mark_c4;
    c5_info         <= c4_info;
  end

  // cycle 3: way select inside each pair
  reg  [2:0] hit_way;
  reg  [2:0] error_way;
  integer    v;

  always @* begin
    hit_way   = 3'd0;
    error_way = 3'd0;
    for (v = 7; v >= 0; v = v - 1) begin
      if (c3_hit[v])
        hit_way = v[2:0];
      if (c3_tag_error[v])
        error_way = v[2:0];
    end
  end

  wire       tag_error_any = |c3_tag_error;

  // At most one way hits, so the parity of the merged word is the XOR of
  // the parities of the four pair words.
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire [108:0] pair_word = ({109{c3_hit[2*p]}} & c3_entries[256*p+:109])
                             | ({109{c3_hit[2*p+1]}} & c3_entries[256*p+128+:109]);

      wire parity_low  = ^c3_entries[256*p+:128];
      wire parity_high = ^c3_entries[256*p+128+:128];

      always @(posedge clk) begin
        c4_pairs[109*p+:109] <= pair_word;
        c4_pair_parity[p]    <= (c3_hit[2*p] & parity_low) | (c3_hit[2*p+1] & parity_high);
      end
    end
  endgenerate

  always @(posedge clk) begin
    c4_hit           <= |c3_hit;
    c4_hit_way       <= hit_way;
    c4_tag_error     <= tag_error_any;
    c4_tag_error_way <= error_way;
    c4_kill_ways     <= c3_sweep_hit | c3_tag_error;
  end

  // cycle 4: final merge, entry parity and source validation
  wire         c4_lookup = (c4_op == OP_LOOKUP);
  wire         c4_install = (c4_op == OP_INSTALL);
  wire [108:0] merged    = c4_install ? ins_entry[108:0]
                                      : c4_pairs[108:0] | c4_pairs[217:109] | c4_pairs[326:218] | c4_pairs[435:327];
  wire         entry_error = c4_lookup & c4_hit & ~(^c4_pair_parity);

  wire [15:0] source_id   = merged[106:91];
  wire [1:0]  source_type = merged[108:107];
  wire        source_ok   = (source_type == 2'd0)
                          | ((source_type == 2'd1) & (c4_rid == source_id))
                          | ((source_type == 2'd2) & (c4_rid[15:8] == source_id[15:8]));

  wire [7:0] hit_way_bit = 8'd1 << c4_hit_way;

  always @(posedge clk) begin
    c5_fields        <= merged[90:0];
    c5_hit           <= c4_lookup & c4_hit & ~entry_error;
    c5_source_ok     <= source_ok;
    c5_entry_error   <= entry_error;
    c5_hit_way       <= c4_hit_way;
    c5_tag_error     <= c4_tag_error;
    c5_tag_error_way <= c4_tag_error_way;
    c5_kill_ways     <= c4_kill_ways | (entry_error ? hit_way_bit : 8'd0);
  end

  // cycle 5: compose, events, tracker
  wire c5_lookup    = (c5_op == OP_LOOKUP);
  wire c5_install   = (c5_op == OP_INSTALL) & c5_live;
  wire c5_malformed = (c5_op == OP_MALFORMED);
  wire c5_fault     = (c5_op == OP_FAULT);
  wire c5_credited  = c5_lookup | c5_malformed | c5_fault | (c5_op == OP_INSTALL) | (c5_op == OP_SWEEP);
  wire c5_marked    = c5_mark | c5_mark_install;
  wire c5_claim     = c5_info[4];

  wire c5_served  = c5_hit | c5_install;
  wire irq_new    = c5_served & c5_source_ok;
  wire c5_missed  = c5_lookup & ~c5_hit;

  assign miss_valid      = c5_missed & ~c5_marked;
  assign miss_reserved   = c5_claim;
  assign reserve_release = c5_claim & (c5_lookup | c5_fault);
  assign miss_key     = c5_key;
  assign miss_rid     = c5_rid;

  wire [119:0] irq_word = {c5_key[31:16], 7'd0, c5_fields[90], c5_fields[89:58], c5_fields[57:50], c5_fields[49:42], c5_fields[41:0], 6'd0};

  // events of one op: a tag parity report, then a fault or an entry report
  wire        event_tag   = c5_tag_error;
  wire        fault_source = c5_served & ~c5_source_ok;
  wire        event_other = c5_malformed | c5_fault | fault_source | c5_entry_error;
  wire [3:0]  fault_reason = c5_malformed ? 4'd1 : c5_fault ? c5_info[3:0] : 4'd7;
  wire [63:0] tag_report  = {4'd2, 4'd0, 5'd0, c5_tag_error_way, 8'd0, c5_set, 32'd0};
  wire [63:0] other_event = c5_entry_error ? {4'd2, 4'd1, 5'd0, c5_hit_way, 8'd0, c5_set, 32'd0}
                                           : {4'd1, fault_reason, c5_key, c5_rid, 8'd0};

  iru_lookup_queue #(
    .WIDTH       (64),
    .DEPTH       (10),
    .INDEX_WIDTH (4),
    .COUNT_WIDTH (4)
  ) u_events (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_first  (event_tag),
    .data_first  (tag_report),
    .push_second (event_other),
    .data_second (other_event),
    .out_valid   (event_valid),
    .out_ready   (event_ready),
    .out_data    (event_data)
  );

  // interrupt queue in front of the port register
  wire         queue_valid;
  wire [119:0] queue_word;
  wire         port_ready;
  wire [119:0] port_word;
  wire         queue_push = irq_new & (queue_valid | ~port_ready);

  iru_lookup_queue #(
    .WIDTH       (120),
    .DEPTH       (8),
    .INDEX_WIDTH (3),
    .COUNT_WIDTH (4)
  ) u_interrupts (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_first  (queue_push),
    .data_first  (irq_word),
    .push_second (1'b0),
    .data_second (120'd0),
    .out_valid   (queue_valid),
    .out_ready   (port_ready),
    .out_data    (queue_word)
  );

  iru_skid #(.WIDTH(120)) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (queue_valid | irq_new),
    .in_ready  (port_ready),
    .in_data   (queue_valid ? queue_word : irq_word),
    .out_valid (irq_valid),
    .out_ready (irq_ready),
    .out_data  (port_word)
  );

  assign irq_addr  = port_word[47:0];
  assign irq_gvec  = port_word[55:48];
  assign irq_nvec  = port_word[63:56];
  assign irq_dest  = port_word[95:64];
  assign irq_flags = port_word[103:96];
  assign irq_did   = port_word[119:104];

  reg irq_taken;

  always @(posedge clk) begin
    if (rst)
      irq_taken <= 1'b0;
    else
      irq_taken <= irq_valid & irq_ready;
  end

  // credits
  wire c3_credited   = (c3_op != OP_NONE) & (c3_op != OP_KILL) & (c3_op != OP_CLEAR);
  wire event_c3_back = c3_credited & ~tag_error_any;
  wire event_c5_back = c5_credited & ~event_other;
  wire event_pop     = event_valid & event_ready;
  wire irq_c5_back   = c5_credited & ~irq_new;
  wire leader        = c6_park & ~park_valid;
  wire replay_back   = c6_done | leader;

  always @(posedge clk) begin
    if (rst) begin
      irq_free    <= IRQ_CREDITS;
      event_free  <= EVENT_CREDITS;
      replay_free <= REPLAY_SLOTS;
    end else begin
      irq_free    <= irq_free - {3'd0, reserve} + {3'd0, irq_c5_back} + {3'd0, irq_taken};
      event_free  <= event_free - {2'd0, reserve, 1'b0} + {3'd0, event_c3_back} + {3'd0, event_c5_back} + {3'd0, event_pop};
      replay_free <= replay_free - {4'd0, reserve_replay} + {4'd0, replay_back};
    end
  end

  // Internal kills: parity errors and sweep matches. A way that an install
  // has written since the lookup read the tags is left out, because the
  // error or the match belonged to the entry that the install replaced.
  reg  [7:0] c3_written;
  reg  [7:0] c4_written;
  reg  [7:0] c5_written;

  wire [7:0] c5_kill_left = c5_kill_ways & ~c5_written & ~written_in(install_now, c1_set, ins_way, c5_set);

  always @(posedge clk) begin
    c3_written <= written_in(install_now, c1_set, ins_way, c2_set);
    c4_written <= c3_written | written_in(install_now, c1_set, ins_way, c3_set);
    c5_written <= c4_written | written_in(install_now, c1_set, ins_way, c4_set);
  end

  always @(posedge clk) begin
    if (rst)
      internal_kill <= 1'b0;
    else
      internal_kill <= |c5_kill_left;
    internal_kill_set  <= c5_set;
    internal_kill_ways <= c5_kill_left;
  end

  assign kills_pending = internal_kill | c1_kill
                       | c1_sweep | (c2_op == OP_SWEEP) | (c3_op == OP_SWEEP) | (c4_op == OP_SWEEP) | (c5_op == OP_SWEEP);

  // cycle 6: park in the replay buffer
  always @(posedge clk) begin
    if (rst) begin
      c6_park   <= 1'b0;
      c6_replay <= 1'b0;
      c6_done   <= 1'b0;
    end else begin
      c6_park   <= miss_valid;
      c6_replay <= c5_missed & c5_marked;
      c6_done   <= (c5_lookup & ~c5_missed) | c5_fault;
    end
    c6_entry   <= c5_info[9:5];
    c6_set     <= c5_set;
    c6_key     <= c5_key;
    c6_rid     <= c5_rid;
  end

  iru_lookup_replay u_replay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .park_valid   (c6_replay | (c6_park & park_valid)),
    .park_reuse   (c6_entry[4]),
    .park_index   (c6_entry[3:0]),
    .park_now     (c6_replay | park_now),
    .park_fault   (c6_replay ? 4'd0 : park_fault),
    .park_full    (park_full),
    .park_walk    (park_walk),
    .park_key     (c6_key),
    .park_set     (c6_set),
    .park_rid     (c6_rid),
    .free_valid   (free_valid),
    .free_walk    (free_walk),
    .end_valid    (end_valid),
    .end_walk     (end_walk),
    .end_reason   (end_reason),
    .release_valid (c6_entry[4] & (c6_done | leader)),
    .release_index (c6_entry[3:0]),
    .wake_room    (wake_room),
    .wake_full    (wake_full),
    .out_valid    (replay_valid),
    .out_take     (take_replay),
    .out_index    (replay_index),
    .out_fault    (replay_fault),
    .out_reserved (replay_reserved),
    .out_key      (replay_key),
    .out_set      (replay_set),
    .out_rid      (replay_rid)
  );

  // interrupts composed before a wait
  reg  [3:0] held;
  reg  [4:0] wait_count;
  reg  [2:0] wait_stages;

  wire c2_composes = (c2_op == OP_LOOKUP) | ((c2_op == OP_INSTALL) & c2_live);
  wire c3_composes = (c3_op == OP_LOOKUP) | ((c3_op == OP_INSTALL) & c3_live);
  wire c4_composes = (c4_op == OP_LOOKUP) | ((c4_op == OP_INSTALL) & c4_live);

  always @(posedge clk) begin
    if (rst) begin
      held        <= 4'd0;
      wait_count  <= 5'd0;
      wait_stages <= 3'd0;
    end else begin
      held <= held + {3'd0, irq_new} - {3'd0, irq_taken};
      if (wait_start) begin
        wait_count  <= {1'b0, held} + {4'd0, irq_new} - {4'd0, irq_taken};
        wait_stages <= {c4_composes, c3_composes, c2_composes};
      end else begin
        wait_count  <= wait_count + {4'd0, wait_stages[2] & irq_new} - {4'd0, irq_taken & (wait_count != 5'd0)};
        wait_stages <= {wait_stages[1:0], 1'b0};
      end
    end
  end

  assign wait_clear = ~wait_start & (wait_stages == 3'd0) & (wait_count == 5'd0);

endmodule
