# Budgets of the input ports against each corner's mean arrival.
#
# The port budgets count from the register nearest the mean clock arrival
# (the SDC's at_mean_arrival). With the slow and fast corners loaded in one
# session, that register is the one nearest the mean at both corners at once,
# while sign-off reads each corner in a session of its own and takes the
# register nearest that corner's mean. On run 21's extracted route the flow
# counted clk's inputs from u_alloc.inc_valid_reg (378.3 ps at SS) and the
# slow-corner sign-off session from u_stage.link_seq[24][2]_reg (428.0 ps), so
# the flow saw db_data and key_ready 49.7 ps earlier than sign-off did.
#
# A reference pin cannot be moved: OpenSTA keeps one for each port, clock and
# edge, and a session that gave run 21's inputs a second reference crashed
# (signal 11) some minutes later. So each input delay against the clock keeps
# its reference register and its value moves by the difference between the
# arrival of the register nearest a corner's mean and that of its own
# reference, which is where sign-off's session of that corner counts it from.
# One value serves both corners, so it takes the difference that is worse for
# the check: a -max delay grows by the largest late difference (never less
# than nothing), and a -min delay moves by the smallest early difference,
# which may be less than nothing. The flow then reads no port path more
# kindly than sign-off does at either corner. Run 22's ECO moved the -max
# delays only; its hold repair, on -min budgets counted from a register
# earlier at FF than sign-off's, put a 174.9 ps (SS) delay cell on the path
# from key_ready into u_key_table.key_accept_count, where sign-off's fast
# session reads 107 ps of hold slack with it.

# arrival of a register clock pin's rising clock at a corner, in seconds:
# side max for the late arrival, min for the early one
proc port_reference_time {clock pin corner side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} {
        error "port_reference_time: no rising $clock arrival at [sta::get_full_name $pin] at $corner"
    }
    return [dict get $times $key]
}

# {corner pin}: the register nearest the clock's mean arrival at each corner
proc port_references {clock corners} {
    lassign [::clock_arrival::measure $clock] name pins means
    # each register's upright rising arrival, read once for all corners
    set rising {}
    dict for {pin times} $pins {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $at $name]} {
            lappend rising $pin [dict get $at $name]
        }
    }
    set found {}
    foreach corner $corners {
        if {![dict exists $means $corner]} {
            error "port_references: $clock has no propagated arrival at $corner"
        }
        set mean [dict get $means $corner]
        set ranked {}
        foreach {pin at} $rising {
            if {[dict exists $at $corner]} {
                lappend ranked [list [expr {abs([dict get $at $corner] - $mean)}] [sta::get_full_name $pin] $pin]
            }
        }
        if {![llength $ranked]} {
            error "port_references: no upright register of $clock"
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
        puts [format "port reference %s at %s: %s, %.1f ps from the mean of %.1f ps" \
            $name $corner $label [expr {$off * 1e12}] [expr {$mean * 1e12}]]
        dict set found $corner $pin
    }
    return $found
}

# The clocks whose port budgets sign-off reads in a session of each corner:
# the core clock in func and each scan phase's clock in shift and capture.
# The ring's budgets leave more than 1 ns at SS and stay as they are.
proc port_reference_clocks {} {
    return {clk test_clk0 test_clk1 test_clk2 test_clk3}
}

# Each input delay against the clocks, read from the constraints as the
# timer holds them (write_sdc, which writes the session's time unit), is given
# again with its own reference pin and its value moved by the difference at
# the corners. The merged constraints time the ports against the core clock
# and against each scan phase's clock, whose budgets sign-off reads in its
# shift and capture sessions. Returns the number of delays changed.
proc apply_port_reference {clocks corners sdc_file} {
    set references {}
    foreach clock $clocks {
        dict set references $clock [port_references $clock $corners]
    }
    write_sdc $sdc_file
    set text [open $sdc_file]
    set count 0
    set shifts {}
    while {[gets $text line] >= 0} {
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $line -> delay clock side own port]} {
            if {[string match "set_input_delay *-reference_pin*" $line]} {
                error "apply_port_reference: unparsed line: $line"
            }
            continue
        }
        if {![dict exists $references $clock]} {
            continue
        }
        set own_pin [get_pins $own]
        if {![dict exists $shifts $clock $side $own]} {
            set differences {}
            dict for {corner reference} [dict get $references $clock] {
                lappend differences [expr {[port_reference_time $clock $reference $corner $side] \
                    - [port_reference_time $clock $own_pin $corner $side]}]
            }
            if {$side eq "max"} {
                dict set shifts $clock $side $own [tcl::mathfunc::max 0.0 {*}$differences]
            } else {
                dict set shifts $clock $side $own [tcl::mathfunc::min {*}$differences]
            }
        }
        set shift [dict get $shifts $clock $side $own]
        if {$shift == 0.0} {
            continue
        }
        set_input_delay [expr {$delay + [sta::time_sta_ui $shift]}] -clock $clock -$side -add_delay \
            -reference_pin $own_pin [get_ports $port]
        incr count
    }
    close $text
    foreach clock $clocks {
        foreach side {max min} {
            if {![dict exists $shifts $clock $side]} {
                error "apply_port_reference: no -$side input delay against $clock"
            }
            dict for {own shift} [dict get $shifts $clock $side] {
                puts [format "port reference: %s -%s from %s %+.1f ps" $clock $side $own [expr {$shift * 1e12}]]
            }
        }
    }
    puts "port reference: $count input delays moved"
    return $count
}
