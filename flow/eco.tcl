set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
source flow/port_reference.tcl
source flow/port_skew.tcl
source flow/hold_unwind.tcl
set_thread_count 8

read_db $build/route.odb
source flow/rc.tcl
read_constraints 1
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
read_extracted $build/eco_route.spef
apply_port_reference [port_reference_clocks] {SS FF} $build/eco_ports.sdc
report_stage route $build/eco_before.txt

# pins of every net and place of every cell before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    set before_pins([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# repair
repair_cells
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
# port registers' clock arrival first, so that the repair sees the later clocks
port_skew_mend clk SS FF 45 $build/eco_ports.sdc $build/eco_port_skew.txt
# delay cells that failing setup paths carry and hold no longer needs
unwind_hold_cells SS {SS FF} 12 $build/eco_hold_unwind.txt
# Routed wires are longer than placement estimated them: run 9's global route
# had an INVx1 on 26.6 fF slewing 419 ps, so slew and load come first. The
# whole die is routed again after the repair, so slew keeps a margin: run
# 22's route left output27556/A at 323.0 ps against 320 ps at SS.
repair_design -slew_margin 10
repair_slack $::env(SETUP_ITERATIONS)

# hold misses that repair_timing leaves
# Hold repair stops on some scan inputs and leaves them (run 11's global route
# at -57.1 ps on u_cmd_table.hit_capsule[114]_reg/SI, run 12's tree at
# -17.8 ps on u_key_table.queue_rd_ptr[3]_reg/SI). A delay cell goes in front
# of each such pin alone, so the other loads of its net keep their timing,
# and only where the pin's setup slack at SS can pay for it.
proc hold_misses {margin} {
    set pins {}
    foreach corner {SS FF} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[string match */* $pin]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}
set mended 0
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach name [hold_misses 12] {
        set pin [get_pins $name]
        set setup [find_timing_paths -path_delay max -corner SS -to $pin]
        if {[llength $setup] > 0 && [sta::time_ui_sta [get_property [lindex $setup 0] slack]] < 120e-12} {
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
        incr mended
        incr added
    }
    puts "hold mend round $round: $added delay cells"
    if {$added == 0} {
        break
    }
}
puts "hold mend: $mended delay cells"

# Only new and resized cells may move, so the unchanged ones stay locked for
# legalization. A resized cell grows in place and can overlap a locked
# neighbour (DPL-0033 on run 10's first ECO, five overlaps).
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_cell($name)] && [lindex $before_cell($name) 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# With ECO_REPAIR_ONLY set, the stage stops here: it reports the repaired
# database in its own view (extracted parasitics on the nets that the repair
# left, none on those that it changed) and writes it, without the route, so
# that a change to the repair can be judged in minutes instead of hours.
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    report_stage eco_repair $build/eco_repair_timing.txt
    report_checks -path_delay max -group_path_count 10 -format end -scenes SS
    report_checks -path_delay min -group_path_count 10 -format end -scenes FF
    write_db $build/eco_repair.odb
    exit
}

# Wires go from every net whose pins changed and from every net on a new,
# resized or moved cell, and the router lays them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before_cell($name)] || $before_cell($name) ne $now} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
        dict set touched $name 1
    }
}
source flow/eco_route.tcl
puts "nets touched by the repair: [dict size $touched]"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
# The route keeps no wire. With the untouched nets' wires kept, the first
# count of iteration 0 read 1,835,255 violations on run 12's ECO and
# 1,835,875 on run 13's, against 50,605 at the end of a fresh route's
# iteration 0, and neither route converged (runs/eco_route_trial.rst). The
# cause in the read-back wires was not found, so every signal and clock wire
# goes and the router lays the whole die again on the global route's guides,
# new nets' guides included.
set all_nets {}
foreach net [$block getNets] {
    lappend all_nets [$net getName]
}
remove_wires $all_nets
puts "wires removed from every signal and clock net: [llength $all_nets] nets"
write_guides $build/eco.guide
# the same thread count as the detailed route stage, so that it repeats
set_thread_count $::env(DRT_THREADS)
route_eco $build/eco.guide $build/eco_drc.rpt $::env(DRT_END_ITERATION)
check_antennas -report_file $build/eco_antenna.txt

write_db $build/eco.odb

read_extracted $build/eco.spef
report_stage eco $build/eco_timing.txt
