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
  localparam [3:0] ST_KILLS      = 4'd8;
  localparam [3:0] ST_WAIT_KILLS = 4'd9;
  localparam [3:0] ST_WAIT_CLEAR = 4'd10;
  localparam [3:0] ST_EVENT      = 4'd11;
  localparam [3:0] ST_AHEAD      = 4'd12;

  localparam [1:0] EN_FLUSH = 2'd0;
  localparam [1:0] EN_IDLE  = 2'd1;
  localparam [1:0] EN_WALK  = 2'd2;
  localparam [1:0] EN_OP    = 2'd3;

  localparam [1:0] CLASS_PAGE   = 2'd0;
  localparam [1:0] CLASS_HOST   = 2'd1;
  localparam [1:0] CLASS_DOMAIN = 2'd2;
  localparam [1:0] CLASS_ALL    = 2'd3;

  localparam [1:0] AHEAD_NONE   = 2'd0;
  localparam [1:0] AHEAD_WANT   = 2'd1;
  localparam [1:0] AHEAD_FLIGHT = 2'd2;
  localparam [1:0] AHEAD_READY  = 2'd3;

  // read tags: 0 to 5 a neighbour position, then the early read of an own word
  localparam [2:0] TAG_AHEAD = 3'd6;
  localparam [2:0] TAG_NONE  = 3'd7;

  // parity is odd, so a free word has its parity bit set
  localparam [63:0] FREE_WORD = {1'b1, 63'd0};

  // product in GF(2^8) modulo x^8 + x^6 + x^3 + x^2 + 1
  function [7:0] gf_times;
    input [7:0] value;
    input [7:0] weight;
    reg   [7:0] sum;
    reg   [7:0] term;
    integer     n;
    begin
      sum  = 8'd0;
      term = value;
      for (n = 0; n < 8; n = n + 1) begin
        if (weight[n])
          sum = sum ^ term;
        term = {term[6:0], 1'b0} ^ (term[7] ? 8'h4d : 8'h00);
      end
      gf_times = sum;
    end
  endfunction

  // 8-bit groups weighted x^(3i): 1, x^3, x^6, x^9, x^12
  function [7:0] key_bucket;
    input [39:0] key;
    begin
      key_bucket = gf_times(key[7:0], 8'h01) ^ gf_times(key[15:8], 8'h08) ^ gf_times(key[23:16], 8'h40)
                 ^ gf_times(key[31:24], 8'h9a) ^ gf_times(key[39:32], 8'ha9);
    end
  endfunction

  // 7-bit groups weighted x^i in GF(2^7) modulo x^7 + x + 1
  function [6:0] key_signature;
    input [41:0] key;
    reg   [6:0]  group;
    reg   [6:0]  sum;
    integer      g;
    integer      n;
    begin
      sum = 7'd0;
      for (g = 0; g < 6; g = g + 1) begin
        group = key[7*g+:7];
        for (n = 0; n < g; n = n + 1)
          group = {group[5:0], 1'b0} ^ {5'd0, group[6], group[6]};
        sum = sum ^ group;
      end
      key_signature = sum;
    end
  endfunction

  // chain fields of one class in a word, {slot, bit}
  function [62:0] with_next;
    input [62:0] bits;
    input        host;
    input [11:0] next;
    begin
      with_next = bits;
      if (host)
        with_next[55:44] = next;
      else
        with_next[24:13] = next;
    end
  endfunction

  function [62:0] with_prev;
    input [62:0] bits;
    input        host;
    input [11:0] prev;
    begin
      with_prev = bits;
      if (host)
        with_prev[43:32] = prev;
      else
        with_prev[12:1] = prev;
    end
  endfunction

  integer i;

  reg  [3:0]   state;
  reg  [1:0]   engine;
  reg          failure;
  reg          failure_now;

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

  wire [7:0]   page_bucket_cmd    = key_bucket({4'd0, page_key});
  wire [7:0]   host_hash_cmd      = key_bucket({24'd0, cmd_host});
  wire [6:0]   page_signature_cmd = key_signature({6'd0, page_key});
  wire [6:0]   host_signature_cmd = key_signature({26'd0, cmd_host});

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
  reg  [7:0]   walk_bucket;
  reg  [6:0]   walk_signature;

  always @(posedge clk) begin
    if (state == ST_DECODE) begin
      old_did        <= cfg_slot_did[16*cmd_slot+:16];
      old_valid      <= cfg_slot_valid[cmd_slot];
      walk_host      <= (opcode == OP_HOST);
      walk_bucket    <= (opcode == OP_HOST) ? {1'b0, host_hash_cmd[6:0]} : page_bucket_cmd;
      walk_signature <= (opcode == OP_HOST) ? host_signature_cmd : page_signature_cmd;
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

  // link jobs, one per install written
  wire         job_push   = link_valid & ~write_drop;
  wire [10:0]  push_slot  = {link_way, link_set};
  wire [7:0]   push_page  = key_bucket({4'd0, link_gkey});
  wire [7:0]   push_host  = key_bucket({24'd0, link_hkey});
  wire [39:0]  push_entry = {push_slot, push_page, key_signature({6'd0, link_gkey}),
                             push_host[6:0], key_signature({26'd0, link_hkey})};

  reg  [39:0]  job_entry [0:15];
  reg  [15:0]  job_valid;
  reg  [3:0]   job_write;
  reg  [3:0]   job_read;
  reg  [4:0]   job_count;
  reg          job_end;

  // A job keeps its place until it ends. At most one install is between
  // acceptance and its array write, and none is accepted meanwhile.
  assign link_room = (job_count != 5'd16);

  wire [4:0]   job_count_next = job_count + {4'd0, job_push} - {4'd0, job_end};

  // a failure discards the queued jobs, and the job of the same cycle
  always @(posedge clk) begin
    if (rst | failure) begin
      job_write <= 4'd0;
      job_read  <= 4'd0;
      job_count <= 5'd0;
      job_valid <= 16'd0;
    end else begin
      if (job_push)
        job_write <= job_write + 4'd1;
      if (job_end)
        job_read <= job_read + 4'd1;
      job_count <= job_count_next;
      for (i = 0; i < 16; i = i + 1) begin
        if (job_end & (job_read == i[3:0]))
          job_valid[i] <= 1'b0;
        if (job_push & (job_write == i[3:0]))
          job_valid[i] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (job_push)
      job_entry[job_write] <= push_entry;
  end

  // kill queue to the lookup; an install of a queued slot takes its kill out
  reg  [7:0]   kill_sets [0:3];
  reg  [7:0]   kill_bits [0:3];
  reg  [1:0]   kill_write;
  reg  [1:0]   kill_read;
  reg  [2:0]   kill_count;
  reg          kill_push;
  reg  [10:0]  kill_slot;

  wire kill_pop = kill_valid & kill_ready;

  assign kill_valid = (kill_count != 3'd0);
  assign kill_set   = kill_sets[kill_read];
  assign kill_ways  = kill_bits[kill_read];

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
    for (i = 0; i < 4; i = i + 1) begin
      if (job_push & (kill_sets[i] == link_set))
        kill_bits[i] <= kill_bits[i] & ~(8'd1 << link_way);
    end
    if (kill_push) begin
      kill_sets[kill_write] <= kill_slot[7:0];
      kill_bits[kill_write] <= (job_push & (push_slot == kill_slot)) ? 8'd0 : (8'd1 << kill_slot[10:8]);
    end
  end

  // chain heads, {slot, valid}, in gated banks with one read and one write port a class
  reg          page_hw_we;
  reg  [7:0]   page_hw_bucket;
  reg  [11:0]  page_hw_data;
  reg          host_hw_we;
  reg  [6:0]   host_hw_bucket;
  reg  [11:0]  host_hw_data;
  reg  [7:0]   page_hr_bucket;
  reg  [6:0]   host_hr_bucket;
  reg  [11:0]  page_head_q;
  reg  [11:0]  host_head_q;
  reg          flush_begin;

  wire [11:0]  page_head [0:255];
  wire [11:0]  host_head [0:127];
  wire         head_clear = rst | flush_begin;

  genvar b;
  generate
    for (b = 0; b < 256; b = b + 1) begin : g_page_head
      wire        head_clk;
      reg  [11:0] link;
      localparam [7:0] INDEX = b;

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (head_clear | (page_hw_we & (page_hw_bucket == INDEX))),
        .test_en (scan_en),
        .gclk    (head_clk)
      );

      always @(posedge head_clk) begin
        link <= head_clear ? 12'd0 : page_hw_data;
      end

      assign page_head[b] = link;
    end

    for (b = 0; b < 128; b = b + 1) begin : g_host_head
      wire        head_clk;
      reg  [11:0] link;
      localparam [6:0] INDEX = b;

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (head_clear | (host_hw_we & (host_hw_bucket == INDEX))),
        .test_en (scan_en),
        .gclk    (head_clk)
      );

      always @(posedge head_clk) begin
        link <= head_clear ? 12'd0 : host_hw_data;
      end

      assign host_head[b] = link;
    end
  endgenerate

  always @(posedge clk) begin
    page_head_q <= page_head[page_hr_bucket];
    host_head_q <= host_head[host_hr_bucket];
  end

  wire [11:0]  walk_head_q  = walk_host ? host_head_q : page_head_q;
  wire         walk_hw_busy = walk_host ? host_hw_we : page_hw_we;

  // reverse-map macros
  wire [63:0]  rmap_word [0:7];
  wire [7:0]   way_write;
  wire [63:0]  way_addr;
  wire [511:0] way_wd;
  wire [7:0]   way_busy;
  wire [7:0]   way_full;
  wire [15:0]  spare_in;
  wire [7:0]   push_in;
  wire [23:0]  got_tag;
  wire [63:0]  got_addr;
  wire [511:0] got_word;
  wire [23:0]  raw_tag;
  wire [63:0]  raw_addr;

  // engine
  wire         flushing = (engine == EN_FLUSH);
  wire         walk_run = (engine == EN_WALK);

  // walk state
  reg          walk_wanted;
  reg  [4:0]   jobs_ahead;
  reg          walk_fresh;
  reg          walk_read_now;
  reg          walk_reading;
  reg          walk_arrive;
  reg  [11:0]  walk_link;
  reg  [10:0]  read_slot;
  reg  [11:0]  walk_from;
  reg  [11:0]  walk_steps;
  reg          dec_valid;
  reg          dec_kill;
  reg          dec_last;
  reg          dec_bad;
  reg  [10:0]  dec_slot;
  reg  [63:0]  dec_word;
  reg          held_valid;
  reg          held_dirty;
  reg  [10:0]  held_slot;
  reg  [62:0]  held_bits;
  reg          kills_since;
  reg          close_pending;

  // slots that walks cut out of their chains, in order, for the drain
  reg  [10:0]  page_dead [0:15];
  reg  [10:0]  host_dead [0:15];
  reg  [3:0]   page_dead_write;
  reg  [3:0]   page_dead_read;
  reg  [4:0]   page_dead_count;
  reg  [3:0]   host_dead_write;
  reg  [3:0]   host_dead_read;
  reg  [4:0]   host_dead_count;

  // the running walk's class, bucket and signature, since the next command
  // may be decoded before its last writes
  reg          run_host;
  reg  [7:0]   run_bucket;
  reg  [6:0]   run_signature;

  // the walk's next read leaves from the raw next field through the way and
  // class selects, and is discarded a cycle later when this word fails
  wire [63:0]  raw_word  = rmap_word[read_slot[10:8]];
  wire [11:0]  raw_next  = run_host ? raw_word[55:44] : raw_word[24:13];
  wire [11:0]  walk_addr = walk_arrive ? raw_next : walk_link;

  // writes of the walk's decision stage, one a cycle
  reg          walk_push;
  reg  [10:0]  walk_push_slot;
  reg  [62:0]  walk_push_bits;
  reg          walk_hw;
  reg  [11:0]  walk_hw_data;

  wire [11:0]  bucket_first = {3'd0, run_bucket, 1'b1};
  wire         dead_room    = run_host ? (host_dead_count != 5'd16) : (page_dead_count != 5'd16);
  wire         dead_empty   = run_host ? (host_dead_count == 5'd0) : (page_dead_count == 5'd0);

  // A kill cuts its slot out of the chain only while its class's queue has
  // room. Otherwise the slot stays linked and is passed over like a kept
  // slot, to be unlinked by the job that reuses it.
  wire         dec_take = dec_valid & ~dec_bad;
  wire         dec_cut  = dec_take & dec_kill & dead_room;

  always @* begin
    walk_push      = 1'b0;
    walk_push_slot = held_slot;
    walk_push_bits = held_bits;
    walk_hw        = 1'b0;
    walk_hw_data   = {dec_slot, 1'b1};
    if (dec_take) begin
      if (dec_cut) begin
        walk_push      = 1'b0;
      end else if (kills_since) begin
        walk_push      = held_valid;
        walk_push_bits = with_next(held_bits, run_host, {dec_slot, 1'b1});
        walk_hw        = ~held_valid;
      end else begin
        walk_push      = held_valid & held_dirty;
      end
    end else if (close_pending) begin
      if (kills_since) begin
        walk_push      = held_valid;
        walk_push_bits = with_next(held_bits, run_host, 12'd0);
        walk_hw        = ~held_valid;
        walk_hw_data   = 12'd0;
      end else begin
        walk_push      = held_valid & held_dirty;
      end
    end
  end

  // The walk writes only its held slot. A write that finds its macro's
  // register full waits in a spare register. The stall is decided from
  // registers alone, to keep it out of the walk's loop: no read while a
  // decision is due, the held slot has a change pending, its macro's
  // register is full and both spares are full, and every register is
  // written in that cycle.
  reg          spare0_valid;
  reg  [10:0]  spare0_slot;
  reg  [63:0]  spare0_word;
  reg          spare1_valid;
  reg  [10:0]  spare1_slot;
  reg  [63:0]  spare1_word;

  wire [2:0]   kills_owed = kill_count + {2'd0, kill_push} + {2'd0, walk_arrive};
  wire         held_change = held_valid & (held_dirty | kills_since);
  wire         walk_stall = dec_valid & held_change & way_full[held_slot[10:8]] & spare0_valid & spare1_valid;
  wire         walk_ready = walk_run & walk_reading & walk_addr[0] & (kills_owed <= 3'd3) & ~walk_stall;
  wire         walk_issue = walk_ready;

  // A register takes a new write only when it is empty or no read can come
  // in this cycle, so that the walk's raw address stays out of its selects.
  wire         reads_off  = walk_stall | ~walk_reading | (kills_owed > 3'd3);

  // a job of the slot queued or being queued keeps the slot
  reg          slot_queued;

  always @* begin
    slot_queued = job_push & (push_slot == read_slot);
    for (i = 0; i < 16; i = i + 1)
      slot_queued = slot_queued | (job_valid[i] & (job_entry[i][39:29] == read_slot));
  end

  wire         raw_good      = ^raw_word;
  wire [11:0]  raw_prev      = run_host ? raw_word[43:32] : raw_word[12:1];
  wire [6:0]   raw_signature = run_host ? raw_word[62:56] : raw_word[31:25];
  wire         raw_ok        = raw_good & raw_word[0] & (raw_prev == walk_from) & (walk_steps != 12'd2048);
  wire         raw_kill      = (raw_signature == run_signature) & ~slot_queued;

  wire         walk_done = walk_run & ~walk_reading & ~walk_arrive & ~dec_valid & ~close_pending
                         & ~spare0_valid & ~spare1_valid
                         & ~(|way_busy) & ~page_hw_we & ~host_hw_we;

  // link jobs and drain steps
  reg          op_job;
  reg          op_live;
  reg  [2:0]   op_phase;
  reg  [10:0]  op_slot;
  reg  [7:0]   op_page_bucket;
  reg  [6:0]   op_page_signature;
  reg  [6:0]   op_host_bucket;
  reg  [6:0]   op_host_signature;
  reg          drain_host;
  reg  [63:0]  own_q;
  reg  [11:0]  page_first;
  reg  [11:0]  host_first;
  reg  [5:0]   pos_valid;
  reg  [21:0]  pos_head_slot;
  reg  [35:0]  pos_same;
  reg  [5:0]   pos_pending;
  reg  [5:0]   pos_left;
  reg          own_pending;

  // own word read ahead of its operation
  reg  [1:0]   ahead_state;
  reg  [10:0]  ahead_slot;
  reg  [63:0]  ahead_word;
  reg  [10:0]  early_slot;

  wire         op_start  = (engine == EN_OP) & ~op_live & (ahead_state == AHEAD_READY) & (ahead_slot == op_slot);
  wire         op_p1     = op_live & (op_phase == 3'd1);
  wire         op_p2     = op_live & (op_phase == 3'd2);
  wire         op_active = op_start | op_live;
  wire [63:0]  own       = op_live ? own_q : ahead_word;

  wire         own_linked     = own[0];
  wire         own_page_first = own[1];
  wire         own_host_first = own[32];
  wire [11:0]  own_page_prev  = own[12:1];
  wire [11:0]  own_page_next  = own[24:13];
  wire [11:0]  own_host_prev  = own[43:32];
  wire [11:0]  own_host_next  = own[55:44];

  // A slot reinstalled first into its own bucket keeps its place: the
  // unlink and the link cancel, and its next slot is rewritten unchanged.
  wire         page_relink = op_job & own_linked & own_page_first & (own_page_prev == {3'd0, op_page_bucket, 1'b1});
  wire         host_relink = op_job & own_linked & own_host_first & (own_host_prev == {4'd0, op_host_bucket, 1'b1});
  wire         page_unlink = own_linked & (op_job ? ~page_relink : drain_host);
  wire         host_unlink = own_linked & (op_job ? ~host_relink : ~drain_host);

  // Neighbour positions: 0 and 3 the previous slot's next field, 1 and 4 the
  // next slot's previous field, 2 and 5 the old head's previous field.
  wire [11:0]  page_head_now = op_p1 ? page_head_q : {pos_head_slot[10:0], 1'b1};
  wire [11:0]  host_head_now = op_p1 ? host_head_q : {pos_head_slot[21:11], 1'b1};
  wire [5:0]   near_valid    = {op_job & ~host_relink & host_head_now[0],
                                (host_unlink | host_relink) & own_host_next[0],
                                host_unlink & ~own_host_first,
                                op_job & ~page_relink & page_head_now[0],
                                (page_unlink | page_relink) & own_page_next[0],
                                page_unlink & ~own_page_first};
  wire [65:0]  near_slot     = {host_head_now[11:1], own_host_next[11:1], own_host_prev[11:1],
                                page_head_now[11:1], own_page_next[11:1], own_page_prev[11:1]};
  wire [5:0]   near_use      = ~op_live ? 6'b011011 : op_p1 ? 6'b111111 : pos_valid;
  wire [5:0]   near_on       = near_valid & near_use;

  reg  [35:0]  same_now;
  reg  [5:0]   owner_now;
  reg          near_self;

  always @* begin : merge_owner
    integer p;
    integer q;
    near_self = 1'b0;
    for (p = 0; p < 6; p = p + 1) begin
      owner_now[p] = near_on[p];
      if (near_on[p] & (near_slot[11*p+:11] == op_slot))
        near_self = 1'b1;
      for (q = 0; q < 6; q = q + 1) begin
        same_now[6*p+q] = near_on[q] & (near_slot[11*p+:11] == near_slot[11*q+:11]);
        if ((q != p) & same_now[6*p+q] & ((q < p) | ((p == 2) | (p == 5)) & (q != 2) & (q != 5)))
          owner_now[p] = 1'b0;
      end
    end
  end

  wire [5:0]   new_owners = op_start ? (owner_now & 6'b011011) : op_p1 ? (owner_now & 6'b100100) : 6'd0;
  wire [5:0]   pending    = pos_pending | new_owners;

  // own word checks
  // the walked class's fields of a drained slot are stale and go unchecked
  wire         own_bad = ~^own | (~op_job & ~own_linked);

  // when the slot is first in a class, the head of its old bucket must name it
  wire         page_old_check = (page_unlink & own_page_first) | page_relink;
  wire         host_old_check = (host_unlink & own_host_first) | host_relink;
  wire         old_head_bad   = (page_old_check & (page_head_q != {op_slot, 1'b1}))
                              | (host_old_check & (host_head_q != {op_slot, 1'b1}));

  // the slot's own new word
  wire [11:0]  new_page_next = page_relink ? own_page_next : page_first;
  wire [11:0]  new_host_next = host_relink ? own_host_next : host_first;
  wire [62:0]  new_bits      = {op_host_signature, new_host_next, 4'd0, op_host_bucket, 1'b1,
                                op_page_signature, new_page_next, 3'd0, op_page_bucket, 1'b1, 1'b1};
  wire [63:0]  own_new_word  = op_job ? {~^new_bits, new_bits} : FREE_WORD;

  // merged neighbour words, checked against the fields that they replace
  reg  [511:0] merged;
  reg  [7:0]   way_bad;
  reg  [7:0]   merge_here;

  always @* begin : merge
    integer     v;
    integer     p;
    reg  [2:0]  tag;
    reg  [5:0]  replace;
    reg  [63:0] old;
    reg  [62:0] bits;
    for (v = 0; v < 8; v = v + 1) begin
      tag           = got_tag[3*v+:3];
      merge_here[v] = (tag < 3'd6);
      replace       = 6'd0;
      for (p = 0; p < 6; p = p + 1)
        if (tag == p[2:0])
          replace = pos_same[6*p+:6] & pos_valid;
      old  = got_word[64*v+:64];
      bits = old[62:0];
      if (replace[0])
        bits[24:13] = own_page_next;
      if (replace[1])
        bits[12:1] = page_relink ? {op_slot, 1'b0} : own_page_prev;
      else if (replace[2])
        bits[12:1] = {op_slot, 1'b0};
      if (replace[3])
        bits[55:44] = own_host_next;
      if (replace[4])
        bits[43:32] = host_relink ? {op_slot, 1'b0} : own_host_prev;
      else if (replace[5])
        bits[43:32] = {op_slot, 1'b0};
      merged[64*v+:64] = {~^bits, bits};
      way_bad[v] = merge_here[v]
                 & (~^old | ~old[0]
                   | (replace[0] & (old[24:13] != {op_slot, 1'b1}))
                   | (replace[1] & (old[12:1] != {op_slot, 1'b0}))
                   | (replace[2] & (old[12:1] != {3'd0, op_page_bucket, 1'b1}))
                   | (replace[3] & (old[55:44] != {op_slot, 1'b1}))
                   | (replace[4] & (old[43:32] != {op_slot, 1'b0}))
                   | (replace[5] & (old[43:32] != {4'd0, op_host_bucket, 1'b1}))
                   | (replace[1] & replace[2]) | (replace[4] & replace[5]));
    end
  end

  // op failures, the lowest bad way named
  reg          op_bad;
  reg  [10:0]  op_bad_slot;

  always @* begin : bad_way
    integer v;
    op_bad      = (op_start & own_bad) | (op_p1 & near_self) | (op_p2 & old_head_bad);
    op_bad_slot = op_slot;
    for (v = 7; v >= 0; v = v - 1) begin
      if (way_bad[v]) begin
        op_bad      = 1'b1;
        op_bad_slot = {v[2:0], got_addr[8*v+:8]};
      end
    end
  end

  wire         op_done = op_live & (op_phase >= 3'd3) & (pending == 6'd0) & (pos_left == 6'd0) & ~own_pending
                       & ~page_hw_we & ~host_hw_we;

  // A failed check flushes a cycle later. The failing word is never
  // written, and what else the cycle between does is rewritten by the flush.
  always @* begin
    failure_now = op_bad | (dec_valid & dec_bad);
  end

  always @(posedge clk) begin
    if (rst)
      failure <= 1'b0;
    else
      failure <= failure_now & ~failure;
  end

  // jobs in queue order; one ahead of a pending walk only if queued before its broadcast
  wire         running_job     = (engine == EN_OP) & op_job & op_live;
  wire [3:0]   upcoming_index  = job_read + {3'd0, running_job};
  wire [39:0]  upcoming        = job_entry[upcoming_index];
  wire         job_before_walk = (job_count > {4'd0, running_job}) & (~walk_wanted | (jobs_ahead > {4'd0, running_job}));

  // at most one class has slots to drain, since every other operation waits for both queues
  wire         page_dead_any = (page_dead_count != 5'd0);
  wire         host_dead_any = (host_dead_count != 5'd0);
  wire         dead_any      = page_dead_any | host_dead_any;
  wire         dead_host     = ~page_dead_any;
  wire [10:0]  dead_slot     = dead_host ? host_dead[host_dead_read] : page_dead[page_dead_read];

  wire [4:0]   ahead_left = jobs_ahead - {4'd0, job_end & (jobs_ahead != 5'd0)};
  wire         walk_due   = walk_wanted & (ahead_left == 5'd0);

  // With no job queued, the drain gives way when the earliest of these is
  // an invalidation of its own class: the walk pending, else the command in
  // decode, else the command waiting at the port. The port is seen through a
  // register to keep the input off the engine.
  reg          port_walk;
  reg          port_host;

  wire         pipe_walk  = op_chain & ((state == ST_DECODE) | (state == ST_AHEAD) | (state == ST_DROP)
                                      | (state == ST_DROP_WAIT) | (state == ST_BCAST));
  wire         pipe_free  = (state == ST_IDLE) | (state == ST_CHAIN) | (state == ST_KILLS) | (state == ST_CLEAR);
  wire         drain_hold = (job_count == 5'd0)
                          & (walk_wanted ? (walk_host == dead_host)
                                         : ~pipe_free ? (pipe_walk & ((opcode == OP_HOST) == dead_host))
                                                      : (port_walk & (port_host == dead_host)));

  // the next operation, chosen when the engine is idle or one ends
  wire         choose     = (engine == EN_IDLE) | op_done | walk_done;
  wire         drain_next = choose & dead_any & ~drain_hold;
  wire         walk_begin = choose & ~drain_next & walk_due & walk_fresh & (~dead_any | (walk_host == dead_host));
  wire         job_begin  = choose & ~drain_next & ~walk_due & job_before_walk & ~dead_any;
  wire         idle_pick  = (job_begin | drain_next) & (engine == EN_IDLE);

  always @(posedge clk) begin
    if (rst)
      port_walk <= 1'b0;
    else
      port_walk <= cmd_valid & ~accept
                 & ((cmd_data[3:0] == OP_PAGE) | (cmd_data[3:0] == OP_HOST) | (cmd_data[3:0] == OP_STAGE));
    port_host <= (cmd_data[3:0] == OP_HOST);
  end

  always @* begin
    job_end = op_done & op_job;
  end

  // early read target: the next drain step, or the job after this one
  reg          ahead_set;
  reg  [10:0]  ahead_set_slot;

  always @* begin
    ahead_set      = 1'b0;
    ahead_set_slot = upcoming[39:29];
    if (op_p1 & ~op_job & dead_any) begin
      ahead_set      = 1'b1;
      ahead_set_slot = dead_slot;
    end else if (op_p1) begin
      ahead_set      = op_job ? ((job_count > 5'd1) & (~walk_wanted | (jobs_ahead > 5'd1)))
                              : job_before_walk;
      ahead_set_slot = op_job ? job_entry[job_read + 4'd1][39:29] : upcoming[39:29];
    end else if (drain_next) begin
      ahead_set      = 1'b1;
      ahead_set_slot = dead_slot;
    end else if (job_begin) begin
      ahead_set      = 1'b1;
      ahead_set_slot = upcoming[39:29];
    end
  end

  wire         ahead_known = (ahead_slot == ahead_set_slot) & (ahead_state != AHEAD_NONE);
  wire [1:0]   ahead_now   = (ahead_set & ~ahead_known) ? AHEAD_WANT : ahead_state;
  wire [10:0]  ahead_target = (ahead_set & ~ahead_known) ? ahead_set_slot : ahead_slot;
  // the early read may leave in an operation's last cycle when a job or drain step follows
  wire         early_ok    = (ahead_now == AHEAD_WANT)
                           & ((engine == EN_OP) & (~op_done | job_begin | drain_next) | idle_pick);

  // per macro next access in jobs and drains: a merged write due, a
  // neighbour read, the own write, then the early read
  reg  [7:0]   load_ce;
  reg  [7:0]   load_we;
  reg  [63:0]  load_addr;
  reg  [511:0] load_wd;
  reg  [23:0]  load_tag;
  reg  [5:0]   issued;
  reg          own_issued;
  reg          early_issued;
  reg          inject_now;

  always @* begin : schedule
    integer v;
    integer p;
    reg     taken;
    issued       = 6'd0;
    own_issued   = 1'b0;
    early_issued = 1'b0;
    inject_now   = 1'b0;
    for (v = 0; v < 8; v = v + 1) begin
      load_ce[v]          = 1'b0;
      load_we[v]          = 1'b0;
      load_addr[8*v+:8]   = 8'd0;
      load_wd[64*v+:64]   = merged[64*v+:64];
      load_tag[3*v+:3]    = TAG_NONE;
      taken               = 1'b0;
      if (merge_here[v]) begin
        load_ce[v]        = ~way_bad[v];
        load_we[v]        = ~way_bad[v];
        load_addr[8*v+:8] = got_addr[8*v+:8];
        taken             = 1'b1;
      end
      for (p = 0; p < 6; p = p + 1) begin
        if (~taken & pending[p] & (near_slot[11*p+8+:3] == v[2:0])) begin
          load_ce[v]        = 1'b1;
          load_addr[8*v+:8] = near_slot[11*p+:8];
          load_tag[3*v+:3]  = p[2:0];
          issued[p]         = 1'b1;
          taken             = 1'b1;
        end
      end
      if (~taken & own_pending & (op_slot[10:8] == v[2:0])) begin
        load_ce[v]        = 1'b1;
        load_we[v]        = 1'b1;
        load_addr[8*v+:8] = op_slot[7:0];
        load_wd[64*v+:64] = {own_new_word[63] ^ (op_job & inject_arm), own_new_word[62:0]};
        own_issued        = 1'b1;
        inject_now        = op_job & inject_arm;
        taken             = 1'b1;
      end
      if (~taken & early_ok & (ahead_target[10:8] == v[2:0])) begin
        load_ce[v]        = 1'b1;
        load_addr[8*v+:8] = ahead_target[7:0];
        load_tag[3*v+:3]  = TAG_AHEAD;
        early_issued      = 1'b1;
      end
    end
  end

  // the armed injection takes the own word of an install's job
  assign inject_take = inject_now;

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

  wire         flush_load = flushing & ~flush_rows_done;
  wire         flush_end  = flushing & flush_rows_done & ~flush_tags & ~report_valid & ~(|way_busy);

  // macros, each driven by the registers beside it
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_way
      reg         ce_q;
      reg         we_q;
      reg  [7:0]  addr_q;
      reg  [63:0] wd_q;
      reg  [2:0]  tag_q;
      reg  [2:0]  raw_tag_q;
      reg  [7:0]  raw_addr_q;
      reg  [2:0]  got_tag_q;
      reg  [7:0]  got_addr_q;
      reg  [63:0] got_word_q;

      // the walk's next read takes the macro ahead of a waiting write
      wire        walk_here = walk_ready & (walk_addr[11:9] == m);
      wire        macro_ce  = walk_here | ce_q;
      wire        macro_we  = we_q & ~walk_here;
      wire [7:0]  macro_addr = walk_here ? walk_addr[8:1] : addr_q;
      wire        pop       = ce_q & ~walk_here;
      wire        room      = ~ce_q | reads_off;
      wire        push      = walk_push & (walk_push_slot[10:8] == m) & room & ~spare_in[2*m] & ~spare_in[2*m+1];

      assign spare_in[2*m]   = spare0_valid & (spare0_slot[10:8] == m) & room;
      assign spare_in[2*m+1] = spare1_valid & (spare1_slot[10:8] == m) & room & ~spare_in[2*m];
      assign push_in[m]      = push;
      wire [63:0] push_wd   = {~^walk_push_bits, walk_push_bits};

      iru_sram_rmap u_rmap (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (wd_q),
        .rd_out  (rmap_word[m])
      );

      always @(posedge clk) begin
        if (rst | failure) begin
          ce_q        <= 1'b0;
          we_q        <= 1'b0;
          tag_q       <= TAG_NONE;
        end else if (flush_load) begin
          ce_q   <= 1'b1;
          we_q   <= 1'b1;
          addr_q <= flush_row;
          wd_q   <= FREE_WORD;
          tag_q  <= TAG_NONE;
        end else if (walk_run) begin
          tag_q <= TAG_NONE;
          if (spare_in[2*m]) begin
            ce_q   <= 1'b1;
            we_q   <= 1'b1;
            addr_q <= spare0_slot[7:0];
            wd_q   <= spare0_word;
          end else if (spare_in[2*m+1]) begin
            ce_q   <= 1'b1;
            we_q   <= 1'b1;
            addr_q <= spare1_slot[7:0];
            wd_q   <= spare1_word;
          end else if (push) begin
            ce_q   <= 1'b1;
            we_q   <= 1'b1;
            addr_q <= walk_push_slot[7:0];
            wd_q   <= push_wd;
          end else if (pop) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
          end
        end else begin
          ce_q   <= load_ce[m];
          we_q   <= load_we[m];
          addr_q <= load_addr[8*m+:8];
          wd_q   <= load_wd[64*m+:64];
          tag_q  <= load_tag[3*m+:3];
        end
      end

      // words read for jobs and drains are registered before they are merged
      always @(posedge clk) begin
        if (rst | failure) begin
          raw_tag_q <= TAG_NONE;
          got_tag_q <= TAG_NONE;
        end else begin
          raw_tag_q <= (ce_q & ~we_q & ~walk_run) ? tag_q : TAG_NONE;
          got_tag_q <= (raw_tag_q < 3'd6) ? raw_tag_q : TAG_NONE;
        end
        raw_addr_q <= addr_q;
        got_addr_q <= raw_addr_q;
        if (raw_tag_q < 3'd6)
          got_word_q <= rmap_word[m];
      end

      assign way_busy[m]            = ce_q;
      assign way_full[m]            = ce_q;
      assign way_write[m]           = ce_q & we_q & ~walk_run;
      assign way_addr[8*m+:8]       = addr_q;
      assign way_wd[64*m+:64]       = wd_q;
      assign raw_tag[3*m+:3]        = raw_tag_q;
      assign raw_addr[8*m+:8]       = raw_addr_q;
      assign got_tag[3*m+:3]        = got_tag_q;
      assign got_addr[8*m+:8]       = got_addr_q;
      assign got_word[64*m+:64]     = got_word_q;
    end
  endgenerate

  // Own word ahead: an early read, replaced by any later write of the slot.
  // A walk forgets it, and gives the word of its first cut slot when that
  // slot is the first to drain.
  always @(posedge clk) begin : ahead
    integer v;
    if (rst | failure | walk_begin) begin
      ahead_state <= AHEAD_NONE;
    end else if (dec_cut & dead_empty) begin
      ahead_slot  <= dec_slot;
      ahead_word  <= dec_word;
      ahead_state <= AHEAD_READY;
    end else if (ahead_set & ~ahead_known) begin
      ahead_slot  <= ahead_set_slot;
      ahead_state <= early_issued ? AHEAD_FLIGHT : AHEAD_WANT;
      early_slot  <= ahead_set_slot;
    end else begin
      if (early_issued) begin
        ahead_state <= AHEAD_FLIGHT;
        early_slot  <= ahead_slot;
      end
      for (v = 0; v < 8; v = v + 1) begin
        if ((raw_tag[3*v+:3] == TAG_AHEAD) & (ahead_state == AHEAD_FLIGHT) & (early_slot == ahead_slot)
            & ({v[2:0], raw_addr[8*v+:8]} == ahead_slot)) begin
          ahead_word  <= rmap_word[v];
          ahead_state <= AHEAD_READY;
        end
      end
      for (v = 0; v < 8; v = v + 1) begin
        if (way_write[v] & ({v[2:0], way_addr[8*v+:8]} == ahead_slot) & (ahead_state != AHEAD_NONE)) begin
          ahead_word  <= way_wd[64*v+:64];
          ahead_state <= AHEAD_READY;
        end
      end
    end
  end

  // engine sequence
  always @(posedge clk) begin
    if (rst) begin
      engine          <= EN_FLUSH;
      flush_begin     <= 1'b0;
      flush_row       <= 8'd0;
      flush_rows_done <= 1'b0;
      flush_tags      <= 1'b0;
      report_valid    <= 1'b0;
      op_live         <= 1'b0;
    end else if (failure) begin
      engine          <= EN_FLUSH;
      flush_begin     <= 1'b1;
      flush_row       <= 8'd0;
      flush_rows_done <= 1'b0;
      flush_tags      <= 1'b1;
      report_valid    <= 1'b1;
      op_live         <= 1'b0;
    end else begin
      flush_begin <= 1'b0;
      if (flush_load) begin
        flush_row <= flush_row + 8'd1;
        if (flush_row == 8'd255)
          flush_rows_done <= 1'b1;
      end
      if (flush_tags & sweep_ready & (flush_tag_row == 8'd255))
        flush_tags <= 1'b0;
      if (report_pop)
        report_valid <= 1'b0;
      if (op_start)
        op_live <= 1'b1;
      if (op_done)
        op_live <= 1'b0;
      if (flush_end)
        engine <= EN_IDLE;
      else if (choose & ~flushing) begin
        if (drain_next | job_begin)
          engine <= EN_OP;
        else if (walk_begin)
          engine <= EN_WALK;
        else
          engine <= EN_IDLE;
      end
    end
  end

  always @(posedge clk) begin
    if (failure_now & ~failure)
      report_slot <= (dec_valid & dec_bad) ? dec_slot : op_bad_slot;
    if (failure)
      flush_tag_row <= 8'd0;
    else if (flush_tags & sweep_ready)
      flush_tag_row <= flush_tag_row + 8'd1;
  end

  // operation registers
  always @(posedge clk) begin
    if (op_start)
      op_phase <= 3'd1;
    else if (op_live & (op_phase != 3'd7))
      op_phase <= op_phase + 3'd1;
    if (choose & ~flushing & drain_next) begin
      op_job  <= 1'b0;
      op_slot    <= ahead_set_slot;
      drain_host <= dead_host;
    end else if (choose & ~flushing & job_begin) begin
      op_job            <= 1'b1;
      op_slot           <= upcoming[39:29];
      op_page_bucket    <= upcoming[28:21];
      op_page_signature <= upcoming[20:14];
      op_host_bucket    <= upcoming[13:7];
      op_host_signature <= upcoming[6:0];
    end
    if (op_start)
      own_q <= ahead_word;
    if (op_p1) begin
      page_first <= (op_job & ~page_relink) ? page_head_q : 12'd0;
      host_first <= (op_job & ~host_relink) ? host_head_q : 12'd0;
    end
  end

  always @(posedge clk) begin
    if (rst | failure) begin
      pos_valid   <= 6'd0;
      pos_pending <= 6'd0;
      pos_left    <= 6'd0;
      own_pending <= 1'b0;
    end else begin
      if (op_start) begin
        pos_valid   <= near_on & 6'b011011;
        pos_left    <= new_owners;
        own_pending <= ~op_job;
      end else begin
        if (op_p1) begin
          pos_valid[2] <= near_on[2];
          pos_valid[5] <= near_on[5];
          pos_left     <= pos_left | new_owners;
        end
        for (i = 0; i < 8; i = i + 1)
          if (merge_here[i])
            pos_left[got_tag[3*i+:3]] <= 1'b0;
        if (op_p2 & op_job)
          own_pending <= 1'b1;
        else if (own_issued)
          own_pending <= 1'b0;
      end
      pos_pending <= pending & ~issued;
    end
    if (op_p1) begin
      pos_same      <= same_now;
      pos_head_slot <= {host_head_q[11:1], page_head_q[11:1]};
    end
  end

  // head ports: the new buckets read before a job, its old buckets after its own word
  always @(posedge clk) begin
    page_hr_bucket <= op_start ? own[9:2] : job_before_walk ? upcoming[28:21] : walk_bucket;
    host_hr_bucket <= op_start ? own[39:33] : job_before_walk ? upcoming[13:7] : walk_bucket[6:0];
    walk_read_now  <= ~op_start & ~job_before_walk & (state != ST_DECODE);
  end

  always @(posedge clk) begin
    if (rst | failure) begin
      page_hw_we <= 1'b0;
      host_hw_we <= 1'b0;
    end else begin
      page_hw_we <= 1'b0;
      host_hw_we <= 1'b0;
      if (walk_hw & ~run_host) begin
        page_hw_we     <= 1'b1;
        page_hw_bucket <= run_bucket;
        page_hw_data   <= walk_hw_data;
      end
      if (walk_hw & run_host) begin
        host_hw_we     <= 1'b1;
        host_hw_bucket <= run_bucket[6:0];
        host_hw_data   <= walk_hw_data;
      end
      // link first in the new buckets, then unlink from the old ones
      if (op_p1 & op_job & ~page_relink) begin
        page_hw_we     <= 1'b1;
        page_hw_bucket <= op_page_bucket;
        page_hw_data   <= {op_slot, 1'b1};
      end
      if (op_p1 & op_job & ~host_relink) begin
        host_hw_we     <= 1'b1;
        host_hw_bucket <= op_host_bucket;
        host_hw_data   <= {op_slot, 1'b1};
      end
      if ((op_job ? op_p2 : op_p1) & page_unlink & own_page_first) begin
        page_hw_we     <= 1'b1;
        page_hw_bucket <= own[9:2];
        page_hw_data   <= own_page_next;
      end
      if ((op_job ? op_p2 : op_p1) & host_unlink & own_host_first) begin
        host_hw_we     <= 1'b1;
        host_hw_bucket <= own[39:33];
        host_hw_data   <= own_host_next;
      end
    end
  end

  // the walk starts on a head read made after the last head write ahead of it
  always @(posedge clk) begin
    if (rst | failure | flush_begin | (state == ST_DECODE))
      walk_fresh <= 1'b0;
    else if (walk_read_now)
      walk_fresh <= ~walk_hw_busy;
    else if (walk_hw_busy)
      walk_fresh <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst | failure) begin
      walk_wanted <= 1'b0;
      jobs_ahead  <= 5'd0;
    end else if (bcast_valid & op_chain) begin
      walk_wanted <= 1'b1;
      jobs_ahead  <= job_count_next;
    end else begin
      if (walk_begin)
        walk_wanted <= 1'b0;
      jobs_ahead <= ahead_left;
    end
  end

  // walk registers
  always @(posedge clk) begin
    if (rst | failure | ~walk_run) begin
      walk_arrive <= 1'b0;
      dec_valid   <= 1'b0;
      kill_push   <= 1'b0;
    end else begin
      walk_arrive <= walk_issue;
      dec_valid   <= walk_arrive;
      kill_push   <= walk_arrive & raw_ok & raw_kill;
    end
    if (walk_begin) begin
      run_host      <= walk_host;
      run_bucket    <= walk_bucket;
      run_signature <= walk_signature;
      walk_link    <= walk_head_q;
      walk_reading <= walk_head_q[0];
      walk_steps   <= 12'd0;
      walk_from    <= {3'd0, walk_bucket, 1'b1};
    end else if (walk_run) begin
      walk_link <= walk_addr;
      if (~walk_addr[0])
        walk_reading <= 1'b0;
      if (walk_arrive) begin
        walk_steps <= walk_steps + 12'd1;
        walk_from  <= {read_slot, 1'b0};
      end
    end
    if (walk_issue)
      read_slot <= walk_addr[11:1];
    kill_slot <= read_slot;
    dec_slot  <= read_slot;
    dec_word  <= raw_word;
    dec_kill  <= raw_kill;
    dec_bad   <= ~raw_ok;
    dec_last  <= ~raw_next[0];
  end

  // spare write registers; a write that no macro register takes goes to the first free one
  wire         spare0_out  = |(spare_in & 16'h5555);
  wire         spare1_out  = |(spare_in & 16'haaaa);
  wire         spare0_free = ~spare0_valid | spare0_out;
  wire         spare1_free = ~spare1_valid | spare1_out;
  wire         push_left   = walk_push & ~(|push_in);

  always @(posedge clk) begin
    if (rst | failure | ~walk_run) begin
      spare0_valid <= 1'b0;
      spare1_valid <= 1'b0;
    end else begin
      if (push_left & spare0_free) begin
        spare0_valid <= 1'b1;
        spare0_slot  <= walk_push_slot;
        spare0_word  <= {~^walk_push_bits, walk_push_bits};
      end else if (spare0_out) begin
        spare0_valid <= 1'b0;
      end
      if (push_left & ~spare0_free & spare1_free) begin
        spare1_valid <= 1'b1;
        spare1_slot  <= walk_push_slot;
        spare1_word  <= {~^walk_push_bits, walk_push_bits};
      end else if (spare1_out) begin
        spare1_valid <= 1'b0;
      end
    end
  end

  // splice: the last kept slot held with its word, cut slots queued for the drain
  wire         dead_pop = op_start & ~op_job;

  always @(posedge clk) begin
    if (rst | failure) begin
      page_dead_write <= 4'd0;
      page_dead_read  <= 4'd0;
      page_dead_count <= 5'd0;
      host_dead_write <= 4'd0;
      host_dead_read  <= 4'd0;
      host_dead_count <= 5'd0;
      close_pending   <= 1'b0;
    end else begin
      close_pending <= dec_take & dec_last;
      if (dec_cut & ~run_host)
        page_dead_write <= page_dead_write + 4'd1;
      if (dead_pop & ~drain_host)
        page_dead_read <= page_dead_read + 4'd1;
      page_dead_count <= page_dead_count + {4'd0, dec_cut & ~run_host} - {4'd0, dead_pop & ~drain_host};
      if (dec_cut & run_host)
        host_dead_write <= host_dead_write + 4'd1;
      if (dead_pop & drain_host)
        host_dead_read <= host_dead_read + 4'd1;
      host_dead_count <= host_dead_count + {4'd0, dec_cut & run_host} - {4'd0, dead_pop & drain_host};
    end
    if (dec_cut & ~run_host)
      page_dead[page_dead_write] <= dec_slot;
    if (dec_cut & run_host)
      host_dead[host_dead_write] <= dec_slot;
  end

  always @(posedge clk) begin
    if (walk_begin) begin
      held_valid  <= 1'b0;
      held_dirty  <= 1'b0;
      kills_since <= 1'b0;
    end else if (dec_take) begin
      if (dec_cut) begin
        kills_since <= 1'b1;
      end else begin
        held_valid  <= 1'b1;
        held_slot   <= dec_slot;
        held_bits   <= kills_since ? with_prev(dec_word[62:0], run_host, held_valid ? {held_slot, 1'b0} : bucket_first)
                                   : dec_word[62:0];
        held_dirty  <= kills_since;
        kills_since <= 1'b0;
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

  // An invalidation is complete once the walk has decided its last slot and
  // the kills have been written; its last writes and the drain follow on
  // their own. A flush met on the way completes it at its end.
  wire walk_over = ~walk_wanted & ~(walk_run & (walk_reading | walk_arrive | dec_valid)) & ~flushing & ~failure;
  wire killed    = ~kill_valid & ~kill_push;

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
            state <= ST_KILLS;
        end
        ST_TAGS: begin
          if (command_sweep & sweep_ready & (tag_row == 8'd255))
            state <= ST_KILLS;
        end
        ST_KILLS: begin
          if (killed)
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
