module iru_lookup_replay (
  input         clk,
  input         rst,
  input         scan_en,

  // park a lookup, in its own entry when it was replayed
  input         park_valid,
  input         park_reuse,
  input  [3:0]  park_index,
  input         park_now,
  input  [3:0]  park_fault,
  input         park_full,
  input  [6:0]  park_walk,
  input  [31:0] park_key,
  input  [7:0]  park_set,
  input  [15:0] park_rid,

  // a replayed lookup resolved without parking
  input         release_valid,
  input  [3:0]  release_index,

  // tracker entries freed by an install and by a walk's end
  input         free_valid,
  input  [6:0]  free_walk,
  input         end_valid,
  input  [6:0]  end_walk,
  input  [3:0]  end_reason,

  // full-tracker entries woken this cycle, each holding a reservation
  input         wake_room,
  output        wake_full,

  // oldest ready entry back to cycle 0
  output        out_valid,
  input         out_take,
  output [3:0]  out_index,
  output [31:0] out_key,
  output [7:0]  out_set,
  output [15:0] out_rid,
  output [3:0]  out_fault,
  output        out_reserved
);

  localparam ENTRIES = 16;
  localparam [3:0] REASON_CONTEXT = 4'd10;

  reg  [ENTRIES-1:0]    valid;
  reg  [ENTRIES-1:0]    ready;
  reg  [ENTRIES-1:0]    flight;
  reg  [ENTRIES-1:0]    wait_full;
  reg  [ENTRIES-1:0]    reserved;
  reg  [6:0]            wait_walk [0:ENTRIES-1];
  reg  [3:0]            fault [0:ENTRIES-1];
  reg  [ENTRIES-1:0]    older [0:ENTRIES-1];
  wire [56*ENTRIES-1:0] payloads;

  // a new park takes the lowest free entry
  reg  [3:0] free_slot;
  integer    k;

  always @* begin
    free_slot = 4'd0;
    for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
      if (~valid[k])
        free_slot = k[3:0];
    end
  end

  wire [3:0] park_slot = park_reuse ? park_index : free_slot;

  // a walk that ends in a fault passes its record to its followers, except
  // after a context error, which loses the payload and needs a new walk
  wire end_fault = end_valid & (end_reason != REASON_CONTEXT);

  wire       park_freed = free_valid & ~park_full & (park_walk == free_walk);
  wire       park_ended = end_valid & ~park_full & (park_walk == end_walk);
  wire       park_ready = park_now | park_freed | park_ended;
  wire [3:0] park_reason = park_now ? park_fault
                         : (park_ended & end_fault) ? end_reason
                         : 4'd0;

  // full-tracker waiters: the oldest is woken while the tracker has a spare entry
  wire [ENTRIES-1:0] waiting = valid & ~ready & ~flight & wait_full;

  reg  [ENTRIES-1:0] oldest_waiting;
  reg  [ENTRIES-1:0] oldest_ready;
  integer a;
  integer b;

  always @* begin
    for (a = 0; a < ENTRIES; a = a + 1) begin
      oldest_waiting[a] = waiting[a];
      oldest_ready[a]   = ready[a];
      for (b = 0; b < ENTRIES; b = b + 1) begin
        if (older[b][a] & waiting[b])
          oldest_waiting[a] = 1'b0;
        if (older[b][a] & ready[b])
          oldest_ready[a] = 1'b0;
      end
    end
  end

  assign wake_full = wake_room & (|waiting);

  reg  [3:0] out_slot;

  always @* begin
    out_slot = 4'd0;
    for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
      if (oldest_ready[k])
        out_slot = k[3:0];
    end
  end

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire        gclk;
      wire        parked   = park_valid & (park_slot == i);
      wire        fresh    = parked & ~park_reuse;
      wire        taken    = out_take & (out_slot == i);
      wire        released = release_valid & (release_index == i);
      wire        by_free  = free_valid & ~wait_full[i] & (wait_walk[i] == free_walk);
      wire        by_end   = end_valid & ~wait_full[i] & (wait_walk[i] == end_walk);
      wire        by_full  = wake_full & oldest_waiting[i];
      reg  [55:0] stored;

      always @(posedge clk) begin
        if (rst) begin
          valid[i]  <= 1'b0;
          ready[i]  <= 1'b0;
          flight[i] <= 1'b0;
        end else if (parked) begin
          valid[i]  <= 1'b1;
          ready[i]  <= park_ready;
          flight[i] <= 1'b0;
        end else if (released) begin
          valid[i]  <= 1'b0;
          ready[i]  <= 1'b0;
          flight[i] <= 1'b0;
        end else if (taken) begin
          ready[i]  <= 1'b0;
          flight[i] <= 1'b1;
        end else if (valid[i] & ~flight[i] & ~ready[i] & (by_free | by_end | by_full)) begin
          ready[i] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (parked) begin
          wait_full[i] <= park_full;
          wait_walk[i] <= park_walk;
          fault[i]     <= park_reason;
          reserved[i]  <= 1'b0;
        end else if (valid[i] & ~flight[i] & ~ready[i]) begin
          if (by_end & end_fault)
            fault[i] <= end_reason;
          if (by_full)
            reserved[i] <= 1'b1;
        end
      end

      // age order: a new entry is younger than every valid one
      always @(posedge clk) begin
        if (fresh)
          older[i] <= {ENTRIES{1'b0}};
        else if (park_valid & ~park_reuse)
          older[i][free_slot] <= valid[i];
      end

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (fresh),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        stored <= {park_set, park_rid, park_key};
      end

      assign payloads[56*i+:56] = {56{oldest_ready[i]}} & stored;
    end
  endgenerate

  // one-hot select of the oldest ready entry
  reg  [55:0] out_payload;
  reg  [3:0]  out_fault_or;
  reg         out_reserved_or;

  always @* begin
    out_payload     = 56'd0;
    out_fault_or    = 4'd0;
    out_reserved_or = 1'b0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      out_payload     = out_payload | payloads[56*k+:56];
      out_fault_or    = out_fault_or | ({4{oldest_ready[k]}} & fault[k]);
      out_reserved_or = out_reserved_or | (oldest_ready[k] & reserved[k]);
    end
  end

  assign out_valid    = |ready;
  assign out_index    = out_slot;
  assign out_key      = out_payload[31:0];
  assign out_rid      = out_payload[47:32];
  assign out_set      = out_payload[55:48];
  assign out_fault    = out_fault_or;
  assign out_reserved = out_reserved_or;

endmodule
