set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/repair.odb
source flow/rc.tcl
read_constraints 0
set_routing_layers -signal M1-M7 -clock M2-M7
set_dont_use [get_lib_cells {*_ASAP7_75t_SL *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFF* ICG* DHL* DLL*}]
set block [ord::get_db_block]

# macro clock pins
# The tree builder would give the macros a tree of their own, whose arrivals
# spread over the die. They come off the tree here and are hooked back onto
# the register tree below, ahead of the registers that launch into them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {wclk rclk} {
            set iterm [$inst findITerm $name]
            lappend macro_clock_pins $inst $name [$iterm getNet]
            $iterm disconnect
        }
    }
}

# tree
# One tree a group root, rooted behind its clock mux, and the clock gates'
# branches balanced against the free ones. Non-default rules are given at
# global route, on the long trunks only.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro hook
# Each macro hangs on the buffer of its group's tree that lets its clock pins
# arrive about 120 ps (SS, late) ahead of the earliest register launching into
# it, with a buffer of its own beside the pins. The lead leaves 45 ps at FF
# after derates for the macro's typical-only hold.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
set lead 120.0
set hook_delay 30.0

proc tree_taps {net} {
    set taps [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend taps {*}[tree_taps $output]
            }
        }
    }
    return $taps
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            return [list [get_property $pin arrival_max_rise] [[$iterm getInst] getLocation]]
        }
    }
}

set hook_report [open $build/macro_hook.txt w]
set hooks {}
foreach {inst name root} $macro_clock_pins {
    if {$name ne "wclk"} {
        continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    set launch [macro_launch $macro arrival_max_rise]
    set target [expr {$launch - $lead - $hook_delay}]
    set pin_box [[$inst findITerm wclk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost inf
    foreach net [tree_taps $root] {
        if {[llength [driver_arrival $net]] == 0} {
            continue
        }
        lassign [driver_arrival $net] arrival location
        lassign $location x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        # half a picosecond a micron of M5 wire to the hook buffer
        if {$arrival <= $target} {
            set cost [expr {$target - $arrival + 0.5 * $distance}]
        } else {
            set cost [expr {1000.0 + $arrival - $target}]
        }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    lappend hooks $inst $best $pin_y
    puts $hook_report [format "%s tap %s arrival %.1f launch %.1f" $macro [$best getName] $best_arrival $launch]
}
close $hook_report
unset_case_analysis [get_ports test_mode]

# Edits wait until every tap is chosen, since the timer must not see a
# half-edited net.
set hook_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set hook_count 0
foreach {inst tap pin_y} $hooks {
    set buffer [odb::dbInst_create $block $hook_master clkhook_$hook_count]
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 1000 : [$box xMin] - 2000}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set hook_net [odb::dbNet_create $block clkhook_net_$hook_count]
    $hook_net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $hook_net
    [$inst findITerm wclk] connect $hook_net
    [$inst findITerm rclk] connect $hook_net
    incr hook_count
}

# repair
# The SDC is read again so that the port budgets follow the built tree. Hold
# may take the HB delay cells, which placement kept out.
read_constraints 1
estimate_parasitics -placement
report_stage tree $build/cts_tree_timing.txt
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
# Setup repair is bounded by its iterations, at about 45 s each on this size
# of design with both corners loaded, and left to the stage before when zero.
set setup_iterations $::env(SETUP_ITERATIONS)
if {$setup_iterations > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $setup_iterations
}
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

write_db $build/cts.odb

estimate_parasitics -placement
report_stage cts $build/cts_timing.txt
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -format end -scenes SS
report_checks -path_delay min -group_path_count 5 -format end -scenes FF
