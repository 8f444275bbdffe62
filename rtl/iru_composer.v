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

  localparam [1:0] ST_IDLE    = 2'd0;
  localparam [1:0] ST_CONTEXT = 2'd1;
  localparam [1:0] ST_INSTALL = 2'd2;
  localparam [1:0] ST_FAULT   = 2'd3;

  localparam [3:0] REASON_HOST    = 4'd6;
  localparam [3:0] REASON_HOST_RSVD = 4'd8;
  localparam [3:0] REASON_CONTEXT = 4'd10;

  reg  [1:0]   state;

  // request, taken when the walker hands it over
  reg  [6:0]   walk;
  reg  [3:0]   reason;
  reg  [31:0]  key;
  reg  [3:0]   slot;
  reg  [41:0]  host_pda;
  reg  [7:0]   host_nvec;
  reg  [31:0]  host_dest;
  reg          host_urgent;
  reg          host_absent;
  reg          host_reserved;

  // context fields, taken one cycle later
  reg  [15:0]  rid;
  reg  [7:0]   guest_vector;
  reg  [11:0]  vcpu;
  reg  [15:0]  source_id;
  reg  [1:0]   source_type;
  reg  [19:0]  page;
  reg  [3:0]   result;
  reg  [1:0]   report;
  reg          fault_sent;

  assign cmp_ready = (state == ST_IDLE);

  wire take = cmp_valid & cmp_ready;

  always @(posedge clk) begin
    if (take) begin
      walk          <= cmp_walk;
      reason        <= cmp_reason;
      key           <= cmp_key;
      slot          <= cmp_slot;
      host_pda      <= cmp_host[111:70];
      host_nvec     <= cmp_host[15:8];
      host_dest     <= cmp_host[47:16];
      host_urgent   <= cmp_host[1];
      host_absent   <= ~cmp_host[0];
      host_reserved <= (|cmp_host[7:2]) | (|cmp_host[69:48]) | (|cmp_host[127:112]);
    end
  end

  // context checks; half 1 is read only for a host entry
  wire        composing   = (reason == 4'd0);
  wire        half0_bad   = ~^ctx_rdata[63:0];
  wire        half1_bad   = composing & ~^ctx_rdata[127:64];
  wire [19:0] slot_gtb    = cfg_slot_gtb[20*slot+:20];

  reg  [3:0]  checked;

  always @* begin
    if (half0_bad | half1_bad)
      checked = REASON_CONTEXT;
    else if (~composing)
      checked = reason;
    else if (host_absent)
      checked = REASON_HOST;
    else if (host_reserved)
      checked = REASON_HOST_RSVD;
    else
      checked = 4'd0;
  end

  always @(posedge clk) begin
    if (state == ST_CONTEXT) begin
      rid          <= ctx_rdata[15:0];
      guest_vector <= ctx_rdata[71:64];
      vcpu         <= ctx_rdata[83:72];
      source_id    <= ctx_rdata[103:88];
      source_type  <= ctx_rdata[105:104];
      page         <= slot_gtb + {12'd0, key[15:8]};
      result       <= checked;
    end
  end

  // events: parity reports of either half, then the fault record
  wire        event_taken = evt_valid & evt_ready;
  wire        report_next = report[0] | report[1];
  wire        report_half = ~report[0];
  wire        fault_done  = (state == ST_FAULT) & fault_sent & event_taken;
  wire        load_event  = (state == ST_FAULT) & ~fault_sent & (~evt_valid | evt_ready);

  always @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE:    if (take) state <= ST_CONTEXT;
        ST_CONTEXT: state <= (checked == 4'd0) ? ST_INSTALL : ST_FAULT;
        ST_INSTALL: if (inst_ready) state <= ST_IDLE;
        default:    if (fault_done) state <= ST_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      report     <= 2'd0;
      fault_sent <= 1'b0;
    end else if (state == ST_CONTEXT) begin
      report     <= {half1_bad, half0_bad};
      fault_sent <= 1'b0;
    end else if (load_event) begin
      if (report_next)
        report <= {report[1] & report[0], 1'b0};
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
      evt_data <= report_next ? {4'd2, 4'd4, 7'd0, report_half, 8'd0, 1'b0, walk, 32'd0}
                              : {4'd1, result, key, rid, 8'd0};
  end

  // install
  assign inst_valid = (state == ST_INSTALL);
  assign inst_walk  = walk;
  assign inst_key   = key;
  assign inst_rid   = rid;
  assign inst_gkey  = {key[31:16], page};
  assign inst_hkey  = {slot, vcpu};
  assign inst_entry = {18'd0, source_type, source_id, host_urgent, host_dest, host_nvec, guest_vector, host_pda};

  // the walk ends once its fault record has been taken
  assign walk_end_valid  = fault_done;
  assign walk_end_walk   = walk;
  assign walk_end_reason = result;

endmodule
