# Macros follow the data flow: shadow tags in the middle of the north row with the entry macros
# in pairs on both sides, the reverse map along the south edge, second-stage and walk-context
# macros on the east side above the keep-out. Each pair faces its pin edges across a logic channel.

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

# The west macro of a pair is mirrored (FN) so that its pins, on the west edge as drawn, face east.
proc place_pair {west east x y channel} {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + [width $west] + $channel}] $y] -orientation R0
    return [expr {$x + [width $west] + $channel + [width $east]}]
}

# north row: E0|E1 E2|E3 T0|T1 T2|T3 E4|E5 E6|E7, tags T4 to T7 under T0 to T3
set row_width [expr {8 * [width [dict get $entries 0]] + 4 * [width [dict get $tags 0]]}]
set north_channel [expr {($core_urx - $core_llx - $row_width) / 6.0}]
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

# south row: R0|R1 R2|R3 from the west, command decode, R4|R5 R6|R7 up to the keep-out
set x $core_llx
set x [place_pair [dict get $reverse_maps 0] [dict get $reverse_maps 1] $x $core_lly $north_channel]
set x [place_pair [dict get $reverse_maps 2] [dict get $reverse_maps 3] $x $core_lly $north_channel]
set pair_width [expr {2 * [width [dict get $reverse_maps 4]] + $north_channel}]
set x [expr {[lindex $keepout 0] - $macro_keepout_gap - 2 * $pair_width}]
set x [place_pair [dict get $reverse_maps 4] [dict get $reverse_maps 5] $x $core_lly $north_channel]
set x [place_pair [dict get $reverse_maps 6] [dict get $reverse_maps 7] $x $core_lly $north_channel]

# east side above the keep-out: second-stage ways stacked from the south along the edge,
# the walk-context pair to their west
set pair_width [expr {2 * [width [dict get $second_tags 0]] + $macro_channel_east}]
set column_x [expr {$core_urx - $pair_width}]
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
