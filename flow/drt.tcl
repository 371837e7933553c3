set corner none
source flow/common.tcl
# The router is the long stage and repeats exactly at a fixed thread count,
# which the make variable DRT_THREADS pins (12 of the 15 cores).
set_thread_count $::env(DRT_THREADS)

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
# The marker report is also written every fourth iteration
# (route_drc.rpt-N), so that a run that stops or is stopped still shows where
# its last violations lie.
detailed_route -droute_end_iter $end_iteration \
    -output_drc $build/route_drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/route_antenna.txt

write_db $build/route.odb
