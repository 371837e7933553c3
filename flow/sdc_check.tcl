set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist $::env(SDC_NETLIST)
set sdc $::env(SDC_FILE)
set out $::env(SDC_OUT)

# libraries and netlist
# the kit's clock gates give their falling arc a condition on ENA and SE, and
# with scan_en held high the timer then passes no rising edge through them,
# so the sequential libraries are read from copies without that condition
proc mended {lib} {
    global out
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    # one copy a mode, since the modes are checked side by side
    set copy $out.[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

foreach vt {L R SL} {
    foreach lib [glob $kit/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
        if {[string match *FAKE* $lib]} {
            continue
        }
        if {[string match *_SEQ_* $lib]} {
            set lib [mended $lib]
        }
        read_liberty $lib
    }
}
read_liberty $kit/fakeregfile_128x64.lib
read_verilog $netlist
link_design rce

# constraints
# only what reading the constraints and the setup check print is judged, so the log starts here
log_begin $out.log
set problems [catch {read_sdc $sdc} message]
if {$problems} {
    puts "Error: $message"
}
# in the flow's constraints every register sees a functional and a test clock
# through its root mux, so only the sign-off modes are held to one clock
if {$::env(SDC_ONE_CLOCK)} {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
} else {
    check_setup -verbose -no_clock -loops -generated_clocks
}
log_end

set file [open $out.log]
incr problems [regexp -all -line {^(Warning|Error)} [read $file]]
close $file

# unconstrained endpoints
# an endpoint whose only start is an unclocked input counts as unconstrained in
# the timer, so one that a set_max_delay bounds is accepted
check_setup -verbose -unconstrained_endpoints > $out.endpoints
set file [open $out.endpoints]
set listed [lsearch -all -inline -regexp [split [read $file] "\n"] {^\s+\S}]
close $file
set bounded 0
foreach name $listed {
    set name [string trim $name]
    set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        incr bounded
    } else {
        puts "Error: unconstrained endpoint $name"
        incr problems
    }
}

# port phases
# each port must be timed against a clock of the registers behind it, since the
# groups can move between roots and a port left on another phase keeps no real
# hold check
proc tag_clock {path} {
    return [lindex [split [$path tag]] 3]
}

set phased 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
    } else {
        set ends [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $ends] || [[lindex $ends 0] is_path_delay]} {
        continue
    }
    set end [lindex $ends 0]
    if {[get_property $port direction] eq "input"} {
        set reference [tag_clock [[$end path] start_path]]
        set behind [find_timing_paths -from $port -to [get_clocks $reference] -path_delay max]
    } else {
        set reference [get_name [$end target_clk]]
        set behind [find_timing_paths -from [get_clocks $reference] -to $port -path_delay max]
    }
    if {[llength $behind]} {
        incr phased
    } else {
        puts "Error: $name is timed against $reference, which clocks none of its registers"
        incr problems
    }
}

# timing summary
report_checks -path_delay max -format end -group_path_count 5 > $out.timing
report_wns >> $out.timing
report_tns >> $out.timing

puts "[file tail $sdc]: $problems problems, $bounded endpoints bounded by set_max_delay alone, $phased ports on their registers' clocks"
exit [expr {$problems > 0}]
