module iru_composer (
  input              clk,
  input              rst,

  // walk results from the walker, context word one cycle later
  input              cmp_valid,
  output             cmp_ready,
  input      [6:0]   cmp_walk,
  input      [3:0]   cmp_reason,
  input      [31:0]  cmp_key,
  input      [3:0]   cmp_slot,
  input      [127:0] cmp_host,
  input      [127:0] ctx_rdata,
  input      [319:0] cfg_slot_gtb,

  // install request to the lookup
  output             inst_valid,
  input              inst_ready,
  output     [6:0]   inst_walk,
  output     [31:0]  inst_key,
  output     [126:0] inst_entry,
  output     [15:0]  inst_rid,
  output     [35:0]  inst_gkey,
  output     [15:0]  inst_hkey,

  // walk end to the tracker
  output             walk_end_valid,
  output     [6:0]   walk_end_walk,
  output     [3:0]   walk_end_reason,

  // fault records and context parity reports
  output reg         evt_valid,
  input              evt_ready,
  output reg [63:0]  evt_data
);

  localparam [3:0] REASON_HOST      = 4'd6;
  localparam [3:0] REASON_HOST_RSVD = 4'd8;
  localparam [3:0] REASON_CONTEXT   = 4'd10;

  // Two slots, so that the walker can hand over the next result while an
  // install waits for the lookup. A slot is filled over two cycles: the
  // request, then the context word read for it.
  reg  [1:0]   full;
  reg          write_slot;
  reg          read_slot;
  reg          context_due;
  reg          context_slot;

  reg  [6:0]   walk          [0:1];
  reg  [3:0]   reason        [0:1];
  reg  [31:0]  key           [0:1];
  reg  [3:0]   slot          [0:1];
  reg  [82:0]  host_fields   [0:1];
  reg          host_absent   [0:1];
  reg          host_reserved [0:1];
  reg  [15:0]  rid           [0:1];
  reg  [37:0]  guest_fields  [0:1];
  reg  [19:0]  page          [0:1];
  reg  [1:0]   context_bad   [0:1];

  assign cmp_ready = ~full[write_slot];

  wire take = cmp_valid & cmp_ready;

  always @(posedge clk) begin
    if (take) begin
      walk[write_slot]          <= cmp_walk;
      reason[write_slot]        <= cmp_reason;
      key[write_slot]           <= cmp_key;
      slot[write_slot]          <= cmp_slot;
      host_fields[write_slot]   <= {cmp_host[111:70], cmp_host[47:16], cmp_host[15:8], cmp_host[1]};
      host_absent[write_slot]   <= ~cmp_host[0];
      host_reserved[write_slot] <= (|cmp_host[7:2]) | (|cmp_host[69:48]) | (|cmp_host[127:112]);
    end
  end

  // context word; half 1 is checked only for a host entry
  wire        context_composing = (reason[context_slot] == 4'd0);
  wire [19:0] context_gtb       = cfg_slot_gtb[20*slot[context_slot]+:20];

  always @(posedge clk) begin
    if (context_due) begin
      rid[context_slot]          <= ctx_rdata[15:0];
      guest_fields[context_slot] <= {ctx_rdata[105:104], ctx_rdata[103:88], ctx_rdata[83:72], ctx_rdata[71:64]};
      page[context_slot]         <= context_gtb + {12'd0, key[context_slot][15:8]};
      context_bad[context_slot]  <= {context_composing & ~^ctx_rdata[127:64], ~^ctx_rdata[63:0]};
    end
  end

  // outcome of the oldest slot
  wire        head_ready = full[read_slot] & ~(context_due & (context_slot == read_slot));
  wire [1:0]  head_bad   = context_bad[read_slot];
  wire [3:0]  head_reason = reason[read_slot];
  reg  [3:0]  result;

  always @* begin
    if (|head_bad)
      result = REASON_CONTEXT;
    else if (head_reason != 4'd0)
      result = head_reason;
    else if (host_absent[read_slot])
      result = REASON_HOST;
    else if (host_reserved[read_slot])
      result = REASON_HOST_RSVD;
    else
      result = 4'd0;
  end

  // events: parity reports of either half, then the fault record
  reg  [1:0]  reported;
  reg         fault_sent;

  wire        faulting    = head_ready & (result != 4'd0);
  wire [1:0]  report      = head_bad & ~reported;
  wire        report_half = ~report[0];
  wire        event_taken = evt_valid & evt_ready;
  wire        load_event  = faulting & ~fault_sent & (~evt_valid | evt_ready);
  wire        fault_done  = faulting & fault_sent & event_taken;
  wire        installed   = inst_valid & inst_ready;
  wire        release_head = fault_done | installed;

  always @(posedge clk) begin
    if (rst) begin
      reported   <= 2'd0;
      fault_sent <= 1'b0;
    end else if (release_head) begin
      reported   <= 2'd0;
      fault_sent <= 1'b0;
    end else if (load_event) begin
      if (report != 2'd0)
        reported <= reported | (report[0] ? 2'b01 : 2'b10);
      else
        fault_sent <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      evt_valid <= 1'b0;
    else if (load_event)
      evt_valid <= 1'b1;
    else if (event_taken)
      evt_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (load_event)
      evt_data <= (report != 2'd0) ? {4'd2, 4'd4, 7'd0, report_half, 8'd0, 1'b0, walk[read_slot], 32'd0}
                                   : {4'd1, result, key[read_slot], rid[read_slot], 8'd0};
  end

  // slot bookkeeping
  always @(posedge clk) begin
    if (rst) begin
      full        <= 2'd0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      context_due <= 1'b0;
    end else begin
      context_due <= take;
      if (take)
        write_slot <= ~write_slot;
      if (release_head)
        read_slot <= ~read_slot;
      full <= (full | ({1'b0, take} << write_slot)) & ~({1'b0, release_head} << read_slot);
    end
    context_slot <= write_slot;
  end

  // install
  wire [82:0] head_host  = host_fields[read_slot];
  wire [37:0] head_guest = guest_fields[read_slot];

  assign inst_valid = head_ready & (result == 4'd0);
  assign inst_walk  = walk[read_slot];
  assign inst_key   = key[read_slot];
  assign inst_rid   = rid[read_slot];
  assign inst_gkey  = {key[read_slot][31:16], page[read_slot]};
  assign inst_hkey  = {slot[read_slot], head_guest[19:8]};
  assign inst_entry = {18'd0, head_guest[37:36], head_guest[35:20], head_host[0], head_host[40:9], head_host[8:1], head_guest[7:0], head_host[82:41]};

  // the walk ends once its fault record has been taken
  assign walk_end_valid  = fault_done;
  assign walk_end_walk   = walk[read_slot];
  assign walk_end_reason = result;

endmodule
