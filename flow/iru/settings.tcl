# die
set die_utilization 0.62
set die_aspect 1.3
set die_core_space 1.08

# process monitor keep-out, southeast corner of the die
set keepout_size 40.0
set keepout_layers {M1 M2 M3 M4}

# macros
# rows stay this far from macros; channels are between the pin edges of a facing pair
set macro_halo 2.0
set macro_channel_east 10.0
set macro_column_gap 4.0
set macro_stack_gap 1.08
set macro_keepout_gap 10.0
set macro_edge_gap_east 12.0

# reverse-map block: its channel width, the seam between its tiers, and where it stands between the west edge (0) and the keep-out (1)
set macro_channel_reverse_map 24.0
set reverse_map_seam 10.8
set reverse_map_west 0.5

# pins, horizontal edges on M5 and vertical edges on M6, above the macros' blockages
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M6
set test_pin_span 20.0

# placement
set place_density 0.72

# supply: bumps on M9 at this pitch for each rail, slow-corner voltage for the flow's own drop analysis
set feed_pitch 40.0
set feed_size 2.0
set supply_volts 0.63

# macro power for the drop analysis, in watts
set macro_power {
    fakeram7_256x34 2.0e-3
    fakeram_256x128 2.0e-3
    fakeram_256x64 2.0e-3
    fakeram_32x46 0.8e-3
    fakeregfile_128x64 0.8e-3
}

# clock tree
# The slew aim leaves room under sign-off's 60 ps at clock pins, which is read at the typical corner.
set cells_clock_root BUFx24_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
set clock_slew_limit 60
