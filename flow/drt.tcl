set corner none
source flow/common.tcl
set_thread_count 8

read_db $build/grt.odb
set block [ord::get_db_block]

# port pins on tracks
# The floorplan puts every pin on a track of its layer; a pin between tracks
# is not reached by the router (DRT-0421), so the stage stops on one.
set off_track {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [$grid getGridY]
                set at [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set tracks [$grid getGridX]
                set at [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {[lsearch -exact -integer $tracks $at] < 0} {
                lappend off_track [$bterm getName]
            }
        }
    }
}
if {[llength $off_track] > 0} {
    error "[llength $off_track] port pins lie between tracks: [lrange $off_track 0 9]"
}

# detailed route on the global route's guides, within the same layers
set_routing_layers -signal M2-M7 -clock M2-M7
set end_iteration $::env(DRT_END_ITERATION)
detailed_route -droute_end_iter $end_iteration \
    -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antenna.txt

write_db $build/route.odb
