module iru_tracker #(
  parameter WALK_ENTRIES = 64
) (
  input              clk,
  input              rst,
  input              scan_en,

  // misses from the lookup, answered in the next cycle
  input              miss_valid,
  input      [31:0]  miss_key,
  input      [15:0]  miss_rid,
  input              miss_reserved,
  input              reserve_release,
  input              wake_full,
  output             wake_room,
  output reg         park_valid,
  output reg         park_full,
  output reg [6:0]   park_walk,

  // frees, one cycle after the entry is released
  output reg         free_valid,
  output reg [6:0]   free_walk,
  output reg         end_valid,
  output reg [6:0]   end_walk,
  output reg [3:0]   end_reason,

  // install write cycle
  input              write_valid,
  input      [6:0]   write_walk,
  output             write_drop,

  // walker
  output             walk_start_valid,
  input              walk_start_ready,
  output     [6:0]   walk_start_walk,
  output     [31:0]  walk_start_key,
  output     [15:0]  walk_start_rid,
  input              walk_gkey_valid,
  input      [6:0]   walk_gkey_walk,
  input      [35:0]  walk_gkey,
  input              walk_hkey_valid,
  input      [6:0]   walk_hkey_walk,
  input      [15:0]  walk_hkey,
  output     [95:0]  trk_stale,
  input              walk_restart_valid,
  input      [6:0]   walk_restart_walk,

  // composer
  input              walk_end_valid,
  input      [6:0]   walk_end_walk,
  input      [3:0]   walk_end_reason,

  // invalidation broadcast
  input              bcast_valid,
  input      [1:0]   bcast_class,
  input      [35:0]  bcast_key,
  input      [1:0]   bcast_did_valid,
  input              bcast_next
);

  localparam N = WALK_ENTRIES;
  localparam AW = $clog2(N);
  localparam [6:0] LAST = 7'(N - 1);
  localparam [7:0] ENTRIES = 8'(N);

  localparam [1:0] CLASS_PAGE   = 2'd0;
  localparam [1:0] CLASS_HOST   = 2'd1;
  localparam [1:0] CLASS_DOMAIN = 2'd2;
  localparam [1:0] CLASS_ALL    = 2'd3;

  integer i;

  reg  [N-1:0] allocated;
  reg  [N-1:0] stale;
  reg  [N-1:0] gkey_written;
  reg  [N-1:0] hkey_written;
  wire [31:0]  entry_key  [0:N-1];

  // broadcast compare, every entry
  wire [N-1:0] bcast_match;
  reg  [N-1:0] bcast_match_ahead;
  wire [N-1:0] bcast_hit    = {N{bcast_valid}} & bcast_match;
  wire         class_page   = (bcast_class == CLASS_PAGE);
  wire         class_host   = (bcast_class == CLASS_HOST);
  wire         class_domain = (bcast_class == CLASS_DOMAIN);
  wire         class_all    = (bcast_class == CLASS_ALL);

  // miss merge compare
  wire [N-1:0] miss_hit;

  // lowest free entry
  wire [N-1:0] free_vector = ~allocated;
  wire [N-1:0] free_lowest = free_vector & (~free_vector + {{(N-1){1'b0}}, 1'b1});
  reg  [6:0]   free_index;
  reg  [6:0]   hit_index;

  always @* begin
    free_index = 7'd0;
    hit_index  = 7'd0;
    for (i = 0; i < N; i = i + 1) begin
      free_index = free_index | ({7{free_lowest[i]}} & i[6:0]);
      hit_index  = hit_index | ({7{miss_hit[i]}} & i[6:0]);
    end
  end

  // allocation: a miss without a reservation leaves the reserved entries
  reg  [7:0] free_count;
  reg  [7:0] reserved_count;

  wire merged    = |miss_hit;
  wire spare     = (free_count > reserved_count);
  wire room      = miss_reserved ? (free_count != 8'd0) : spare;
  wire allocate  = miss_valid & ~merged & room;
  wire [N-1:0] allocate_onehot = {N{allocate}} & free_lowest;

  // A full-tracker waiter is woken whenever free entries exceed the
  // reservations, so a wake whose lookup then hits or follows is made good
  // by the next one. None is woken while an unreserved miss may take the spare entry.
  assign wake_room = spare & ~(miss_valid & ~miss_reserved);

  always @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= miss_valid & ~allocate;
    end
    park_full <= ~merged;
    park_walk <= merged ? hit_index : free_index;
  end

  // frees
  wire installed = write_valid & ~write_drop;

  always @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      end_valid  <= 1'b0;
    end else begin
      free_valid <= installed;
      end_valid  <= walk_end_valid;
    end
    free_walk  <= write_walk;
    end_walk   <= walk_end_walk;
    end_reason <= walk_end_reason;
  end

  // counts seen by allocation, a free counted once the lookup hears of it
  wire [7:0] free_kept  = free_count + {7'd0, free_valid} + {7'd0, end_valid};
  wire [7:0] free_taken = free_kept - 8'd1;

  // both sums are ready before the merge compare, which only selects one
  always @(posedge clk) begin
    if (rst) begin
      free_count     <= ENTRIES;
      reserved_count <= 8'd0;
    end else begin
      free_count     <= allocate ? free_taken : free_kept;
      reserved_count <= reserved_count + {7'd0, wake_full} - {7'd0, reserve_release};
    end
  end

  // entries
  genvar e;
  generate
    for (e = 0; e < N; e = e + 1) begin : g_entry
      wire        key_clk;
      wire        gkey_clk;
      wire        hkey_clk;
      reg  [31:0] key;
      reg  [19:0] page;
      reg  [15:0] hkey;

      wire gkey_load = walk_gkey_valid & (walk_gkey_walk == e);
      wire hkey_load = walk_hkey_valid & (walk_hkey_walk == e);
      wire restarted = walk_restart_valid & (walk_restart_walk == e);
      wire released  = (installed & (write_walk == e)) | (walk_end_valid & (walk_end_walk == e));

      iru_clock_gate u_key_gate (
        .clk     (clk),
        .en      (allocate_onehot[e]),
        .test_en (scan_en),
        .gclk    (key_clk)
      );

      iru_clock_gate u_gkey_gate (
        .clk     (clk),
        .en      (gkey_load),
        .test_en (scan_en),
        .gclk    (gkey_clk)
      );

      iru_clock_gate u_hkey_gate (
        .clk     (clk),
        .en      (hkey_load),
        .test_en (scan_en),
        .gclk    (hkey_clk)
      );

      always @(posedge key_clk) begin
        key <= miss_key;
      end

      // the domain half of the guest-page key is the lookup key's
      always @(posedge gkey_clk) begin
        page <= walk_gkey[19:0];
      end

      always @(posedge hkey_clk) begin
        hkey <= walk_hkey;
      end

      assign entry_key[e]  = key;

      assign miss_hit[e]    = allocated[e] & (key == miss_key);
      assign bcast_match[e] = allocated[e] & (class_all
                          | (class_page & gkey_written[e] & ({key[31:16], page} == bcast_key))
                          | (class_host & hkey_written[e] & (hkey == bcast_key[15:0]))
                          | (class_domain & bcast_did_valid[0] & (key[31:16] == bcast_key[15:0]))
                          | (class_domain & bcast_did_valid[1] & (key[31:16] == bcast_key[31:16])));

      // a broadcast in the cycle of a restart marks the walk again
      always @(posedge clk) begin
        if (rst) begin
          allocated[e]    <= 1'b0;
          stale[e]        <= 1'b0;
          gkey_written[e] <= 1'b0;
          hkey_written[e] <= 1'b0;
        end else begin
          if (allocate_onehot[e])
            allocated[e] <= 1'b1;
          else if (released)
            allocated[e] <= 1'b0;
          if (bcast_hit[e])
            stale[e] <= 1'b1;
          else if (allocate_onehot[e] | restarted)
            stale[e] <= 1'b0;
          if (allocate_onehot[e] | restarted)
            gkey_written[e] <= 1'b0;
          else if (gkey_load)
            gkey_written[e] <= 1'b1;
          if (allocate_onehot[e] | restarted)
            hkey_written[e] <= 1'b0;
          else if (hkey_load)
            hkey_written[e] <= 1'b1;
        end
      end
    end
  endgenerate

  assign trk_stale = 96'(stale);

  // The install's walk is known cycles before its write, and the key of a
  // broadcast two cycles before it, so the drop is taken from registers.
  // The keys of an installing walk stay put, and it is neither allocated nor
  // restarted, so no clear of its stale bit is missed.
  wire [AW-1:0] write_index = write_walk[AW-1:0];
  reg           drop_ahead;

  always @(posedge clk) begin
    bcast_match_ahead <= bcast_match;
    drop_ahead        <= stale[write_index] | ((bcast_valid | bcast_next) & bcast_match_ahead[write_index]);
  end

  assign write_drop = write_valid & drop_ahead;

  // walks waiting to start, in allocation order, behind a head register
  reg  [22:0]  start_queue [0:N-1];
  reg  [6:0]   start_write;
  reg  [6:0]   start_read;
  reg  [7:0]   start_count;
  reg          start_push;
  reg  [6:0]   start_push_walk;
  reg  [15:0]  start_push_rid;
  reg          head_valid;
  reg  [6:0]   head_walk;
  reg  [15:0]  head_rid;

  wire start_pop   = head_valid & walk_start_ready;
  wire head_load   = ~head_valid | start_pop;
  wire queue_empty = (start_count == 8'd0);
  wire queue_pop   = head_load & ~queue_empty;
  wire queue_push  = start_push & ~(head_load & queue_empty);

  always @(posedge clk) begin
    if (rst)
      start_push <= 1'b0;
    else
      start_push <= allocate;
    start_push_walk <= free_index;
    start_push_rid  <= miss_rid;
  end

  always @(posedge clk) begin
    if (rst) begin
      start_write <= 7'd0;
      start_read  <= 7'd0;
      start_count <= 8'd0;
    end else begin
      if (queue_push)
        start_write <= (start_write == LAST) ? 7'd0 : start_write + 7'd1;
      if (queue_pop)
        start_read <= (start_read == LAST) ? 7'd0 : start_read + 7'd1;
      start_count <= start_count + {7'd0, queue_push} - {7'd0, queue_pop};
    end
  end

  always @(posedge clk) begin
    if (queue_push)
      start_queue[start_write[AW-1:0]] <= {start_push_walk, start_push_rid};
  end

  wire [22:0] start_head = start_queue[start_read[AW-1:0]];

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= ~queue_empty | start_push;
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      head_walk <= start_head[22:16];
      head_rid  <= start_head[15:0];
    end else if (head_load & start_push) begin
      head_walk <= start_push_walk;
      head_rid  <= start_push_rid;
    end
  end

  assign walk_start_valid = head_valid;
  assign walk_start_walk  = head_walk;
  assign walk_start_rid   = head_rid;
  assign walk_start_key   = entry_key[head_walk[AW-1:0]];

endmodule
