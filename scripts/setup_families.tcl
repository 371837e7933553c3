# Failing setup endpoints of one database at SS, counted by family: the
# exchange between u_stage and u_cq (either way), the allocate unit's
# queue (any u_alloc register) into any endpoint, and the rest. Each endpoint
# counts once, on its worst path. FAMILY_DB names the database and
# FAMILY_BUILT is 1 for a database with its clock tree (propagated clocks).
# Wires are estimated from placement, or from the global routes kept in the
# database when FAMILY_WIRES is global_routing.
#
#   PNR_BUILD=<scratch> SDC=constraints/rce_flow.sdc FAMILY_DB=build/pnr/cts.odb FAMILY_BUILT=1 \
#       FAMILY_OUT=families.txt openroad -no_init -exit scripts/setup_families.tcl

source flow/common.tcl
source flow/stage.tcl
foreach name {FAMILY_DB FAMILY_BUILT FAMILY_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(FAMILY_DB)
source flow/rc.tcl
read_constraints $::env(FAMILY_BUILT)
set_routing_layers -signal M1-M7 -clock M2-M7
if {[info exists ::env(FAMILY_WIRES)] && $::env(FAMILY_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The totals come first, since a later timing query frees the path list.
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0 && $worst < 0} {
    error "worst slack [expr {$worst * 1e12}] ps but no failing path was listed"
}

# family, then the register arrays at both ends, without their indices
set counts [dict create]
set worsts [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start_array [regsub {(\[[0-9]+\])*(_reg)?(/[A-Za-z0-9]+)?$} $start {}]
    set end_array [regsub {(\[[0-9]+\])*(_reg)?(/[A-Za-z0-9]+)?$} $end {}]
    if {[string match u_alloc.* $start]} {
        set family allocate
    } elseif {([string match u_stage.* $start] && [string match u_cq.* $end])
            || ([string match u_cq.* $start] && [string match u_stage.* $end])} {
        set family exchange
    } else {
        set family other
    }
    foreach key [list $family "$family $start_array > $end_array"] {
        dict incr counts $key
        if {![dict exists $worsts $key] || $slack < [dict get $worsts $key]} {
            dict set worsts $key $slack
        }
    }
}

set out [open $::env(FAMILY_OUT) w]
puts $out [format "database %s" $::env(FAMILY_DB)]
puts $out [format "failing %d worst %.1f tns %.1f ps" [llength $paths] [expr {$worst * 1e12}] \
    [expr {$total * 1e12}]]
foreach family {exchange allocate other} {
    set count [expr {[dict exists $counts $family] ? [dict get $counts $family] : 0}]
    set slack [expr {$count > 0 ? [format %.1f [dict get $worsts $family]] : "-"}]
    puts $out [format "family %-10s %6d worst %s" $family $count $slack]
}
foreach key [lsort [dict keys $counts]] {
    if {[llength $key] > 1 && [dict get $counts $key] >= 10} {
        puts $out [format "arrays %6d %8.1f  %s" [dict get $counts $key] [dict get $worsts $key] $key]
    }
}
close $out
puts [exec cat $::env(FAMILY_OUT)]
