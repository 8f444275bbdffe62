// Flops of the kit for the workload's gate-level run. The kit's models build each flop from a table
// primitive, which the simulator evaluates as logic within the time step, so a flop can take the value
// that another flop launched at the same clock edge. These sample at the edge instead.

`define POWER_DFFHQN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define POWER_SDFH(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

// both set and reset low gives QN low, as the kit's table does
`define POWER_DFFASRHQN(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_SL)

`POWER_SDFH(SDFHx1_ASAP7_75t_R)
`POWER_SDFH(SDFHx2_ASAP7_75t_R)
`POWER_SDFH(SDFHx3_ASAP7_75t_R)
`POWER_SDFH(SDFHx4_ASAP7_75t_R)
`POWER_SDFH(SDFHx1_ASAP7_75t_L)
`POWER_SDFH(SDFHx2_ASAP7_75t_L)
`POWER_SDFH(SDFHx3_ASAP7_75t_L)
`POWER_SDFH(SDFHx4_ASAP7_75t_L)
`POWER_SDFH(SDFHx1_ASAP7_75t_SL)
`POWER_SDFH(SDFHx2_ASAP7_75t_SL)
`POWER_SDFH(SDFHx3_ASAP7_75t_SL)
`POWER_SDFH(SDFHx4_ASAP7_75t_SL)

`POWER_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_R)
`POWER_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_L)
`POWER_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_SL)
