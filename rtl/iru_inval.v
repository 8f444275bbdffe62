module iru_inval (
  input              clk,
  input              rst,
  input              scan_en,

  // command stream
  input              cmd_valid,
  output             cmd_ready,
  input      [127:0] cmd_data,

  // configuration
  output             cfg_wr_valid,
  output     [127:0] cfg_wr_cmd,
  input      [15:0]  cfg_slot_valid,
  input      [255:0] cfg_slot_did,
  input              inject_arm,
  output             inject_take,

  // event source
  output reg         event_valid,
  input              event_ready,
  output reg [63:0]  event_data,

  // second-stage port of the walker
  output             s2_hold,
  output             s2_drop_valid,
  input              s2_drop_ready,
  output             s2_drop_all,
  output     [15:0]  s2_drop_slots,
  output     [15:0]  s2_drop_did,
  output     [19:0]  s2_drop_page,
  input              s2_drop_done,

  // broadcast to the tracker
  output             bcast_valid,
  output     [1:0]   bcast_class,
  output     [35:0]  bcast_key,
  output     [1:0]   bcast_did_valid,
  output             bcast_next,

  // kills and tag sweeps through the lookup
  output             kill_valid,
  input              kill_ready,
  output     [7:0]   kill_set,
  output     [7:0]   kill_ways,
  output             sweep_valid,
  output             sweep_first,
  input              sweep_ready,
  output     [7:0]   sweep_set,
  output             sweep_all,
  output     [1:0]   sweep_did_valid,
  output     [31:0]  sweep_did,
  input              kills_pending,

  // link jobs of installs
  output             link_room,
  input              link_valid,
  input              write_drop,
  input      [2:0]   link_way,
  input      [7:0]   link_set,
  input      [35:0]  link_gkey,
  input      [15:0]  link_hkey,

  // waits
  output             wait_start,
  input              wait_clear,
  input              clear_busy
);

  localparam [3:0] OP_PAGE   = 4'd1;
  localparam [3:0] OP_HOST   = 4'd2;
  localparam [3:0] OP_STAGE  = 4'd3;
  localparam [3:0] OP_WAIT   = 4'd4;
  localparam [3:0] OP_SLOT   = 4'd8;
  localparam [3:0] OP_TABLE  = 4'd9;
  localparam [3:0] OP_INJECT = 4'd10;

  localparam [3:0] ST_CLEAR      = 4'd0;
  localparam [3:0] ST_IDLE       = 4'd1;
  localparam [3:0] ST_DECODE     = 4'd2;
  localparam [3:0] ST_DROP       = 4'd3;
  localparam [3:0] ST_DROP_WAIT  = 4'd4;
  localparam [3:0] ST_BCAST      = 4'd5;
  localparam [3:0] ST_CHAIN      = 4'd6;
  localparam [3:0] ST_TAGS       = 4'd7;
  localparam [3:0] ST_DRAIN      = 4'd8;
  localparam [3:0] ST_WAIT_KILLS = 4'd9;
  localparam [3:0] ST_WAIT_CLEAR = 4'd10;
  localparam [3:0] ST_EVENT      = 4'd11;
  localparam [3:0] ST_AHEAD      = 4'd12;

  localparam [1:0] EN_FLUSH = 2'd0;
  localparam [1:0] EN_IDLE  = 2'd1;
  localparam [1:0] EN_JOB   = 2'd2;
  localparam [1:0] EN_WALK  = 2'd3;

  localparam [1:0] CLASS_PAGE   = 2'd0;
  localparam [1:0] CLASS_HOST   = 2'd1;
  localparam [1:0] CLASS_DOMAIN = 2'd2;
  localparam [1:0] CLASS_ALL    = 2'd3;

  // parity is odd, so an empty word has its parity bit set
  localparam [63:0] EMPTY_WORD = {1'b1, 63'd0};

  // bucket and signature of a key, {bucket, signature}: the signature sums
  // group g times x^g in GF(2^7) modulo x^7 + x + 1
  function [13:0] key_hash;
    input [41:0] key;
    reg   [6:0]  group;
    reg   [6:0]  bucket;
    reg   [6:0]  signature;
    integer      g;
    integer      n;
    begin
      bucket    = 7'd0;
      signature = 7'd0;
      for (g = 0; g < 6; g = g + 1) begin
        group  = key[7*g+:7];
        bucket = bucket ^ group;
        for (n = 0; n < g; n = n + 1)
          group = {group[5:0], 1'b0} ^ {5'd0, group[6], group[6]};
        signature = signature ^ group;
      end
      key_hash = {bucket, signature};
    end
  endfunction

  integer i;

  reg  [3:0]   state;
  reg  [1:0]   engine;

  // command fields
  reg  [3:0]   opcode;
  reg  [87:0]  fields;
  reg  [15:0]  old_did;
  reg          old_valid;
  reg  [15:0]  drop_slots;

  wire [15:0]  cmd_did    = fields[31:16];
  wire [19:0]  cmd_page   = fields[51:32];
  wire [15:0]  cmd_host   = fields[47:32];
  wire [3:0]   cmd_slot   = fields[11:8];
  wire         new_valid  = fields[12];
  wire [35:0]  page_key   = {cmd_did, cmd_page};

  wire [13:0]  page_code  = key_hash({6'd0, page_key});
  wire [13:0]  host_code  = key_hash({26'd0, cmd_host});

  assign cmd_ready = (state == ST_IDLE);

  wire accept = cmd_valid & cmd_ready;

  always @(posedge clk) begin
    if (accept) begin
      opcode <= cmd_data[3:0];
      fields <= {cmd_data[99:64], cmd_data[51:0]};
    end
  end

  // decode: old domain of a slot, second-stage slots to drop, chain of a walk
  reg          walk_host;
  reg  [6:0]   walk_bucket;
  reg  [6:0]   walk_signature;

  always @(posedge clk) begin
    if (state == ST_DECODE) begin
      old_did        <= cfg_slot_did[16*cmd_slot+:16];
      old_valid      <= cfg_slot_valid[cmd_slot];
      walk_host      <= (opcode == OP_HOST);
      walk_bucket    <= (opcode == OP_HOST) ? host_code[13:7] : page_code[13:7];
      walk_signature <= (opcode == OP_HOST) ? host_code[6:0] : page_code[6:0];
      for (i = 0; i < 16; i = i + 1)
        drop_slots[i] <= (cfg_slot_did[16*i+:16] == cfg_slot_did[16*cmd_slot+:16])
                       | (cfg_slot_did[16*i+:16] == cmd_did)
                       | (cmd_slot == i[3:0]);
    end
  end

  wire op_known = (opcode == OP_PAGE) | (opcode == OP_HOST) | (opcode == OP_STAGE) | (opcode == OP_WAIT)
                | (opcode == OP_SLOT) | (opcode == OP_TABLE) | (opcode == OP_INJECT);
  wire op_drop  = (opcode == OP_STAGE) | (opcode == OP_SLOT);
  wire op_chain = (opcode == OP_PAGE) | (opcode == OP_HOST) | (opcode == OP_STAGE);
  wire op_tags  = (opcode == OP_SLOT) | (opcode == OP_TABLE);
  wire op_cfg   = (opcode == OP_SLOT) | (opcode == OP_TABLE) | (opcode == OP_INJECT);

  // kill queue to the lookup
  reg  [15:0]  kill_queue [0:3];
  reg  [1:0]   kill_write;
  reg  [1:0]   kill_read;
  reg  [2:0]   kill_count;
  reg          kill_push;
  reg  [15:0]  kill_word;

  wire kill_pop = kill_valid & kill_ready;

  assign kill_valid = (kill_count != 3'd0);
  assign kill_set   = kill_queue[kill_read][15:8];
  assign kill_ways  = kill_queue[kill_read][7:0];

  always @(posedge clk) begin
    if (rst) begin
      kill_write <= 2'd0;
      kill_read  <= 2'd0;
      kill_count <= 3'd0;
    end else begin
      if (kill_push)
        kill_write <= kill_write + 2'd1;
      if (kill_pop)
        kill_read <= kill_read + 2'd1;
      kill_count <= kill_count + {2'd0, kill_push} - {2'd0, kill_pop};
    end
  end

  always @(posedge clk) begin
    if (kill_push)
      kill_queue[kill_write] <= kill_word;
  end

  // link jobs, one per install written
  reg  [38:0]  job_queue [0:3];
  reg  [1:0]   job_write;
  reg  [1:0]   job_read;
  reg  [2:0]   job_count;
  reg          job_pop;
  reg          failure;

  wire         job_push  = link_valid & ~write_drop;
  wire [13:0]  push_page = key_hash({6'd0, link_gkey});
  wire [13:0]  push_host = key_hash({26'd0, link_hkey});

  // An install is taken only while its job has room. At most one install is
  // between acceptance and its array write, and none is accepted meanwhile.
  assign link_room = (job_count != 3'd4);

  // a failure discards the queued jobs, and the job of the same cycle
  always @(posedge clk) begin
    if (rst | failure) begin
      job_write <= 2'd0;
      job_read  <= 2'd0;
      job_count <= 3'd0;
    end else begin
      if (job_push)
        job_write <= job_write + 2'd1;
      if (job_pop)
        job_read <= job_read + 2'd1;
      job_count <= job_count + {2'd0, job_push} - {2'd0, job_pop};
    end
  end

  always @(posedge clk) begin
    if (job_push)
      job_queue[job_write] <= {link_way, link_set, push_page, push_host};
  end

  wire [2:0]   job_count_next = job_count + {2'd0, job_push} - {2'd0, job_pop};

  // chain heads, {slot, valid}, in gated banks
  wire [11:0]  page_head [0:127];
  wire [11:0]  host_head [0:127];
  reg          page_head_write;
  reg  [6:0]   page_head_bucket;
  reg  [11:0]  page_head_data;
  reg          host_head_write;
  reg  [6:0]   host_head_bucket;
  reg  [11:0]  host_head_data;
  reg          flush_begin;

  wire         head_clear = rst | flush_begin;

  genvar b;
  generate
    for (b = 0; b < 128; b = b + 1) begin : g_bucket
      wire        page_clk;
      wire        host_clk;
      reg  [11:0] page_link;
      reg  [11:0] host_link;
      localparam [6:0] INDEX = b;

      iru_clock_gate u_page_gate (
        .clk     (clk),
        .en      (head_clear | (page_head_write & (page_head_bucket == INDEX))),
        .test_en (scan_en),
        .gclk    (page_clk)
      );

      iru_clock_gate u_host_gate (
        .clk     (clk),
        .en      (head_clear | (host_head_write & (host_head_bucket == INDEX))),
        .test_en (scan_en),
        .gclk    (host_clk)
      );

      always @(posedge page_clk) begin
        page_link <= head_clear ? 12'd0 : page_head_data;
      end

      always @(posedge host_clk) begin
        host_link <= head_clear ? 12'd0 : host_head_data;
      end

      assign page_head[b] = page_link;
      assign host_head[b] = host_link;
    end
  endgenerate

  // reverse-map macros, each with its own address and data
  wire [63:0]  rmap_word [0:7];
  reg  [7:0]   macro_ce;
  reg  [7:0]   macro_we;
  reg  [63:0]  macro_addr;
  reg  [511:0] macro_wd;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_way
      iru_sram_rmap u_rmap (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (macro_ce[m]),
        .we_in   (macro_we[m]),
        .addr_in (macro_addr[8*m+:8]),
        .wd_in   (macro_wd[64*m+:64]),
        .rd_out  (rmap_word[m])
      );
    end
  endgenerate

  // the one word in flight for a walk step or a job's own read
  reg  [2:0]   read_way;
  reg  [7:0]   read_set;

  wire [63:0]  raw_word = rmap_word[read_way];
  wire         raw_good = ^raw_word;

  // link engine: the job being run
  reg  [10:0]  job_slot;
  reg  [6:0]   job_page_bucket;
  reg  [6:0]   job_page_signature;
  reg  [6:0]   job_host_bucket;
  reg  [6:0]   job_host_signature;
  reg  [2:0]   job_phase;
  reg  [11:0]  page_first;
  reg  [11:0]  host_first;
  reg          own_good;
  reg          own_linked;
  reg  [11:0]  own_page_prev;
  reg  [11:0]  own_page_next;
  reg  [11:0]  own_host_prev;
  reg  [11:0]  own_host_next;

  wire         job_run = (engine == EN_JOB);

  // heads of the new buckets in phase 0, of the slot's old buckets after
  wire         new_heads = job_run & (job_phase == 3'd0);
  wire [11:0]  page_head_read = page_head[new_heads ? job_page_bucket : job_run ? own_page_prev[7:1] : walk_bucket];
  wire [11:0]  host_head_read = host_head[new_heads ? job_host_bucket : job_run ? own_host_prev[7:1] : walk_bucket];

  // A slot reinstalled first in its own bucket keeps its place. The old head
  // after the unlink is its own next slot, whose previous field the link
  // sets back to the slot, so that slot is read, checked and rewritten as it
  // was.
  wire         page_relink = own_linked & (own_page_prev == {4'd0, job_page_bucket, 1'b1});
  wire         host_relink = own_linked & (own_host_prev == {4'd0, job_host_bucket, 1'b1});
  wire         page_unlink = own_linked & ~page_relink;
  wire         host_unlink = own_linked & ~host_relink;

  // Neighbour updates, by position: 0 and 3 take the next field of the
  // previous slot, 1 and 4 the previous field of the next slot, 2 and 5 the
  // previous field of the old head.
  wire [5:0]   near_valid = {~host_relink & host_first[0], own_linked & own_host_next[0], host_unlink & ~own_host_prev[0],
                             ~page_relink & page_first[0], own_linked & own_page_next[0], page_unlink & ~own_page_prev[0]};
  wire [11:0]  page_next_prev = page_relink ? {job_slot, 1'b0} : own_page_prev;
  wire [11:0]  host_next_prev = host_relink ? {job_slot, 1'b0} : own_host_prev;

  // when the slot is first, the head of its old bucket must name it
  wire         own_head_bad = own_linked & ((own_page_prev[0] & (page_head_read != {job_slot, 1'b1}))
                                          | (own_host_prev[0] & (host_head_read != {job_slot, 1'b1})));
  wire [65:0]  near_slot  = {host_first[11:1], own_host_next[11:1], own_host_prev[11:1],
                             page_first[11:1], own_page_next[11:1], own_page_prev[11:1]};

  // the slot's new word, first in both buckets
  wire [11:0]  new_page_next = page_relink ? own_page_next : page_first;
  wire [11:0]  new_host_next = host_relink ? own_host_next : host_first;
  wire [62:0]  new_bits      = {job_host_signature, new_host_next, 4'd0, job_host_bucket, 1'b1,
                                job_page_signature, new_page_next, 4'd0, job_page_bucket, 1'b1, 1'b1};
  wire         own_write     = job_run & (job_phase == 3'd2) & own_good;
  wire         own_inject    = own_write & inject_arm;
  wire [63:0]  own_new_word  = {~^new_bits ^ own_inject, new_bits};

  // the armed injection takes the first write of a job, its own word
  assign inject_take = own_inject;

  // neighbour state: to read, read in flight, word held beside its macro
  reg  [65:0]  near_at;
  reg  [5:0]   near_read;
  reg  [5:0]   near_flight;
  reg  [5:0]   near_hold;
  reg  [35:0]  near_same;

  // at phase 2 the reads leave straight from the word's fields
  wire         first_reads = job_run & (job_phase == 3'd2);
  wire [5:0]   read_want   = first_reads ? (near_valid & {6{own_good}}) : near_read;
  wire [65:0]  read_slot   = first_reads ? near_slot : near_at;

  // An update of one slot is merged into the position that names it first.
  // A neighbour equal to the job's slot means that the chains are corrupt.
  reg  [5:0]   near_owner;
  reg  [35:0]  same_now;
  reg          near_self;

  always @* begin : merge_owner
    integer p;
    integer q;
    near_self = 1'b0;
    for (p = 0; p < 6; p = p + 1) begin
      near_owner[p] = near_valid[p];
      if (near_valid[p] & (near_slot[11*p+:11] == job_slot))
        near_self = 1'b1;
      for (q = 0; q < 6; q = q + 1) begin
        same_now[6*p+q] = near_valid[q] & (near_slot[11*p+:11] == near_slot[11*q+:11]);
        if ((q < p) & same_now[6*p+q])
          near_owner[p] = 1'b0;
      end
    end
  end

  // one access per macro a cycle: the own write, then a held word's write,
  // then the lowest read
  reg  [7:0]   own_here;
  reg  [7:0]   hold_here;
  reg  [5:0]   grant_read;
  reg  [47:0]  hold_in_way;
  reg  [7:0]   way_taken;

  always @* begin : access
    integer v;
    integer p;
    grant_read = 6'd0;
    for (v = 0; v < 8; v = v + 1) begin
      own_here[v]  = own_write & (job_slot[10:8] == v[2:0]);
      hold_here[v] = 1'b0;
      for (p = 0; p < 6; p = p + 1) begin
        hold_in_way[6*v+p] = near_hold[p] & (near_at[11*p+8+:3] == v[2:0]);
        hold_here[v]       = hold_here[v] | hold_in_way[6*v+p];
      end
      way_taken[v] = own_here[v] | hold_here[v];
      for (p = 0; p < 6; p = p + 1) begin
        if (read_want[p] & (read_slot[11*p+8+:3] == v[2:0]) & ~way_taken[v]) begin
          grant_read[p] = 1'b1;
          way_taken[v]  = 1'b1;
        end
      end
    end
  end

  // merged neighbour words, checked against the fields that they replace
  wire [511:0] way_words;
  reg  [511:0] merged;
  reg  [63:0]  hold_set;
  reg  [7:0]   way_bad;

  always @* begin : merge
    integer     v;
    integer     p;
    reg  [5:0]  replace;
    reg  [63:0] old;
    reg  [62:0] bits;
    for (v = 0; v < 8; v = v + 1) begin
      replace         = 6'd0;
      hold_set[8*v+:8] = 8'd0;
      for (p = 0; p < 6; p = p + 1) begin
        if (hold_in_way[6*v+p]) begin
          replace          = replace | near_same[6*p+:6];
          hold_set[8*v+:8] = hold_set[8*v+:8] | near_at[11*p+:8];
        end
      end
      old  = way_words[64*v+:64];
      bits = old[62:0];
      if (replace[0])
        bits[24:13] = own_page_next;
      if (replace[1])
        bits[12:1] = page_next_prev;
      else if (replace[2])
        bits[12:1] = {job_slot, 1'b0};
      if (replace[3])
        bits[55:44] = own_host_next;
      if (replace[4])
        bits[43:32] = host_next_prev;
      else if (replace[5])
        bits[43:32] = {job_slot, 1'b0};
      merged[64*v+:64] = {~^bits, bits};
      way_bad[v] = hold_here[v]
                 & (~^old | ~old[0]
                   | (replace[0] & (old[24:13] != {job_slot, 1'b1}))
                   | (replace[1] & (old[12:1] != {job_slot, 1'b0}))
                   | (replace[2] & (old[12:1] != {4'd0, job_page_bucket, 1'b1}))
                   | (replace[3] & (old[55:44] != {job_slot, 1'b1}))
                   | (replace[4] & (old[43:32] != {job_slot, 1'b0}))
                   | (replace[5] & (old[43:32] != {4'd0, job_host_bucket, 1'b1}))
                   | (replace[1] & replace[2]) | (replace[4] & replace[5]));
    end
  end

  // words of neighbours, captured beside their macros a cycle after the read
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_hold
      wire        hold_clk;
      reg         arriving;
      reg  [63:0] word;

      always @* begin : arrival
        integer p;
        arriving = 1'b0;
        for (p = 0; p < 6; p = p + 1)
          arriving = arriving | (near_flight[p] & (near_at[11*p+8+:3] == m));
      end

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (arriving),
        .test_en (scan_en),
        .gclk    (hold_clk)
      );

      always @(posedge hold_clk) begin
        word <= rmap_word[m];
      end

      assign way_words[64*m+:64] = word;
    end
  endgenerate

  // job failures, the lowest bad way named
  reg          job_bad;
  reg  [10:0]  job_bad_slot;

  always @* begin : bad_way
    integer v;
    job_bad      = job_run & (job_phase == 3'd2) & (~own_good | near_self | own_head_bad);
    job_bad_slot = job_slot;
    for (v = 7; v >= 0; v = v - 1) begin
      if (job_run & way_bad[v]) begin
        job_bad      = 1'b1;
        job_bad_slot = {v[2:0], hold_set[8*v+:8]};
      end
    end
  end

  wire job_finish = job_run & (job_phase >= 3'd3) & (near_read == 6'd0) & (near_flight == 6'd0) & ~job_bad;

  // heads: the unlink in phase 2, the link in phase 3
  always @* begin
    page_head_write  = job_run & (job_phase == 3'd2) & own_good & page_unlink & own_page_prev[0];
    page_head_bucket = own_page_prev[7:1];
    page_head_data   = own_page_next;
    host_head_write  = job_run & (job_phase == 3'd2) & own_good & host_unlink & own_host_prev[0];
    host_head_bucket = own_host_prev[7:1];
    host_head_data   = own_host_next;
    if (job_run & (job_phase == 3'd3)) begin
      page_head_write  = 1'b1;
      page_head_bucket = job_page_bucket;
      page_head_data   = {job_slot, 1'b1};
      host_head_write  = 1'b1;
      host_head_bucket = job_host_bucket;
      host_head_data   = {job_slot, 1'b1};
    end
  end

  // chain walk: the next read leaves from the raw next field, and its word
  // is discarded a cycle later when this word's parity fails
  reg          walk_wanted;
  reg  [2:0]   jobs_ahead;
  reg          walk_arrive;
  reg  [11:0]  walk_link;
  reg  [11:0]  walk_from;
  reg  [10:0]  walk_steps;

  wire         walk_run  = (engine == EN_WALK);
  wire [11:0]  raw_next  = walk_host ? raw_word[55:44] : raw_word[24:13];
  wire [11:0]  raw_prev  = walk_host ? raw_word[43:32] : raw_word[12:1];
  wire [6:0]   raw_signature  = walk_host ? raw_word[62:56] : raw_word[31:25];
  wire [11:0]  walk_next = walk_arrive ? raw_next : walk_link;
  wire [2:0]   kills_owed = kill_count + {2'd0, kill_push} + {2'd0, walk_arrive};
  wire         walk_issue = walk_run & walk_next[0] & (kills_owed <= 3'd3);
  wire         walk_bad   = walk_run & walk_arrive
                          & (~raw_good | (raw_prev != walk_from) | (raw_next[0] & (walk_steps == 11'd2047)));
  wire         walk_done  = walk_run & ~walk_arrive & ~walk_link[0];

  always @* begin
    failure = job_bad | walk_bad;
  end

  // flush, and the clear after reset
  reg  [7:0]   flush_row;
  reg          flush_rows_done;
  reg          flush_tags;
  reg  [7:0]   flush_tag_row;
  reg          report_valid;
  reg  [10:0]  report_slot;

  reg          record_valid;
  reg  [63:0]  record_data;

  wire event_open = ~event_valid | event_ready;
  wire report_pop = event_open & report_valid;
  wire record_pop = event_open & ~report_valid & record_valid;

  wire         flushing = (engine == EN_FLUSH);
  wire         flush_write = flushing & ~flush_rows_done;
  wire         flush_end = flushing & flush_rows_done & ~flush_tags & ~report_valid;

  // engine sequence
  wire walk_start = (engine == EN_IDLE) & walk_wanted & (jobs_ahead == 3'd0);
  wire walk_due   = walk_wanted & (jobs_ahead == 3'd0);

  always @* begin
    job_pop = ((engine == EN_IDLE) | job_finish) & (job_count != 3'd0) & ~walk_due;
  end

  always @(posedge clk) begin
    if (rst) begin
      engine          <= EN_FLUSH;
      flush_begin     <= 1'b0;
      flush_row       <= 8'd0;
      flush_rows_done <= 1'b0;
      flush_tags      <= 1'b0;
      report_valid    <= 1'b0;
      job_phase       <= 3'd0;
    end else if (failure) begin
      engine          <= EN_FLUSH;
      flush_begin     <= 1'b1;
      flush_row       <= 8'd0;
      flush_rows_done <= 1'b0;
      flush_tags      <= 1'b1;
      report_valid    <= 1'b1;
    end else begin
      flush_begin <= 1'b0;
      if (flush_write) begin
        flush_row <= flush_row + 8'd1;
        if (flush_row == 8'd255)
          flush_rows_done <= 1'b1;
      end
      if (flush_tags & sweep_ready & (flush_tag_row == 8'd255))
        flush_tags <= 1'b0;
      if (report_pop)
        report_valid <= 1'b0;
      if (job_phase != 3'd4)
        job_phase <= job_phase + 3'd1;
      if (flush_end)
        engine <= EN_IDLE;
      else if (walk_start)
        engine <= EN_WALK;
      else if (job_pop) begin
        engine    <= EN_JOB;
        job_phase <= 3'd0;
      end else if (job_finish | walk_done)
        engine <= EN_IDLE;
    end
  end

  always @(posedge clk) begin
    if (failure)
      report_slot <= walk_bad ? {read_way, read_set} : job_bad_slot;
    if (failure)
      flush_tag_row <= 8'd0;
    else if (flush_tags & sweep_ready)
      flush_tag_row <= flush_tag_row + 8'd1;
  end

  // job registers
  always @(posedge clk) begin
    if (job_pop)
      {job_slot, job_page_bucket, job_page_signature, job_host_bucket, job_host_signature} <= job_queue[job_read];
    if (job_run & (job_phase == 3'd0)) begin
      page_first <= page_head_read;
      host_first <= host_head_read;
    end
    // the slot's word as read, its links by field group {slot, bit}
    if (job_run & (job_phase == 3'd1)) begin
      own_good      <= raw_good;
      own_linked    <= raw_word[0];
      own_page_prev <= raw_word[12:1];
      own_page_next <= raw_word[24:13];
      own_host_prev <= raw_word[43:32];
      own_host_next <= raw_word[55:44];
    end
  end

  always @(posedge clk) begin
    if (rst | failure | ~job_run) begin
      near_read   <= 6'd0;
      near_flight <= 6'd0;
      near_hold   <= 6'd0;
    end else begin
      near_read   <= (first_reads ? (near_owner & {6{own_good}}) : near_read) & ~grant_read;
      near_flight <= grant_read;
      near_hold   <= near_flight;
    end
    if (first_reads) begin
      near_at   <= near_slot;
      near_same <= same_now;
    end
  end

  // walk registers
  always @(posedge clk) begin
    if (rst | failure) begin
      walk_wanted <= 1'b0;
      jobs_ahead  <= 3'd0;
    end else if (bcast_valid & op_chain) begin
      walk_wanted <= 1'b1;
      jobs_ahead  <= job_count_next;
    end else begin
      if (walk_start)
        walk_wanted <= 1'b0;
      if (job_pop & (jobs_ahead != 3'd0))
        jobs_ahead <= jobs_ahead - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | failure | ~walk_run)
      walk_arrive <= 1'b0;
    else
      walk_arrive <= walk_issue;
    if (walk_start)
      walk_link <= walk_host ? host_head_read : page_head_read;
    else if (walk_run)
      walk_link <= {walk_next[11:1], walk_next[0] & ~walk_issue};
    // each word must name the slot that the walk came from, or the bucket
    if (walk_start) begin
      walk_steps <= 11'd0;
      walk_from  <= {4'd0, walk_bucket, 1'b1};
    end else if (walk_arrive) begin
      walk_steps <= walk_steps + 11'd1;
      walk_from  <= {read_way, read_set, 1'b0};
    end
    if (job_pop)
      {read_way, read_set} <= job_queue[job_read][38:28];
    else if (walk_issue)
      {read_way, read_set} <= walk_next[11:1];
  end

  // kills of matching signatures
  always @(posedge clk) begin
    if (rst)
      kill_push <= 1'b0;
    else
      kill_push <= walk_run & walk_arrive & raw_good & (raw_signature == walk_signature);
    kill_word <= {read_set, 8'd1 << read_way};
  end

  // macro ports
  always @* begin : ports
    integer v;
    integer p;
    for (v = 0; v < 8; v = v + 1) begin
      macro_ce[v]          = 1'b0;
      macro_we[v]          = 1'b0;
      macro_addr[8*v+:8]   = 8'd0;
      macro_wd[64*v+:64]   = merged[64*v+:64];
      if (flush_write) begin
        macro_ce[v]        = 1'b1;
        macro_we[v]        = 1'b1;
        macro_addr[8*v+:8] = flush_row;
        macro_wd[64*v+:64] = EMPTY_WORD;
      end else if (job_run) begin
        if ((job_phase == 3'd0) & (job_slot[10:8] == v[2:0])) begin
          macro_ce[v]        = 1'b1;
          macro_addr[8*v+:8] = job_slot[7:0];
        end
        if (own_here[v]) begin
          macro_ce[v]        = 1'b1;
          macro_we[v]        = 1'b1;
          macro_addr[8*v+:8] = job_slot[7:0];
          macro_wd[64*v+:64] = own_new_word;
        end
        if (hold_here[v]) begin
          macro_ce[v]        = 1'b1;
          macro_we[v]        = 1'b1;
          macro_addr[8*v+:8] = hold_set[8*v+:8];
        end
        for (p = 0; p < 6; p = p + 1) begin
          if (grant_read[p] & (read_slot[11*p+8+:3] == v[2:0])) begin
            macro_ce[v]        = 1'b1;
            macro_addr[8*v+:8] = read_slot[11*p+:8];
          end
        end
      end else if (walk_run) begin
        macro_ce[v]        = walk_issue & (walk_next[11:9] == v[2:0]);
        macro_addr[8*v+:8] = walk_next[8:1];
      end
    end
  end

  // parity reports, ahead of command records
  always @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else if (event_open)
      event_valid <= report_valid | record_valid;
  end

  always @(posedge clk) begin
    if (report_pop)
      event_data <= {4'd2, 4'd5, 5'd0, report_slot[10:8], 8'd0, report_slot[7:0], 32'd0};
    else if (record_pop)
      event_data <= record_data;
  end

  // domain and table sweeps of the shadow tags, and the flush's sweep of all
  reg  [7:0]   tag_row;

  wire         command_sweep = (state == ST_TAGS) & ~flush_tags;

  assign sweep_valid     = flush_tags | (state == ST_TAGS);
  assign sweep_first     = flush_tags;
  assign sweep_set       = flush_tags ? flush_tag_row : tag_row;
  assign sweep_all       = flush_tags | (opcode == OP_TABLE);
  assign sweep_did_valid = {new_valid, old_valid};
  assign sweep_did       = {cmd_did, old_did};

  always @(posedge clk) begin
    if (state == ST_BCAST)
      tag_row <= 8'd0;
    else if (command_sweep & sweep_ready)
      tag_row <= tag_row + 8'd1;
  end

  // second-stage drop, broadcast and configuration write
  assign s2_hold       = op_drop & ((state == ST_DROP) | (state == ST_DROP_WAIT) | (state == ST_BCAST));
  assign s2_drop_valid = (state == ST_DROP);
  assign s2_drop_all   = (opcode == OP_SLOT);
  assign s2_drop_slots = drop_slots;
  assign s2_drop_did   = cmd_did;
  assign s2_drop_page  = cmd_page;

  assign bcast_valid     = (state == ST_BCAST) & (op_chain | op_tags);
  assign bcast_class     = (opcode == OP_HOST) ? CLASS_HOST
                         : (opcode == OP_SLOT) ? CLASS_DOMAIN
                         : (opcode == OP_TABLE) ? CLASS_ALL
                         : CLASS_PAGE;
  assign bcast_key       = (opcode == OP_HOST) ? {20'd0, cmd_host}
                         : (opcode == OP_SLOT) ? {4'd0, cmd_did, old_did}
                         : page_key;
  assign bcast_did_valid = {new_valid, old_valid};

  // The broadcast of the next cycle, whose key has been in place for a
  // cycle already. A command without a drop waits a cycle in ST_AHEAD for it.
  assign bcast_next = (op_chain | op_tags)
                    & ((state == ST_AHEAD) | ((state == ST_DROP_WAIT) & s2_drop_done));

  assign cfg_wr_valid = (state == ST_BCAST) & op_cfg;
  assign cfg_wr_cmd   = {28'd0, fields[87:52], 12'd0, fields[51:0]};

  // waits and command records
  assign wait_start = (state == ST_WAIT_KILLS) & ~kill_valid & ~kills_pending;

  always @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else if ((state == ST_DECODE) & ~op_known)
      record_valid <= 1'b1;
    else if ((state == ST_WAIT_CLEAR) & wait_clear)
      record_valid <= 1'b1;
    else if (record_pop)
      record_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (state == ST_DECODE)
      record_data <= {4'd4, 56'd0, opcode};
    else if (state == ST_WAIT_CLEAR)
      record_data <= {4'd3, 28'd0, cmd_did, 16'd0};
  end

  // command sequence

  // A walk ends by reaching its last slot, or with the flush that it met,
  // which kills every shadow entry.
  wire walk_over = ~walk_wanted & (~walk_run | walk_done) & ~flushing;
  wire drained   = ~kill_valid & ~kill_push;

  always @(posedge clk) begin
    if (rst) begin
      state <= ST_CLEAR;
    end else begin
      case (state)
        ST_CLEAR: begin
          if (~flushing & ~clear_busy)
            state <= ST_IDLE;
        end
        ST_IDLE: begin
          if (accept)
            state <= ST_DECODE;
        end
        ST_DECODE: begin
          if (~op_known)
            state <= ST_EVENT;
          else if (opcode == OP_WAIT)
            state <= ST_WAIT_KILLS;
          else if (op_drop)
            state <= ST_DROP;
          else
            state <= ST_AHEAD;
        end
        ST_AHEAD: begin
          state <= ST_BCAST;
        end
        ST_DROP: begin
          if (s2_drop_ready)
            state <= ST_DROP_WAIT;
        end
        ST_DROP_WAIT: begin
          if (s2_drop_done)
            state <= ST_BCAST;
        end
        ST_BCAST: begin
          if (op_chain)
            state <= ST_CHAIN;
          else if (op_tags)
            state <= ST_TAGS;
          else
            state <= ST_IDLE;
        end
        ST_CHAIN: begin
          if (walk_over)
            state <= ST_DRAIN;
        end
        ST_TAGS: begin
          if (command_sweep & sweep_ready & (tag_row == 8'd255))
            state <= ST_DRAIN;
        end
        ST_DRAIN: begin
          if (drained)
            state <= ST_IDLE;
        end
        ST_WAIT_KILLS: begin
          if (wait_start)
            state <= ST_WAIT_CLEAR;
        end
        ST_WAIT_CLEAR: begin
          if (wait_clear)
            state <= ST_EVENT;
        end
        default: begin
          if (record_pop)
            state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
