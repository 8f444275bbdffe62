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
  input              sweep_ready,
  output     [7:0]   sweep_set,
  output             sweep_all,
  output     [1:0]   sweep_did_valid,
  output     [31:0]  sweep_did,
  input              kills_pending,

  // reverse-map words of installs
  output             rmap_free,
  input              rmap_read_valid,
  input              rmap_write_valid,
  input              write_drop,
  input      [2:0]   rmap_way,
  input      [7:0]   rmap_set,
  input      [35:0]  rmap_gkey,
  input      [15:0]  rmap_hkey,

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
  localparam [3:0] ST_HEAD       = 4'd6;
  localparam [3:0] ST_CHAIN      = 4'd7;
  localparam [3:0] ST_SWEEP      = 4'd8;
  localparam [3:0] ST_TAGS       = 4'd9;
  localparam [3:0] ST_DRAIN      = 4'd10;
  localparam [3:0] ST_WAIT_KILLS = 4'd11;
  localparam [3:0] ST_WAIT_CLEAR = 4'd12;
  localparam [3:0] ST_EVENT      = 4'd13;
  localparam [3:0] ST_AHEAD      = 4'd14;

  localparam [1:0] CLASS_PAGE   = 2'd0;
  localparam [1:0] CLASS_HOST   = 2'd1;
  localparam [1:0] CLASS_DOMAIN = 2'd2;
  localparam [1:0] CLASS_ALL    = 2'd3;

  // parity is odd, so an empty word has its parity bit set
  localparam [63:0] EMPTY_WORD = {1'b1, 63'd0};

  integer i;

  reg  [3:0]   state;

  // command fields
  reg  [3:0]   opcode;
  reg  [87:0]  fields;
  reg  [15:0]  old_did;
  reg          old_valid;
  reg  [15:0]  drop_slots;
  reg          host_class;
  reg  [5:0]   bucket;

  wire [15:0]  cmd_did    = fields[31:16];
  wire [19:0]  cmd_page   = fields[51:32];
  wire [15:0]  cmd_host   = fields[47:32];
  wire [3:0]   cmd_slot   = fields[11:8];
  wire         new_valid  = fields[12];
  wire [35:0]  page_key   = {cmd_did, cmd_page};

  wire [5:0] page_bucket = page_key[5:0] ^ page_key[11:6] ^ page_key[17:12]
                         ^ page_key[23:18] ^ page_key[29:24] ^ page_key[35:30];
  wire [5:0] host_bucket = cmd_host[5:0] ^ cmd_host[11:6] ^ {2'd0, cmd_host[15:12]};

  // clear sweep after reset
  reg  [7:0]   clear_row;
  reg          clear_done;

  assign cmd_ready = (state == ST_IDLE);

  wire accept = cmd_valid & cmd_ready;

  always @(posedge clk) begin
    if (accept) begin
      opcode <= cmd_data[3:0];
      fields <= {cmd_data[99:64], cmd_data[51:0]};
    end
  end

  // decode: old domain of a slot and the second-stage slots to drop
  always @(posedge clk) begin
    if (state == ST_DECODE) begin
      old_did    <= cfg_slot_did[16*cmd_slot+:16];
      old_valid  <= cfg_slot_valid[cmd_slot];
      host_class <= (opcode == OP_HOST);
      bucket     <= (opcode == OP_HOST) ? host_bucket : page_bucket;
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

  // ---------------------------------------------------------------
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

  // ---------------------------------------------------------------
  // parity reports, ahead of command records
  reg  [10:0]  report_queue [0:3];
  reg  [1:0]   report_write;
  reg  [1:0]   report_read;
  reg  [2:0]   report_count;
  reg          report_push;
  reg  [10:0]  report_word;
  reg          record_valid;
  reg  [63:0]  record_data;

  wire event_open  = ~event_valid | event_ready;
  wire report_pop  = event_open & (report_count != 3'd0);
  wire record_pop  = event_open & (report_count == 3'd0) & record_valid;

  always @(posedge clk) begin
    if (rst) begin
      report_write <= 2'd0;
      report_read  <= 2'd0;
      report_count <= 3'd0;
    end else begin
      if (report_push)
        report_write <= report_write + 2'd1;
      if (report_pop)
        report_read <= report_read + 2'd1;
      report_count <= report_count + {2'd0, report_push} - {2'd0, report_pop};
    end
  end

  always @(posedge clk) begin
    if (report_push)
      report_queue[report_write] <= report_word;
  end

  wire [10:0] report_head = report_queue[report_read];

  always @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else if (event_open)
      event_valid <= (report_count != 3'd0) | record_valid;
  end

  always @(posedge clk) begin
    if (report_pop)
      event_data <= {4'd2, 4'd5, 5'd0, report_head[10:8], 8'd0, report_head[7:0], 32'd0};
    else if (record_pop)
      event_data <= record_data;
  end

  // Every read of the reverse map can add one kill and one report. A read
  // is issued only while both queues have room for it and for every read
  // whose kill or report has not yet been queued.
  reg          arrive;
  reg          sweep_arrive;

  wire [2:0]   reports_owed = report_count + {2'd0, report_push} + {2'd0, arrive | sweep_arrive} + {2'd0, rmap_write_valid};
  wire [2:0]   kills_owed   = kill_count + {2'd0, kill_push} + {2'd0, arrive | sweep_arrive};

  assign rmap_free = (reports_owed <= 3'd3);

  // ---------------------------------------------------------------
  // chain heads: valid bits reset, slot and count in gated banks
  reg  [63:0]  page_head_valid;
  reg  [63:0]  host_head_valid;
  wire [14:0]  page_head [0:63];
  wire [14:0]  host_head [0:63];

  wire         install_write = rmap_write_valid & ~write_drop;
  reg  [5:0]   install_page_bucket;
  reg  [5:0]   install_host_bucket;
  wire [3:0]   install_count;
  wire [14:0]  install_head = {rmap_way, rmap_set, install_count};
  wire         head_clear;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : g_bucket
      wire        page_clk;
      wire        host_clk;
      reg  [14:0] page_link;
      reg  [14:0] host_link;
      localparam [5:0] INDEX = b;

      wire        page_load = install_write & (install_page_bucket == INDEX);
      wire        host_load = install_write & (install_host_bucket == INDEX);

      iru_clock_gate u_page_gate (
        .clk     (clk),
        .en      (page_load),
        .test_en (scan_en),
        .gclk    (page_clk)
      );

      iru_clock_gate u_host_gate (
        .clk     (clk),
        .en      (host_load),
        .test_en (scan_en),
        .gclk    (host_clk)
      );

      always @(posedge page_clk) begin
        page_link <= install_head;
      end

      always @(posedge host_clk) begin
        host_link <= install_head;
      end

      assign page_head[b] = page_link;
      assign host_head[b] = host_link;

      // an install into the bucket wins over a clear in the same cycle
      always @(posedge clk) begin
        if (rst) begin
          page_head_valid[b] <= 1'b0;
          host_head_valid[b] <= 1'b0;
        end else begin
          if (page_load)
            page_head_valid[b] <= 1'b1;
          else if (head_clear & ~host_class & (bucket == INDEX))
            page_head_valid[b] <= 1'b0;
          if (host_load)
            host_head_valid[b] <= 1'b1;
          else if (head_clear & host_class & (bucket == INDEX))
            host_head_valid[b] <= 1'b0;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------
  // reverse-map macros
  wire [63:0]  rmap_word [0:7];
  reg  [7:0]   macro_ce;
  reg  [7:0]   macro_we;
  reg  [7:0]   macro_addr;
  reg  [63:0]  macro_wd;

  // The keys of an install stay put from its acceptance, and no other
  // install writes a head between its pre-read and its write, so buckets,
  // heads and their parity are taken a cycle or two ahead. Head valid bits
  // can still be cleared, so they are read in the write cycle.
  reg  [14:0]  page_head_ahead;
  reg  [14:0]  host_head_ahead;
  reg          page_head_parity;
  reg          host_head_parity;
  reg          bucket_parity;

  always @(posedge clk) begin
    install_page_bucket <= rmap_gkey[5:0] ^ rmap_gkey[11:6] ^ rmap_gkey[17:12]
                         ^ rmap_gkey[23:18] ^ rmap_gkey[29:24] ^ rmap_gkey[35:30];
    install_host_bucket <= rmap_hkey[5:0] ^ rmap_hkey[11:6] ^ {2'd0, rmap_hkey[15:12]};
    page_head_ahead     <= page_head[install_page_bucket];
    host_head_ahead     <= host_head[install_host_bucket];
    page_head_parity    <= ^page_head[install_page_bucket];
    host_head_parity    <= ^host_head[install_host_bucket];
    bucket_parity       <= ^{install_page_bucket, install_host_bucket};
  end

  // install word from the pre-read of its slot
  wire [63:0]  install_old   = rmap_word[rmap_way];
  wire         install_bad   = ~^install_old;
  wire         old_page_ok   = page_head_valid[install_page_bucket];
  wire         old_host_ok   = host_head_valid[install_host_bucket];

  // an empty head links nothing, and its unwritten bank is not copied
  wire [14:0]  old_page_head = {15{old_page_ok}} & page_head_ahead;
  wire [14:0]  old_host_head = {15{old_host_ok}} & host_head_ahead;

  // A count read with bad parity is still used, and the error is reported.
  // A wrong count can only send a later chain walk to a sweep.
  assign install_count = install_old[3:0] + 4'd1;

  wire [62:0]  install_bits = {15'd0,
                               install_host_bucket, old_host_head[3:0], old_host_head[14:4], old_host_ok,
                               install_page_bucket, old_page_head[3:0], old_page_head[14:4], old_page_ok,
                               install_count};
  wire         install_inject = install_write & inject_arm;
  wire         install_ones   = bucket_parity ^ (^install_count)
                              ^ (old_page_ok & ~page_head_parity) ^ (old_host_ok & ~host_head_parity);
  wire [63:0]  install_word   = {~install_ones ^ install_inject, install_bits};

  assign inject_take = install_inject;

  // chain and sweep reads
  reg          chain_issue;
  reg  [2:0]   chain_issue_way;
  reg  [7:0]   chain_issue_set;
  reg          sweep_issue;
  reg  [7:0]   sweep_row;

  wire         rmap_busy = rmap_read_valid | rmap_write_valid;

  // A word with bad parity is killed, reported once and rewritten empty, so
  // that later reads of it raise no second report. Two repairs cover the
  // read that is already in flight when the first error is found.
  reg  [7:0]   repair_ways [0:1];
  reg  [7:0]   repair_set  [0:1];
  reg          found;
  reg  [7:0]   found_ways;
  reg  [7:0]   found_set;
  wire         repair_pending = (repair_ways[0] != 8'd0) | (repair_ways[1] != 8'd0) | found;
  wire         repair_write   = (repair_ways[0] != 8'd0) & ~rmap_busy & (state != ST_CLEAR);

  always @* begin
    macro_ce   = 8'd0;
    macro_we   = 8'd0;
    macro_addr = sweep_row;
    macro_wd   = install_word;
    if (state == ST_CLEAR) begin
      macro_ce   = {8{~clear_done}};
      macro_we   = {8{~clear_done}};
      macro_addr = clear_row;
      macro_wd   = EMPTY_WORD;
    end else if (rmap_busy) begin
      macro_ce[rmap_way] = rmap_read_valid | install_write;
      macro_we[rmap_way] = install_write;
      macro_addr         = rmap_set;
    end else if (repair_write) begin
      macro_ce   = repair_ways[0];
      macro_we   = repair_ways[0];
      macro_addr = repair_set[0];
      macro_wd   = EMPTY_WORD;
    end else if (chain_issue) begin
      macro_ce[chain_issue_way] = 1'b1;
      macro_addr                = chain_issue_set;
    end else if (sweep_issue) begin
      macro_ce = 8'hff;
    end
  end

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_way
      iru_sram_rmap u_rmap (
        .clk     (clk),
        .test_en (scan_en),
        .ce_in   (macro_ce[w]),
        .we_in   (macro_we[w]),
        .addr_in (macro_addr),
        .wd_in   (macro_wd),
        .rd_out  (rmap_word[w])
      );
    end
  endgenerate

  // ---------------------------------------------------------------
  // chain walk: the next read leaves from the raw link, and its word is
  // discarded a cycle later when the checks on this word fail
  reg  [2:0]   arrive_way;
  reg  [7:0]   arrive_set;
  reg  [3:0]   arrive_count;
  reg  [14:0]  link;
  reg          link_pending;
  reg  [6:0]   steps;

  wire [63:0]  chain_word   = rmap_word[arrive_way];
  wire         chain_parity = ^chain_word;
  wire [5:0]   chain_bucket = host_class ? chain_word[47:42] : chain_word[25:20];
  wire         chain_good   = chain_parity & (chain_word[3:0] == arrive_count) & (chain_bucket == bucket);
  wire         raw_valid    = host_class ? chain_word[26] : chain_word[4];
  wire [14:0]  raw_link     = host_class ? {chain_word[37:27], chain_word[41:38]} : {chain_word[15:5], chain_word[19:16]};
  wire         chain_state  = (state == ST_CHAIN);
  wire         chain_arrive = chain_state & arrive;
  wire         chain_fail   = chain_arrive & (~chain_good | (raw_valid & (steps == 7'd64)));
  wire         next_valid   = arrive ? raw_valid : link_pending;
  wire [14:0]  next_link    = arrive ? raw_link : link;
  wire         read_room    = ~rmap_busy & ~repair_pending & (kills_owed <= 3'd3) & (reports_owed <= 3'd3);

  always @* begin
    chain_issue     = chain_state & next_valid & read_room;
    chain_issue_way = next_link[14:12];
    chain_issue_set = next_link[11:4];
  end

  wire [14:0]  head_word  = host_class ? host_head[bucket] : page_head[bucket];
  wire         head_valid = host_class ? host_head_valid[bucket] : page_head_valid[bucket];

  always @(posedge clk) begin
    if (rst) begin
      arrive       <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      arrive <= chain_issue;
      if (state == ST_HEAD)
        link_pending <= head_valid;
      else if (chain_state)
        link_pending <= next_valid & ~chain_issue;
      else
        link_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (state == ST_HEAD)
      link <= head_word;
    else if (arrive)
      link <= raw_link;
    if (chain_issue) begin
      arrive_way   <= next_link[14:12];
      arrive_set   <= next_link[11:4];
      arrive_count <= next_link[3:0];
    end
    if (state == ST_HEAD)
      steps <= 7'd0;
    else if (chain_arrive)
      steps <= steps + 7'd1;
  end

  wire chain_end = chain_state & ~chain_fail & ~next_valid & ~arrive;

  // ---------------------------------------------------------------
  // bucket sweep after a failed chain
  reg  [7:0]   sweep_arrive_row;
  reg          sweep_last;

  reg  [7:0]   sweep_kill;
  reg  [7:0]   sweep_bad;
  reg  [2:0]   sweep_bad_way;

  always @* begin
    sweep_bad_way = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      sweep_bad[i]  = ~^rmap_word[i];
      sweep_kill[i] = sweep_bad[i] | ((host_class ? rmap_word[i][47:42] : rmap_word[i][25:20]) == bucket);
    end
    for (i = 7; i >= 0; i = i - 1) begin
      if (sweep_bad[i])
        sweep_bad_way = i[2:0];
    end
  end

  always @* begin
    sweep_issue = (state == ST_SWEEP) & ~sweep_last & read_room;
  end

  always @(posedge clk) begin
    if (rst) begin
      sweep_arrive <= 1'b0;
    end else begin
      sweep_arrive <= sweep_issue;
    end
    sweep_arrive_row <= sweep_row;
    if (chain_fail) begin
      sweep_row  <= 8'd0;
      sweep_last <= 1'b0;
    end else if (sweep_issue) begin
      sweep_row  <= sweep_row + 8'd1;
      sweep_last <= (sweep_row == 8'd255);
    end
  end

  assign head_clear = chain_fail;

  wire sweep_end = (state == ST_SWEEP) & sweep_last & ~sweep_arrive;

  // Repairs, dropped for a slot that an install rewrites first. A detection
  // is registered before it is queued, and holds off further reads, so two
  // repairs still cover the read in flight.
  wire         detect      = (chain_arrive & ~chain_parity) | (sweep_arrive & (|sweep_bad));
  wire [7:0]   detect_ways = sweep_arrive ? sweep_bad : 8'd1 << arrive_way;
  wire [7:0]   detect_set  = sweep_arrive ? sweep_arrive_row : arrive_set;
  reg  [7:0]   next_ways [0:1];
  reg  [7:0]   next_set  [0:1];

  always @(posedge clk) begin
    if (rst)
      found <= 1'b0;
    else
      found <= detect;
    found_ways <= detect_ways;
    found_set  <= detect_set;
  end

  always @* begin
    next_ways[0] = repair_write ? repair_ways[1] : repair_ways[0];
    next_set[0]  = repair_write ? repair_set[1] : repair_set[0];
    next_ways[1] = repair_write ? 8'd0 : repair_ways[1];
    next_set[1]  = repair_set[1];
    if (found & (next_ways[0] == 8'd0)) begin
      next_ways[0] = found_ways;
      next_set[0]  = found_set;
    end else if (found) begin
      next_ways[1] = found_ways;
      next_set[1]  = found_set;
    end
    for (i = 0; i < 2; i = i + 1) begin
      if (install_write & (next_set[i] == rmap_set))
        next_ways[i] = next_ways[i] & ~(8'd1 << rmap_way);
    end
    if (next_ways[0] == 8'd0) begin
      next_ways[0] = next_ways[1];
      next_set[0]  = next_set[1];
      next_ways[1] = 8'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      repair_ways[0] <= 8'd0;
      repair_ways[1] <= 8'd0;
    end else begin
      repair_ways[0] <= next_ways[0];
      repair_ways[1] <= next_ways[1];
    end
    repair_set[0] <= next_set[0];
    repair_set[1] <= next_set[1];
  end

  // kills and reports of chain and sweep words, and of install pre-reads
  always @(posedge clk) begin
    if (rst) begin
      kill_push   <= 1'b0;
      report_push <= 1'b0;
    end else begin
      kill_push   <= (chain_arrive & (chain_good | ~chain_parity)) | (sweep_arrive & (|sweep_kill));
      report_push <= (rmap_write_valid & install_bad) | (chain_arrive & ~chain_parity) | (sweep_arrive & (|sweep_bad));
    end
    kill_word <= sweep_arrive ? {sweep_arrive_row, sweep_kill} : {arrive_set, 8'd1 << arrive_way};
    if (rmap_write_valid)
      report_word <= {rmap_way, rmap_set};
    else if (sweep_arrive)
      report_word <= {sweep_bad_way, sweep_arrive_row};
    else
      report_word <= {arrive_way, arrive_set};
  end

  // ---------------------------------------------------------------
  // domain and table sweeps of the shadow tags
  reg  [7:0]   tag_row;

  assign sweep_valid     = (state == ST_TAGS);
  assign sweep_set       = tag_row;
  assign sweep_all       = (opcode == OP_TABLE);
  assign sweep_did_valid = {new_valid, old_valid};
  assign sweep_did       = {cmd_did, old_did};

  always @(posedge clk) begin
    if (state == ST_BCAST)
      tag_row <= 8'd0;
    else if (sweep_valid & sweep_ready)
      tag_row <= tag_row + 8'd1;
  end

  // ---------------------------------------------------------------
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

  // ---------------------------------------------------------------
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

  // ---------------------------------------------------------------
  // command sequence
  wire drained = ~kill_valid & ~kill_push & ~arrive & ~sweep_arrive & ~repair_pending;

  always @(posedge clk) begin
    if (rst) begin
      state      <= ST_CLEAR;
      clear_row  <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        ST_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255)
            clear_done <= 1'b1;
          if (clear_done & ~clear_busy)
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
            state <= ST_HEAD;
          else if (op_tags)
            state <= ST_TAGS;
          else
            state <= ST_IDLE;
        end
        ST_HEAD: begin
          state <= ST_CHAIN;
        end
        ST_CHAIN: begin
          if (chain_fail)
            state <= ST_SWEEP;
          else if (chain_end)
            state <= ST_DRAIN;
        end
        ST_SWEEP: begin
          if (sweep_end)
            state <= ST_DRAIN;
        end
        ST_TAGS: begin
          if (sweep_ready & (tag_row == 8'd255))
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
