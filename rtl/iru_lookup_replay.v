module iru_lookup_replay (
  input         clk,
  input         rst,
  input         scan_en,

  // park a lookup
  input         park_valid,
  input         park_now,
  input         park_full,
  input  [6:0]  park_walk,
  input  [31:0] park_key,
  input  [15:0] park_rid,
  input  [15:0] park_data_hi,

  // tracker entry freed
  input         free_valid,
  input  [6:0]  free_walk,

  // lowest ready entry back to cycle 0
  output        out_valid,
  input         out_take,
  output [31:0] out_key,
  output [15:0] out_rid,
  output [15:0] out_data_hi
);

  localparam ENTRIES = 16;

  reg  [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] ready;
  reg  [ENTRIES-1:0] wait_full;
  reg  [6:0]         wait_walk [0:ENTRIES-1];
  wire [64*ENTRIES-1:0] payloads;

  // lowest free entry takes the park
  reg  [3:0] park_slot;
  reg  [3:0] out_slot;
  reg        out_found;
  integer    k;

  always @* begin
    park_slot = 4'd0;
    for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
      if (~valid[k])
        park_slot = k[3:0];
    end
  end

  always @* begin
    out_slot  = 4'd0;
    out_found = 1'b0;
    for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
      if (ready[k]) begin
        out_slot  = k[3:0];
        out_found = 1'b1;
      end
    end
  end

  // A park in the cycle that frees its walk must come back ready, or it
  // would wait for a free that has already happened.
  wire park_woken = park_now | (free_valid & (park_full | (park_walk == free_walk)));

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire        gclk;
      wire        parked = park_valid & (park_slot == i);
      wire        taken  = out_take & (out_slot == i);
      wire        woken  = free_valid & (wait_full[i] | (wait_walk[i] == free_walk));
      reg  [63:0] stored;

      always @(posedge clk) begin
        if (rst) begin
          valid[i] <= 1'b0;
          ready[i] <= 1'b0;
        end else if (parked) begin
          valid[i] <= 1'b1;
          ready[i] <= park_woken;
        end else if (taken) begin
          valid[i] <= 1'b0;
          ready[i] <= 1'b0;
        end else if (valid[i] & woken) begin
          ready[i] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (parked) begin
          wait_full[i] <= park_full;
          wait_walk[i] <= park_walk;
        end
      end

      iru_clock_gate u_gate (
        .clk     (clk),
        .en      (parked),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        stored <= {park_data_hi, park_rid, park_key};
      end

      assign payloads[64*i+:64] = stored;
    end
  endgenerate

  wire [63:0] out_payload = payloads[64*out_slot+:64];

  assign out_valid   = out_found;
  assign out_key     = out_payload[31:0];
  assign out_rid     = out_payload[47:32];
  assign out_data_hi = out_payload[63:48];

endmodule
