# power is taken at the typical corner, as sign-off takes it
set corner TT
source flow/common.tcl
read_db $build/place.odb
source flow/rc.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]

# flood power estimate
# A flood of minimum-size responses moves a new 192-bit capsule through the
# response pipeline every cycle, with random data toggling half its bits, while
# the valid bits, queue state and counters (about three quarters of the flops)
# change rarely: 0.2 toggles per cycle on every signal net covers both.
set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

set macro_mw 3.0
set logic_w 0.0
set macro_count 0
foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        continue
    }
    set watts($inst) [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    set logic_w [expr {$logic_w + $watts($inst)}]
}

# Before the tree is built, a group root or clock gate drives all its flops
# through one wire, and the power of that load would sit on one rail segment.
# The power of these drivers is spread over the flops instead, as the tree's
# leaf buffers will sit among them.
set tree_w 0.0
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[info exists moved($inst)] || ![info exists watts($inst)]} {
            continue
        }
        set moved($inst) 1
        set tree_w [expr {$tree_w + $watts($inst)}]
        set watts($inst) 0.0
    }
}
set flops {}
foreach sta_inst [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[info exists watts($inst)]} {
        lappend flops $inst
    }
}
set share [expr {$tree_w / [llength $flops]}]
foreach inst $flops {
    set watts($inst) [expr {$watts($inst) + $share}]
}

# The tree is not built yet, so the logic is taken at no less than the
# plan's upper estimate of 50 mW for logic and clock together.
set planned_w 0.050
set logic_scale [expr {1.25 * max(1.0, $planned_w / $logic_w)}]
set total_mw [expr {1e3 * ($logic_scale * $logic_w + 1.25 * $macro_count * $macro_mw * 1e-3)}]

# The solver takes a Liberty cell's power from the timer whatever it is
# given, so the map goes to a file that a session without Liberty reads.
set map [open $build/ir_early_power.tsv w]
foreach inst [array names watts] {
    puts $map "[$inst getName]\t[expr {$logic_scale * $watts($inst)}]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $map "[$inst getName]\t[expr {1.25 * $macro_mw * 1e-3}]"
    }
}
close $map

set record [open $build/ir_early.txt w]
puts $record [format "logic power at activity %.2f: %.1f mW (STA, typical corner), of which %.1f mW from clock roots and gates spread over the flops" $activity [expr {1e3 * $logic_w}] [expr {1e3 * $tree_w}]]
puts $record [format "analysed power: %.1f mW (1.25 times logic of at least %.0f mW, plus %d macros at %.1f mW)" \
    $total_mw [expr {1e3 * $planned_w}] $macro_count $macro_mw]
close $record

