# intake fifo crossings
# Gray pointers, the fifo words behind them and the reset handshake cross between clk and fab_clk.
# Each path is bounded by one core period (of the functional clock, in shift mode too), so that the bits of a pointer reach their synchronizer
# within one capture cycle of each other. Hold is not checked, because the synchronizers take any arrival.

# fab_clk to clk, bounded by one core period
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk] $core_period
# fab_clk to clk, no hold check behind a synchronizer
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
# clk to fab_clk, bounded by one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk] $core_period
# clk to fab_clk, no hold check behind a synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# asynchronous reset inputs
# Assertion reaches the reset synchronizers' clear pins within half a core period,
# and release is synchronized there.
set_max_delay -ignore_clock_latency -from $resets $core_half_period
# the reset synchronizers take any arrival, so no hold check
set_false_path -hold -from $resets
