module iru_config (
  input              clk,
  input              rst,

  input              cfg_wr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [127:0] cfg_wr_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [5:0]   inject_take,

  output reg [15:0]  cfg_slot_valid,
  output reg [255:0] cfg_slot_did,
  output reg [319:0] cfg_slot_gtb,
  output reg [575:0] cfg_slot_s2b,
  output reg [35:0]  cfg_htb,
  output reg [5:0]   cfg_inject_arm
);

  localparam OP_SLOT   = 4'd8;
  localparam OP_HOST   = 4'd9;
  localparam OP_INJECT = 4'd10;

  wire [3:0] opcode = cfg_wr_cmd[3:0];
  wire [3:0] slot   = cfg_wr_cmd[11:8];
  wire [2:0] array  = cfg_wr_cmd[10:8];

  wire slot_write   = cfg_wr_valid & (opcode == OP_SLOT);
  wire host_write   = cfg_wr_valid & (opcode == OP_HOST);
  wire inject_write = cfg_wr_valid & (opcode == OP_INJECT);

  // domain slots
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_slot
      always @(posedge clk) begin
        if (rst) begin
          cfg_slot_valid[s]      <= 1'b0;
          cfg_slot_did[16*s+:16] <= 16'd0;
          cfg_slot_gtb[20*s+:20] <= 20'd0;
          cfg_slot_s2b[36*s+:36] <= 36'd0;
        end else if (slot_write && slot == s[3:0]) begin
          cfg_slot_valid[s]      <= cfg_wr_cmd[12];
          cfg_slot_did[16*s+:16] <= cfg_wr_cmd[31:16];
          cfg_slot_gtb[20*s+:20] <= cfg_wr_cmd[51:32];
          cfg_slot_s2b[36*s+:36] <= cfg_wr_cmd[99:64];
        end
      end
    end
  endgenerate

  // host table base
  always @(posedge clk) begin
    if (rst)
      cfg_htb <= 36'd0;
    else if (host_write)
      cfg_htb <= cfg_wr_cmd[99:64];
  end

  // error injection
  // A new injection replaces an armed one, and wins over a write that takes
  // the old arm in the same cycle. Codes 6 and 7 arm nothing.
  reg [5:0] arm_new;
  always @* begin
    case (array)
      3'd0:    arm_new = 6'b000001;
      3'd1:    arm_new = 6'b000010;
      3'd2:    arm_new = 6'b000100;
      3'd3:    arm_new = 6'b001000;
      3'd4:    arm_new = 6'b010000;
      3'd5:    arm_new = 6'b100000;
      default: arm_new = 6'b000000;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_inject_arm <= 6'd0;
    end else if (inject_write) begin
      cfg_inject_arm <= arm_new;
    end else begin
      cfg_inject_arm <= cfg_inject_arm & ~inject_take;
    end
  end

endmodule
