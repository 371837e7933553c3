set corner none
source flow/common.tcl
set_thread_count 8

read_db $build/grt.odb
set block [ord::get_db_block]

# port pins on tracks
# Pins laid out at the ports' 0.192 um pitch fall between the routing tracks
# (DRT-0421), and the router left 77 allocate inputs open (DRT-0206). Each pin
# moves to the nearest track of its layer, at most half a pitch.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [$grid getGridY]
                set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                set y [expr {[lindex $tracks 0] + round(double($y - [lindex $tracks 0]) / $step) * $step}]
            } else {
                set tracks [$grid getGridX]
                set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                set x [expr {[lindex $tracks 0] + round(double($x - [lindex $tracks 0]) / $step) * $step}]
            }
            place_pin -pin_name [$bterm getName] -layer [$layer getName] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -pin_size [list [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
        }
    }
}

# detailed route on the global route's guides, within the same layers
set_routing_layers -signal M2-M7 -clock M2-M7
set end_iteration $::env(DRT_END_ITERATION)
detailed_route -droute_end_iter $end_iteration \
    -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antenna.txt

write_db $build/route.odb
