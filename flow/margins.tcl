# setup margins by stage, in ps, the same for every block

# placement: clocks are still ideal and wires are estimated without detours,
# so repair aims past the tree's skew and the global router's detours
set margin_setup_place 40

# clock tree: skew is real now, and what is left covers detours and coupling at global route
set margin_setup_cts 25

# global route: left for the difference between the router's estimate and extraction,
# which the correlation target bounds at 30 ps on the worst endpoints
set margin_setup_grt 15

# hold at every stage: flat timing at a top level has read 4 to 6 ps worse than the block alone
set margin_hold 10
