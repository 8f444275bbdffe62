# {net {lengths {layer um} cuts {cut count} clock 0|1}} for every routed signal and clock net of the block
proc routed_wires {block} {
    set decoder [odb::dbWireDecoder]
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set lengths {}
        set cuts {}
        set last ""
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
                set last ""
            } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
                set last [$decoder getPoint]
            } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $run
                }
                set last $point
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                dict incr cuts [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                dict incr cuts [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
            }
        }
        set lengths [dict map {layer run} $lengths { expr {$run * $scale} }]
        dict set found [$net getName] [dict create lengths $lengths cuts $cuts clock [expr {[$net getSigType] eq "CLOCK"}]]
    }
    $decoder -delete
    return $found
}

# the plain name of a net, as DEF, SPEF and the timer spell it differently
proc plain_name {name} {
    string map {\\ {}} $name
}
