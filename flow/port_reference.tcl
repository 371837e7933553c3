# Setup budgets of the input ports against the slow corner's mean arrival.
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
# (signal 11) some minutes later. So each -max input delay against the clock
# keeps its reference register and grows by the difference between the late
# arrival at the given corner of the register nearest that corner's mean and
# that of its own reference, which is where sign-off's slow-corner session
# counts it from. The -min delays are left, and the fast corner's -max delays
# grow by the slow corner's difference, which only makes them later.

# late arrival of a register clock pin's rising clock at a corner, in seconds
proc port_reference_late {clock pin corner} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} {
        error "port_reference_late: no rising $clock arrival at [sta::get_full_name $pin] at $corner"
    }
    return [dict get $times $key]
}

# the register nearest the clock's mean arrival at the corner
proc port_setup_reference {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "port_setup_reference: $clock has no propagated arrival at $corner"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name $corner]} {
            lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} {
        error "port_setup_reference: no upright register of $clock"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts [format "port reference %s at %s: %s, %.1f ps from the mean of %.1f ps" \
        $name $corner $label [expr {$off * 1e12}] [expr {$mean * 1e12}]]
    return $pin
}

# Each -max input delay against the clock, read from the constraints as the
# timer holds them (write_sdc, which writes the session's time unit), is given
# again with its own reference pin and its value grown by the difference.
# Returns the number of ports changed.
proc apply_port_setup_reference {clock corner sdc_file} {
    set reference [port_setup_reference $clock $corner]
    set late [port_reference_late $clock $reference $corner]
    write_sdc $sdc_file
    set text [open $sdc_file]
    set count 0
    set shifts {}
    while {[gets $text line] >= 0} {
        if {![string match "set_input_delay *" $line]} {
            continue
        }
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $line -> delay name own port]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set own_pin [get_pins $own]
        set shift [expr {$late - [port_reference_late $clock $own_pin $corner]}]
        dict set shifts $own $shift
        if {$shift <= 0} {
            continue
        }
        set_input_delay [expr {$delay + [sta::time_sta_ui $shift]}] -clock $clock -max -add_delay \
            -reference_pin $own_pin [get_ports $port]
        incr count
    }
    close $text
    if {![dict size $shifts]} {
        error "apply_port_setup_reference: no -max input delay against $clock"
    }
    dict for {own shift} $shifts {
        puts [format "port reference: %s %+.1f ps at %s" $own [expr {$shift * 1e12}] $corner]
    }
    puts "port reference: $count input ports' -max delays grown"
    return $count
}
