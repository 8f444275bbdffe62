# global route
# M2 and M3 give up most for pin access; the upper layers only a little, since they carry the long wires
set route_layer_adjustments {
    M2 0.5
    M3 0.3
    M4 0.15
    M5 0.15
    M6 0.15
    M7 0.15
}
