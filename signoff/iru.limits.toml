kind = "block"
kit = "asap7"

# about 85,000 cells are planned; the size check allows 1.5 times this,
# twice the plan, since synthesis settings alone move the count by half
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power, 2 mW a 256-word macro and 0.8 mW a smaller one
[power.macro_mw]
fakeram7_256x34 = 2.0
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0
fakeram_32x46 = 0.8
fakeregfile_128x64 = 0.8

# core clock, 1.15 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.0261]

# fabric clock, 800 MHz
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# intake
[[timing.port]]
name = ["msi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# interrupt controller
[[timing.port]]
name = ["irq_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# coherent fabric
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 10.0

# command stream
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# tester side: scan ports, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# miss throughput: walk entries in use times cycles between completed misses
# stays within 640, one miss every 10 cycles at 64 entries
[[goal]]
figure = "miss_occupancy_cycles"
value = "bench_walk_entries * bench_miss_interval_cycles"
max = 640.0

# hit throughput: the intake takes every MSI at the full fabric rate
[[goal]]
figure = "bench_hit_accept_pct"
min = 99.0

# outline: 62% starting utilization at 1.3:1 for the netlist of the reverse map's
# third design (103,250 cells, about 295.0 x 226.8 um)
[[goal]]
figure = "die_area_um2"
max = 67100.0
