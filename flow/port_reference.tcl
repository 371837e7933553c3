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
# port_setup_reference gives each input port that has a -max input delay
# against one of the named clocks a second -max delay of the same value,
# counted from the register nearest that clock's mean arrival at the given
# corner. OpenSTA keeps one reference pin for each port, clock and edge, so
# the second delay moves the reference of the first, -min included, and both
# values stay (read back by write_sdc on run 21's route). The hold view of
# these ports therefore counts from the slow corner's register too, which the
# fast-corner sign-off session does not; the hold margin of repair_slack
# covers that difference, as it covers the two-corner choice.
proc port_setup_reference {clocks corner} {
    set moved {}
    foreach clock_name $clocks {
        lassign [::clock_arrival::measure $clock_name] name pins means
        if {![dict exists $means $corner]} {
            error "port_setup_reference: $clock_name has no propagated arrival at $corner"
        }
        set mean [dict get $means $corner]
        set best ""
        set best_off inf
        foreach pin [lsort [dict keys $pins]] {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name $corner]} {
                continue
            }
            set off [expr {abs([dict get $rising $name $corner] - $mean)}]
            if {$off < $best_off} {
                set best $pin
                set best_off $off
            }
        }
        if {$best eq ""} {
            error "port_setup_reference: no upright register of $clock_name"
        }
        set reference [sta::get_full_name $best]
        puts [format "port reference %s at %s: %s, %.1f ps from the mean of %.1f ps" \
            $name $corner $reference [expr {$best_off * 1e12}] [expr {$mean * 1e12}]]
        dict set moved $name $reference
    }
    return $moved
}

# Each -max input delay against one of the clocks, from the constraints as the
# timer holds them (write_sdc, which writes the session's time unit), given
# again from the register that port_setup_reference chose. Returns the number
# of ports moved.
proc apply_port_setup_reference {clocks corner sdc_file} {
    set moved [port_setup_reference $clocks $corner]
    write_sdc $sdc_file
    set text [open $sdc_file]
    set count 0
    while {[gets $text line] >= 0} {
        if {![string match "set_input_delay *" $line]} {
            continue
        }
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (?:-rise |-fall )?-max .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $line -> delay clock old port]} {
            continue
        }
        if {![dict exists $moved $clock]} {
            continue
        }
        set_input_delay $delay -clock $clock -max -add_delay \
            -reference_pin [get_pins [dict get $moved $clock]] [get_ports $port]
        incr count
    }
    close $text
    if {$count == 0} {
        error "apply_port_setup_reference: no -max input delay against $clocks"
    }
    puts "port reference: $count input ports given their $corner setup reference"
    return $count
}
