# Clock arrival of the registers on port paths.
#
# Sign-off holds every register on a path to or from a port, at every corner,
# within 5% of the period (60.2 ps) of the clock's mean arrival. Run 21 missed
# it on one register: u_regs.ring_rdata[15]_reg, the last register of scan
# chain 12, whose Q drives scan_out[12] (timed against clk in func), reached
# its clock 72.8 ps before the mean at SS, behind a clock gate near the root
# of its branch.
#
# port_skew_mend finds each register of the clock that a port with a delay
# against that clock reaches or is reached from, reads its clock arrival at
# the given corner against the clock's mean (the register arrival of the
# SDC's at_mean_arrival, midway between early and late), and puts buffers in
# front of the clock pin of a register that is earlier than the mean by more
# than the target, one at a time, until it is within it or four are in. A
# register whose paths cannot pay for the later clock (setup slack at the
# given corner under 100 ps into it or from it) is listed and left. Hold into
# it is left to the repair that follows in the stage; with a guard of 30 ps of
# hold at FF, run 21's ECO left ring_rdata[15] (16.7 ps) unmended. A register
# later than the mean by more than the target is listed: a buffer cannot make
# it earlier. Ports come from the constraints as the timer holds them
# (write_sdc), those with an input or output delay against the clock.
proc port_skew_registers {clock sdc_file} {
    set ports {}
    set text [open $sdc_file]
    while {[gets $text line] >= 0} {
        if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(.+)\}\]$} $line -> direction name port]
                && $name eq $clock} {
            dict set ports $port $direction
        }
    }
    close $text
    if {![dict size $ports]} {
        error "port_skew_registers: no port has a delay against $clock"
    }
    set cells {}
    dict for {port direction} $ports {
        if {$direction eq "input"} {
            set found [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells]
        } else {
            set found [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
        }
        foreach cell $found {
            dict set cells [get_full_name $cell] 1
        }
    }
    return [list [dict size $ports] [dict keys $cells]]
}

# the arrival after a netlist change, with the timing brought up to date first
proc port_skew_arrival {clock pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [dict get $times $clock $corner]
}

proc port_skew_mend {clock corner fast_corner target_ps sdc_file report_file} {
    set target [expr {$target_ps * 1e-12}]
    lassign [::clock_arrival::measure $clock] name latencies means
    set mean [dict get $means $corner]
    lassign [port_skew_registers $clock $sdc_file] port_count cells
    puts "port skew: [llength $cells] cells on the paths of $port_count ports"
    flush stdout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $report_file w]
    puts $out [format "clock %s at %s: mean %.1f ps, target %.1f ps, %d ports, %d cells on port paths" \
        $name $corner [expr {$mean * 1e12}] $target_ps $port_count [llength $cells]]
    set registers 0
    set mended 0
    set worst 0.0
    foreach cell_name [lsort $cells] {
        set pin [get_pins -quiet $cell_name/CLK]
        if {[llength $pin] != 1 || ![dict exists $latencies $pin]} {
            continue
        }
        set arrival [port_skew_arrival $name $pin $corner]
        if {$arrival eq ""} {
            continue
        }
        incr registers
        set off [expr {$arrival - $mean}]
        if {$off > $target} {
            puts $out [format "late %s %.1f ps: left, a buffer makes it later" $cell_name [expr {$off * 1e12}]]
            continue
        }
        if {$off >= -$target} {
            set worst [expr {max($worst, abs($off))}]
            continue
        }
        puts [format "port skew: %s %.1f ps from the mean" $cell_name [expr {$off * 1e12}]]
        flush stdout
        set data {}
        foreach data_pin [get_pins -of_objects [get_cells $cell_name] -filter "direction == input"] {
            if {![get_property $data_pin is_clock]} {
                lappend data $data_pin
            }
        }
        # Path slack reads in the session's time unit, and a path is read
        # before the next search, which frees it (reading it after crashed
        # the session).
        set setup [find_timing_paths -path_delay max -corner $corner -to $data]
        set setup_slack [expr {[llength $setup] ? [sta::time_ui_sta [get_property [lindex $setup 0] slack]] : 1.0}]
        set launch [find_timing_paths -path_delay max -corner $corner -from $pin]
        set launch_slack [expr {[llength $launch] ? [sta::time_ui_sta [get_property [lindex $launch 0] slack]] : 1.0}]
        set hold [find_timing_paths -path_delay min -corner $fast_corner -to $data]
        set hold_slack [expr {[llength $hold] ? [sta::time_ui_sta [get_property [lindex $hold 0] slack]] : 1.0}]
        if {$setup_slack < 100e-12 || $launch_slack < 100e-12} {
            puts $out [format "early %s %.1f ps: left, setup %.1f ps into it and %.1f ps from it at %s" $cell_name \
                [expr {$off * 1e12}] [expr {$setup_slack * 1e12}] [expr {$launch_slack * 1e12}] $corner]
            continue
        }
        set before $off
        set location [[sta::sta_to_db_inst [get_cells $cell_name]] getLocation]
        set place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        for {set added 0} {$added < 4 && $off < -$target} {incr added} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $place \
                -buffer_name port_skew_mend_$mended -net_name port_skew_mend_net_$mended
            incr mended
            set off [expr {[port_skew_arrival $name $pin $corner] - $mean}]
        }
        puts $out [format "early %s %.1f ps: %d buffers, now %.1f ps (hold into it %.1f ps at %s before them)" $cell_name \
            [expr {$before * 1e12}] $added [expr {$off * 1e12}] [expr {$hold_slack * 1e12}] $fast_corner]
        set worst [expr {max($worst, abs($off))}]
    }
    puts $out [format "registers %d, buffers %d, largest offset within the target %.1f ps" $registers $mended [expr {$worst * 1e12}]]
    close $out
    puts [exec cat $report_file]
    return $mended
}
