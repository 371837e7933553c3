set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/repair.odb
source flow/rc.tcl
read_constraints 0
set_routing_layers -signal M1-M7 -clock M2-M7
set_dont_use [get_lib_cells [concat *_ASAP7_75t_SL $::dont_use_cells]]
set block [ord::get_db_block]
set_placement_padding -masters $::pin_heavy_cells -left 1 -right 1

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

# clock roots
# Placement leaves each root mux beside its clock pins, but the tree builder
# moves a mux toward its registers: on run 8's repaired placement it took
# g2's from (2.4, 82.4) to (51.3, 133.3) um and g0's to (66.1, 75.6) um, so the
# clk pin drove the four muxes over 200 um of wire, through chains of seven
# balancing buffers, and g2's mux output slewed 204 ps at SS. Each mux is
# set beside its test clock pin, a few microns from the clk and ring_clk
# pins, and fixed there; the tree then carries the distance in buffers.
# Placement keeps the muxes from repair (dont_touch); the flag is cleared
# here so that the tree builder and the repair below treat them as any
# clock cell, with SLVT still kept out.
foreach {root pin} {g0 test_clk0 g1 test_clk1 g2 test_clk2 g3 test_clk3 ring ring_clk} {
    set mux [$block findInst u_clk_ctrl.u_mux_$root.u_cell]
    if {$mux eq "NULL"} {
        error "no clock mux for root $root"
    }
    unset_dont_touch [get_cells u_clk_ctrl.u_mux_$root.u_cell]
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    $mux setLocation [expr {[$box xMax] + 3000}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $mux setPlacementStatus PLACED
}
detailed_placement
foreach root {g0 g1 g2 g3 ring} {
    [$block findInst u_clk_ctrl.u_mux_$root.u_cell] setPlacementStatus FIRM
}

# clock gates
# Wide gates are split before the tree, so that each gated branch is short
# and the gate's clock pin arrives close to its registers (flow/clock_gates.tcl).
source flow/clock_gates.tcl
set gate_sinks 24
set clones [clone_clock_gates $gate_sinks $build/clock_gates.txt]
puts "clock gate clones: $clones"

# outlying registers
# A few registers of a group sit far from the rest of it, beside the pins of
# their own link. On run 12, 42 of g0's registers (the freed-key queue, the
# response in-flight count, the key accept count) lay west of x = 125 um,
# apart from the other 2,058 in the south arm. The tree builder hung their
# leaf buffers on one south-arm branch, whose net (clknet_4_9__leaf_clk_g0_regs)
# then ran past the resizer's wire length limit (172.6 um at SS), and the
# long-wire repair buffered it with two BUFx24, so g0's latest register
# arrived at 583.2 ps. A register with fewer than 48 of its group within
# 30 um is taken off the root net here, and each cluster of such registers
# (linked within 30 um, at most 24) gets a clock buffer at its centre, so the
# tree builder gives it a short tree and balances it as a gated branch.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_report [open $build/clock_split.txt w]
puts $split_report [format "%-12s %6s %9s %9s %s" buffer sinks x y registers]
set split_count 0
foreach root {g0 g1 g2 g3} {
    set root_net [[[$block findInst u_clk_ctrl.u_mux_$root.u_cell] findITerm Y] getNet]
    set points {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [[$inst getMaster] getName]]
                && ![string match {u_clk_ctrl.u_rst_core_sync.*} [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend points [list $iterm $x $y]
        }
    }
    set bins [dict create]
    foreach point $points {
        dict incr bins "[expr {[lindex $point 1] / 10000}] [expr {[lindex $point 2] / 10000}]"
    }
    set outliers {}
    foreach point $points {
        set bx [expr {[lindex $point 1] / 10000}]
        set by [expr {[lindex $point 2] / 10000}]
        set near 0
        for {set i -3} {$i <= 3} {incr i} {
            for {set j -3} {$j <= 3} {incr j} {
                set key "[expr {$bx + $i}] [expr {$by + $j}]"
                if {[dict exists $bins $key]} {
                    incr near [dict get $bins $key]
                }
            }
        }
        if {$near < 48} {
            lappend outliers $point
        }
    }
    puts $split_report "$root: [llength $points] registers on the root net, [llength $outliers] outlying"
    if {[llength $outliers] > [llength $points] / 10} {
        error "group $root has [llength $outliers] outlying registers of [llength $points]"
    }

    # clusters of outliers linked within 30 um, at most 24 registers each
    set clusters {}
    set left $outliers
    while {[llength $left] > 0} {
        set cluster [list [lindex $left 0]]
        set left [lrange $left 1 end]
        for {set i 0} {$i < [llength $cluster]} {incr i} {
            lassign [lindex $cluster $i] sink cx cy
            set rest {}
            foreach point $left {
                if {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy) <= 30000} {
                    lappend cluster $point
                } else {
                    lappend rest $point
                }
            }
            set left $rest
        }
        set k [expr {([llength $cluster] + 23) / 24}]
        if {$k > 1} {
            lappend clusters {*}[place_groups $cluster $k]
        } else {
            lappend clusters $cluster
        }
    }

    foreach cluster $clusters {
        lassign [sink_centre $cluster] cx cy
        set name clksplit_$split_count
        set buffer [odb::dbInst_create $block $split_master $name]
        $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        set names {}
        foreach point $cluster {
            set sink [lindex $point 0]
            lappend names [string map {\\ {}} [[$sink getInst] getName]]
            $sink disconnect
            $sink connect $net
        }
        puts $split_report [format "%-12s %6d %9.1f %9.1f %s" $name [llength $cluster] \
            [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [lrange $names 0 3]]
        incr split_count
    }
}
close $split_report
puts "clock split buffers: $split_count"
global_connect
detailed_placement
estimate_parasitics -placement

# tree
# One tree a group root, rooted behind its clock mux, and the clock gates'
# branches balanced against the free ones. Non-default rules are given at
# global route, on the long trunks only.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro hook
# Each macro hangs on the buffer of its group's tree that lets its clock pins
# lead the earliest register launching into it by 45 ps at FF, late against
# early and after derates (DR11), with a buffer of its own beside the pins.
# The timer gives the fast corner's early arrival (arrival_min); the late
# one is 1.05 / 0.95 of it, since both corners' derates scale every delay of
# the path. A margin of 15 ps covers the hook buffer's own delay and the
# estimate of its wire; the clock report measures the built lead.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd min
set lead 45.0
set hook_margin 15.0
# The hook buffers of one cluster of macros share a trunk buffer, so the tap
# carries one load a cluster and its group's registers keep their timing
# (twelve hooks on one net of g0's trunk, 13 loads and 92.4 fF, made g0 40 ps
# later). The trunk's delay, taken as 20 ps at FF with its wire, comes off
# the target.
set trunk_allowance 20.0
set late_over_early [expr {1.05 / 0.95}]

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
            return [list [get_property $pin arrival_min_rise] [[$iterm getInst] getLocation]]
        }
    }
}

set hook_report [open $build/macro_hook.txt w]
puts $hook_report [format "%-36s %-28s %9s %9s %9s" macro tap "tap late" launch target]
set hooks {}
foreach {inst name root} $macro_clock_pins {
    if {$name ne "wclk"} {
        continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    set launch [macro_launch $macro arrival_min_rise]
    set target [expr {$launch - $lead - $hook_margin - $trunk_allowance}]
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
        set late [expr {$arrival * $late_over_early}]
        lassign $location x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        # the latest tap that meets the target, near the pins: a fifth of a
        # picosecond a micron of wire to the hook buffer at FF
        if {$late <= $target} {
            set cost [expr {$target - $late + 0.2 * $distance}]
        } else {
            set cost [expr {1000.0 + $late - $target}]
        }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_late $late
            set best_location $location
        }
    }
    lappend hooks $inst $best $pin_y
    set tap_location([$best getName]) $best_location
    puts $hook_report [format "%-36s %-28s %9.1f %9.1f %9.1f" $macro [$best getName] $best_late $launch $target]
}
close $hook_report
unset_case_analysis [get_ports test_mode]

# Edits wait until every tap is chosen, since the timer must not see a
# half-edited net.
#
# Each hook buffer stands beside its macro's clock pins. The hooks of one tap
# can spread over both arms of the L, and a single buffer beside the tap's
# driver would reach the far ones through a long star of wire (about 80 fF,
# with some 550 ps of slew at FF). The hooks of a tap are split into clusters
# of about six by location (k-means on the hook places, seeded by the
# farthest points), each with a trunk buffer at the cluster's centroid, so
# that the tap drives one wire a cluster and each trunk only its own arm.
proc hook_clusters {points size} {
    set count [llength $points]
    set k [expr {max(1, ($count + $size - 1) / $size)}]
    set centers [list [lindex $points 0]]
    while {[llength $centers] < $k} {
        set best -1
        set far -1
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] x y
            set near inf
            foreach center $centers {
                lassign $center cx cy
                set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$near > $far} {
                set far $near
                set best $i
            }
        }
        lappend centers [lindex $points $best]
    }
    set labels {}
    for {set round 0} {$round < 20} {incr round} {
        set labels {}
        foreach point $points {
            lassign $point x y
            set label 0
            set near inf
            for {set c 0} {$c < $k} {incr c} {
                lassign [lindex $centers $c] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $near} {
                    set near $distance
                    set label $c
                }
            }
            lappend labels $label
        }
        for {set c 0} {$c < $k} {incr c} {
            set sx 0.0
            set sy 0.0
            set n 0
            foreach point $points label $labels {
                if {$label == $c} {
                    lassign $point x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr n
                }
            }
            if {$n > 0} {
                lset centers $c [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return [list $labels $centers]
}

set hook_places {}
foreach {inst tap pin_y} $hooks {
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 1000 : [$box xMin] - 2000}]
    lappend hook_places [list $x $pin_y]
}

set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_count 0
set hook_trunk {}
foreach name [lsort -unique [lmap {inst tap pin_y} $hooks {$tap getName}]] {
    set members {}
    set points {}
    set index 0
    foreach {inst tap pin_y} $hooks place $hook_places {
        if {[$tap getName] eq $name} {
            lappend members $index
            lappend points $place
            set tap_net $tap
        }
        incr index
    }
    lassign [hook_clusters $points 6] labels centers
    set cluster_nets {}
    foreach center $centers {
        set trunk [odb::dbInst_create $block $trunk_master clkhook_trunk_$trunk_count]
        lassign $center x y
        $trunk setLocation [expr {int($x)}] [expr {int($y)}]
        $trunk setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkhook_trunk_net_$trunk_count]
        $net setSigType CLOCK
        [$trunk findITerm A] connect $tap_net
        [$trunk findITerm Y] connect $net
        lappend cluster_nets $net
        puts [format "hook trunk %d on %s at (%.1f, %.1f) um" $trunk_count $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr trunk_count
    }
    foreach member $members label $labels {
        dict set hook_trunk $member [lindex $cluster_nets $label]
    }
}

set hook_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set hook_count 0
foreach {inst tap pin_y} $hooks place $hook_places {
    set tap [dict get $hook_trunk $hook_count]
    set buffer [odb::dbInst_create $block $hook_master clkhook_$hook_count]
    lassign $place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set hook_net [odb::dbNet_create $block clkhook_net_$hook_count]
    $hook_net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $hook_net
    [$inst findITerm wclk] connect $hook_net
    [$inst findITerm rclk] connect $hook_net
    incr hook_count
}
global_connect
detailed_placement

# reset synchronizer
# The synchronized core reset reaches every unit through about 1 ns of
# buffers, and run 9's worst path after the tree ran from the second stage,
# clocked at 537.7 ps on a slow g0 leaf, to a clock gate's enable in g1. Both
# stages take their clock from the g0 root net instead, ahead of the tree,
# through a buffer of their own beside them: hung on the root net itself,
# they saw 172.2 ps of slew at SS behind run 13's RVT mux.
set root_net [[[$block findInst u_clk_ctrl.u_mux_g0.u_cell] findITerm Y] getNet]
set stages {}
foreach inst [$block getInsts] {
    if {[string match {u_clk_ctrl.u_rst_core_sync.stage*} [string map {\\ {}} [$inst getName]]]} {
        lappend stages $inst
    }
}
if {[llength $stages] != 2} {
    error "expected the two stages of the core reset synchronizer, found [llength $stages]"
}
set sync_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_rst_core_sync]
set sync_net [odb::dbNet_create $block clkbuf_rst_core_sync_net]
$sync_net setSigType CLOCK
[$sync_buffer findITerm A] connect $root_net
[$sync_buffer findITerm Y] connect $sync_net
set sx 0
set sy 0
foreach inst $stages {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $sync_net
}
$sync_buffer setLocation [expr {$sx / 2}] [expr {$sy / 2}]
$sync_buffer setPlacementStatus PLACED
global_connect

# group balance
# The tree builder's latency balance puts 86 to 136 ps of delay buffers into
# every group, above and below the root muxes. On run 15's tree the group
# means then stood 66 to 86 ps apart (g2 533.7 ps, g1 467.8) and every group's
# latest register missed the 450 ps insertion target. Its delay buffers are
# taken out again, each while every group below it stays above the latest
# group's floor (its mean with all of its own delay buffers gone) less 5 ps.
# The step comes after the macro hook, whose buffer for the staging banks hangs
# on g2's root net and made g2 57 ps later on run 16's tree.
proc late_arrival {inst pin} {
    return [get_property [get_pins [string map {\\ {}} [$inst getName]]/$pin] arrival_max_rise]
}

proc group_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            # the tree builder's dummy loads drive nothing
            set output [[$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[group_sinks $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
        }
    }
    return $sinks
}

# sinks that the timer leaves without an arrival do not count
proc group_mean {root} {
    set total 0.0
    set count 0
    foreach inst $::balance_sinks($root) {
        set arrival [late_arrival $inst CLK]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# a delay buffer in a chain, with the groups that it clocks
set balance_roots {g0 g1 g2 g3}
set chain {}
foreach root $balance_roots {
    set mux [$block findInst u_clk_ctrl.u_mux_$root.u_cell]
    set ::balance_sinks($root) [group_sinks [[$mux findITerm Y] getNet]]
    set iterm [$mux findITerm A1]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && [[$driver getNet] getITermCount] == 2} {
            dict lappend chain [$inst getName] $root
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            break
        }
    }
    set net [[$mux findITerm Y] getNet]
    while {[$net getITermCount] == 2} {
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {![string match delaybuf_* [$inst getName]]} {
            break
        }
        dict lappend chain [$inst getName] $root
        set net [[$inst findITerm Y] getNet]
    }
}

# The hook and synchronizer nets are new and the tap nets have new loads, so
# the wires are estimated again before any arrival is read. Without it, run
# 17's balance read g0 at 436.3 ps and left it at 475.9 ps.
estimate_parasitics -placement

# arrivals of clk alone, as the test clocks pass the muxes too
set_case_analysis 0 [get_ports test_mode]
set balance_report [open $build/clock_balance.txt w]
puts $balance_report [format "%-6s %8s %8s %8s %8s" group sinks before floor after]
foreach root $balance_roots {
    set before($root) [group_mean $root]
    set mean($root) $before($root)
    set floor($root) $mean($root)
}
dict for {name roots} $chain {
    set inst [$block findInst $name]
    set delay($name) [expr {[late_arrival $inst Y] - [late_arrival $inst A]}]
    foreach root $roots {
        set floor($root) [expr {$floor($root) - $delay($name)}]
    }
}
set target -1e9
foreach root $balance_roots {
    set target [expr {max($target, $floor($root) - 5.0)}]
}

set removed 0
dict for {name roots} $chain {
    set fits 1
    foreach root $roots {
        if {$mean($root) - $delay($name) < $target} {
            set fits 0
        }
    }
    if {!$fits} {
        continue
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach root $roots {
        set mean($root) [expr {$mean($root) - $delay($name)}]
    }
    incr removed
}
estimate_parasitics -placement
foreach root $balance_roots {
    puts $balance_report [format "%-6s %8d %8.1f %8.1f %8.1f" $root [llength $::balance_sinks($root)] \
        $before($root) $floor($root) [group_mean $root]]
}
puts $balance_report "delay buffers removed: $removed of [dict size $chain]"
close $balance_report
unset_case_analysis [get_ports test_mode]
puts [exec cat $build/clock_balance.txt]

# repair
# The SDC is read again so that the port budgets follow the built tree.
read_constraints 1
estimate_parasitics -placement
report_stage tree $build/cts_tree_timing.txt
repair_cells
repair_slack $::env(SETUP_ITERATIONS)
detailed_placement
check_placement -verbose

write_db $build/cts.odb

estimate_parasitics -placement
report_stage cts $build/cts_timing.txt
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -format end -scenes SS
report_checks -path_delay min -group_path_count 5 -format end -scenes FF
