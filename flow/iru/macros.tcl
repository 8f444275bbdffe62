# Macros follow the data flow: shadow tags in the middle of the north row with the entry macros
# in pairs on both sides, the reverse map in a block of two tiers on the south edge, and the
# second-stage and walk-context macros on the east side above the keep-out. Each pair faces its pin
# edges across a logic channel.

set block [ord::get_db_block]

# instances by role and index, found by master and the index in their name (escapes dropped)
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} { dict set found $index $inst }
    }
    return $found
}
set tags [find_macros fakeram7_256x34 {u_lookup\.g_way\[(\d+)\]\.u_tag\.u_macro$}]
set entries [find_macros fakeram_256x128 {u_lookup\.g_way\[(\d+)\]\.u_entry\.u_macro$}]
set reverse_maps [find_macros fakeram_256x64 {u_inval\.g_way\[(\d+)\]\.u_rmap\.u_macro$}]
set second_tags [find_macros fakeram_32x46 {u_walker\.g_way\[(\d+)\]\.u_s2tag\.u_macro$}]
set second_data [find_macros fakeram_32x46 {u_walker\.g_way\[(\d+)\]\.u_s2data\.u_macro$}]
set contexts [find_macros fakeregfile_128x64 {u_walker\.g_half\[(\d+)\]\.u_ctx\.u_macro$}]
foreach {role found count} [list tag $tags 8 entry $entries 8 "reverse map" $reverse_maps 8 \
        "second-stage tag" $second_tags 4 "second-stage data" $second_data 4 context $contexts 2] {
    if {[dict size $found] != $count} { error "found [dict size $found] $role macros, expected $count" }
}

proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Pin edges stand on an M5 track. The walk-context files, with a pin every 0.144 um, left 339 shorts
# and spacing faults on M4 at their pins when their edges fell between tracks. A pair keeps two tracks
# from the macro west of it, since backs 16 and 64 nm apart broke the 72 nm spacing of wide M4.
set m5_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [lmap value [$m5_grid getGridPatternX 0] { ord::dbu_to_microns $value }] m5_origin - m5_pitch
proc on_track {edge} {
    global m5_origin m5_pitch
    expr {$m5_origin + $m5_pitch * ceil(($edge - $m5_origin) / $m5_pitch - 1e-6)}
}

# The west macro of a pair is mirrored (FN) so that its pins, on the west edge as drawn, face east.
proc place_pair {west east x y channel {west_orientation MY} {east_orientation R0}} {
    global m5_pitch
    set x [expr {[on_track [expr {$x + 2 * $m5_pitch + [width $west]}]] - [width $west]}]
    set east_x [on_track [expr {$x + [width $west] + $channel}]]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orientation
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orientation
    return [expr {$east_x + [width $east]}]
}

# north row: E0|E1 E2|E3 T0|T1 T2|T3 E4|E5 E6|E7, tags T4 to T7 under T0 to T3
set row_width [expr {8 * [width [dict get $entries 0]] + 4 * [width [dict get $tags 0]]}]
set north_channel [expr {($core_urx - $core_llx - $row_width - 24 * $m5_pitch) / 6.0}]
set north_y [expr {$core_ury - [height [dict get $entries 0]]}]
set tag_height [height [dict get $tags 0]]
# The lower tags stand a gap below the upper ones: abutted, the router could not reach the top pin of
# each lower tag without coming too close to the upper macro on M4.
set lower_tags_y [expr {$core_ury - 2 * $tag_height - $macro_stack_gap}]
set x $core_llx
set x [place_pair [dict get $entries 0] [dict get $entries 1] $x $north_y $north_channel]
set x [place_pair [dict get $entries 2] [dict get $entries 3] $x $north_y $north_channel]
set tags_x $x
set x [place_pair [dict get $tags 0] [dict get $tags 1] $tags_x [expr {$core_ury - $tag_height}] $north_channel]
place_pair [dict get $tags 4] [dict get $tags 5] $tags_x $lower_tags_y $north_channel
set tags_x $x
set x [place_pair [dict get $tags 2] [dict get $tags 3] $tags_x [expr {$core_ury - $tag_height}] $north_channel]
place_pair [dict get $tags 6] [dict get $tags 7] $tags_x $lower_tags_y $north_channel
set x [place_pair [dict get $entries 4] [dict get $entries 5] $x $north_y $north_channel]
set x [place_pair [dict get $entries 6] [dict get $entries 7] $x $north_y $north_channel]

# reverse map: two tiers of two facing pairs on the south edge, R0|R1 R2|R3 below R4|R5 R6|R7
# The lower tier stands in N and FN and the upper in S and FS, so that every address and enable
# meets the seam between the tiers, where a walk's read data from any way turns into the next read.
# The seam is a channel of rows, which opens M2 and M4 across the block.
set pair_width [expr {2 * [width [dict get $reverse_maps 0]] + $macro_channel_reverse_map}]
set rmap_height [height [dict get $reverse_maps 0]]
set cluster_width [expr {2 * $pair_width}]
set x [expr {$core_llx + $reverse_map_west * ([lindex $keepout 0] - $macro_keepout_gap - $core_llx - $cluster_width)}]
set upper_y [expr {$core_lly + $rmap_height + $reverse_map_seam}]
foreach {west east} {0 1 2 3} upper {4 6} {
    place_pair [dict get $reverse_maps $west] [dict get $reverse_maps $east] $x $core_lly $macro_channel_reverse_map
    set x [place_pair [dict get $reverse_maps $upper] [dict get $reverse_maps [expr {$upper + 1}]] $x $upper_y \
        $macro_channel_reverse_map R180 MX]
}
set reverse_map_x1 $x

# east side above the keep-out: second-stage ways stacked from the south, a strip of rows from the
# edge for the AXI port registers, the walk-context pair to their west
set pair_width [expr {2 * [width [dict get $second_tags 0]] + $macro_channel_east}]
set column_x [expr {$core_urx - $macro_edge_gap_east - $pair_width}]
set y [expr {[lindex $keepout 3] + $macro_keepout_gap}]
foreach way {0 1 2 3} {
    place_pair [dict get $second_tags $way] [dict get $second_data $way] $column_x $y $macro_channel_east
    set y [expr {$y + [height [dict get $second_tags $way]] + $macro_stack_gap}]
}
set pair_width [expr {2 * [width [dict get $contexts 0]] + $macro_channel_east}]
set x [expr {$column_x - $macro_column_gap - $pair_width}]
place_pair [dict get $contexts 0] [dict get $contexts 1] $x [expr {[lindex $keepout 3] + $macro_keepout_gap}] $macro_channel_east
if {$y > $north_y} {
    error "the east column reaches the north row: the die is too short for this arrangement"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
