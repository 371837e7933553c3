# Hold and setup requirement at every register-file input, read by OpenSTA
# under the project's constraints, one mode a session, at the FF corner.
#
# Specification, Budgets, Macro hold: the view's hold of 50 ps, with the 10%
# derate of a typical-only view and 8 ps of uncertainty, needs each macro
# input to change at least 63 ps after the macro's clock edge at FF. The
# requirement read here is the check's data required time less the time of
# the macro's clock edge and its latency: the derated library hold time plus
# the hold uncertainty. The setup line gives the derated library setup time.
#
# Environment: MACRO_CHECK_NETLIST (synthesized netlist), MACRO_CHECK_SDC
# (the mode's constraints), MACRO_CHECK_LIB (the register file's view),
# MACRO_CHECK_MODE (a name for the report), MACRO_CHECK_HOLD (required hold
# in ps), MACRO_CHECK_SETUP (derated setup time in ps). Prints "ok   " or
# "MISS" lines and exits 1 on a miss or when a pin has no check.

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mode $::env(MACRO_CHECK_MODE)
set need_hold $::env(MACRO_CHECK_HOLD)
set need_setup $::env(MACRO_CHECK_SETUP)

foreach vt {L R SL} {
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}VT_FF_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(MACRO_CHECK_LIB)
read_verilog $::env(MACRO_CHECK_NETLIST)
link_design rce
read_sdc $::env(MACRO_CHECK_SDC)
set_units -time ps

# every input pin of every register-file instance, clocks and pins tied to a
# constant (unused data bits, which have no path) left out
set pins {}
set tied 0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set constant 0
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set constant 1
            }
        }
        if {$constant} {
            incr tied
        } else {
            lappend pins $pin
        }
    }
}
puts "macro inputs, $mode: [llength $pins] pins read, $tied tied to a constant"
if {[llength $pins] == 0} {
    puts "MISS macro pins, $mode: no register-file input pins in the netlist"
    exit 1
}

# least requirement over the pins, and the pins with no check
proc requirements {pins min_max} {
    set least {}
    set at {}
    set checked 0
    set unchecked {}
    foreach pin $pins {
        set ends [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
            lappend unchecked [get_full_name $pin]
            continue
        }
        set end [lindex $ends 0]
        if {$min_max eq "min"} {
            # required time less the macro clock's edge and latency, in ps
            set clock [expr {[[$end target_clk_edge] time] + [$end target_clk_delay]}]
            set value [expr {([$end data_required_time] - $clock) * 1e12}]
        } else {
            set value [expr {[$end margin] * 1e12}]
        }
        incr checked
        if {$least eq "" || $value < $least} {
            set least $value
            set at [get_full_name $pin]
        }
    }
    return [list $least $at $checked $unchecked]
}

set failed 0
foreach {min_max label need} [list min "hold requirement" $need_hold max "setup time" $need_setup] {
    lassign [requirements $pins $min_max] least at checked unchecked
    set total [llength $pins]
    if {[llength $unchecked] > 0} {
        puts "MISS macro $label, $mode FF: $checked of $total pins have a check; none at [lrange $unchecked 0 2]"
        set failed 1
        continue
    }
    set text [format "macro %s, %s FF: least %.1f ps at %s, %d pins (needs %.1f ps)" \
        $label $mode $least $at $checked $need]
    if {$least + 0.05 >= $need} {
        puts "ok   $text"
    } else {
        puts "MISS $text"
        set failed 1
    }
}
exit $failed
