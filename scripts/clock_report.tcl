set corner $::env(CLOCK_CORNER)
source flow/common.tcl
source flow/stage.tcl
read_db $::env(CLOCK_DB)
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# clock root of a net, through the tree's buffers and gates to its mux
proc root_of {net} {
    if {[info exists ::root_of_net($net)]} {
        return $::root_of_net($net)
    }
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_clk_ctrl\.u_mux_(g[0-3]|ring)\.u_cell$} $name -> root]} {
            break
        }
        if {[string match ICG* $master]} {
            set root [root_of [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master]} {
            set root [root_of [[$inst findITerm A] getNet]]
        }
    }
    set ::root_of_net($net) $root
    return $root
}

# registers by root
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    lappend sinks([root_of [[sta::sta_to_db_pin $pin] getNet]]) $pin
}

set out [open $build/clock_$corner.txt w]
puts $out [format "%-6s %-5s %-5s %9s %8s %8s %8s %6s" corner mode root registers min mean max skew]
foreach mode {func test} {
    set_case_analysis [expr {$mode eq "test"}] [get_ports test_mode]
    sta::worst_slack_cmd max
    foreach root [lsort [array names sinks]] {
        # a test phase's rising edge is its place in the stagger
        set edge 0.0
        if {$mode eq "test"} {
            set group [expr {$root eq "ring" ? 3 : [string index $root 1]}]
            set edge [expr {2500.0 * $group}]
        }
        set times {}
        foreach pin $sinks($root) {
            lappend times [expr {[get_property $pin arrival_max_rise] - $edge}]
        }
        set times [lsort -real $times]
        set sum 0.0
        foreach time $times {
            set sum [expr {$sum + $time}]
        }
        set first [lindex $times 0]
        set last [lindex $times end]
        puts $out [format "%-6s %-5s %-5s %9d %8.1f %8.1f %8.1f %6.1f" $corner $mode $root [llength $times] \
            $first [expr {$sum / [llength $times]}] $last [expr {$last - $first}]]
    }
}

# macro lead
# The earliest register launching into a macro, early and derated, against the
# macro's clock pins, late and derated.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
puts $out ""
puts $out [format "%-6s %-36s %8s %8s %8s" corner macro launch macro lead]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    set launch [macro_launch $macro arrival_min_rise]
    set arrival [expr {max([get_property [get_pins $macro/wclk] arrival_max_rise], \
        [get_property [get_pins $macro/rclk] arrival_max_rise])}]
    set lead [expr {$launch - $arrival}]
    puts $out [format "%-6s %-36s %8.1f %8.1f %8.1f" $corner $macro $launch $arrival $lead]
    # the macro's typical-only hold needs a lead of 45 ps at FF after derates
    if {$corner eq "FF" && $lead < 45.0} {
        puts $out [format "MISS %s leads its launching registers by %.1f ps at FF, under 45 ps" $macro $lead]
    }
}
close $out
