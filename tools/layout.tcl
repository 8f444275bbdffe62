# laypnr settings for every layout stage, sourced by the flow's set-up through LAYOUT_HOOK

# high effort took placed setup on iru from -124 ps to -63 ps for the same time
set_effort high

# Hold repair by default also pads ends that meet its margin narrowly. On the extracted wires of release
# 1.0's routed layout that took 3,186 buffers where 8 ends missed the margin, so the ECO mends only misses.
set router_hold_options {-hold_missed_only}

# laypnr slows a gate where several inputs switch together (set_joint_inputs 1, its default), which
# sign-off's timer does not: on the release layout it read clock-gate enables up to 56 ps and register
# and SRAM inputs up to 42 ps worse than sign-off on the same extraction. Each input is timed alone, as there.
set_joint_inputs 0

# Setup repair on global routes sizes every cell together by default, whichever ends fail: on a layout
# 2.6 ps under its margin it resized 16,205 cells, 11,156 of them to another threshold voltage. There it
# changes only cells of the failing paths.
set router_grt_setup_options {-few_cells}

# The ECO's setup repair works on a routed layout: it changes a few cells at a time and moves none.
set router_eco_setup_options {-few_cells -skip_cell_moves}
