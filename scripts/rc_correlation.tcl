set corner SS
source flow/common.tcl
source flow/stage.tcl
set_thread_count 4
set out $::env(RC_OUT)
set source $::env(RC_SOURCE)
file mkdir $out

read_db $::env(RC_DB)
source flow/rc.tcl
if {[info exists ::env(RC_SETTING)] && $::env(RC_SETTING) ne ""} {
    source $::env(RC_SETTING)
}
read_constraints 1
set block [ord::get_db_block]

# netlist size, fill, decap and taps aside
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr cells
    }
}
set summary [open $out/summary.txt w]
puts $summary "source $source"
puts $summary "database $::env(RC_DB)"
puts $summary "cells $cells"
puts $summary "nets [llength [$block getNets]]"

# parasitics
if {$source eq "extracted"} {
    read_spef $::env(RC_SPEF)
} else {
    estimate_parasitics -global_routing -spef_file $out/estimated.spef
}
puts $summary [format "wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# The extracted session reports the worst endpoints once and lists their
# stages. Both sessions then read each listed stage's edge delays, since a
# report through a path's pins takes about 15 s a path on this design.
set stage_list $::env(RC_STAGES)
set count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 0}]
if {$count > 0} {
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {capacitance slew fanout net input_pin} -digits 3 > $out/report.txt
    exec python3 scripts/rc_correlation.py stages --report $out/report.txt --count $count --out $stage_list
}

proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    return [get_ports $name]
}

# edge delays of every listed stage
set list [open $stage_list]
set result [open $out/stages.txt w]
while {[gets $list line] >= 0} {
    lassign $line path kind from to rf
    set side [expr {$rf eq "^" ? "rise" : "fall"}]
    set to_pin [pin_object $to]
    set slew [get_property $to_pin slew_max_$side]
    if {$kind in {launch_start capture_start}} {
        set early_late [expr {$kind eq "launch_start" ? "max" : "min"}]
        puts $result [list $path $kind $from $to $rf [get_property $to_pin arrival_${early_late}_$side] {} $slew]
        continue
    }
    set late {}
    set early {}
    foreach edge [get_timing_edges -from [pin_object $from] -to $to_pin] {
        set setup [regexp {\msetup\M} [get_property $edge full_name]]
        if {($kind eq "setup") != $setup} {
            continue
        }
        if {[regexp {\mhold\M} [get_property $edge full_name]]} {
            continue
        }
        lappend late [get_property $edge delay_max_$side]
        lappend early [get_property $edge delay_min_$side]
    }
    if {$late eq ""} {
        error "no timing edge from $from to $to"
    }
    puts $result [list $path $kind $from $to $rf [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early] $slew]
}
close $list
close $result
close $summary
