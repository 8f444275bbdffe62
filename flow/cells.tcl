# cell lists for every stage; patterns match all three threshold flavours

# barred everywhere
# weak and fractional drives crowd the pins, DFFHQx4 has no scan twin,
# and delay cells (HB*xp67) are held back for hold repair
# negative-edge flops and latches would stay out of the chains, since the swap pairs only DFFHQN
set cells_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFLQNx*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}

# synthesis alone
# scan flops are swapped in after the floorplan, and the async-reset flop is for synchronizers only
set cells_dont_use_synthesis [concat $cells_dont_use {
    SDFHx*_ASAP7_75t_*
    SDFLx*_ASAP7_75t_*
}]

# hold repair, delay cells alone, RVT for the most delay per area
set cells_hold {
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

# a buffer after a delay cell that drives a long net
set cells_hold_slew_buffer BUFx4_ASAP7_75t_R

# hold at input ports: the smallest delay cell, one at a time, and what it costs a setup path at SS
# (38 ps seen on a single load, taken with some room)
set cells_hold_port HB1xp67_ASAP7_75t_R
set cells_hold_port_setup_cost 45

# clock tree: drive 4 or more, low threshold
# LVT gives faster edges than RVT at the slow corner, and the specification limits only SLVT
set cells_clock_buffers {
    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set cells_clock_inverters {
    INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L
}
set cells_clock_gates {ICGx*_ASAP7_75t_*}

# scan
# SDFH has only QN, like the DFFHQN that synthesis maps to, so the swap keeps the output pin
set cells_scan_swap {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set cells_scan_enable_buffer BUFx4_ASAP7_75t_R

set cells_tie_high {TIEHIx1_ASAP7_75t_R H}
set cells_tie_low {TIELOx1_ASAP7_75t_R L}
# fill, in each flavour, since a gap takes the implant of the cells beside it
set cells_fill {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend cells_fill ${cell}_ASAP7_75t_$flavour
    }
}
