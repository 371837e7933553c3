# Timing of the synthesized netlist at SS in func mode, for judging RTL
# changes before placement. Cells stay unplaced, so wires count nothing;
# repair_design builds gain-based buffer trees, with a fanout of 16 at most,
# so that a wide net reads as the tree that placement will give it.
# Reports the worst path into each unit and the worst endpoints overall.
set corner SS
source flow/common.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design rce
set out $::env(SYNTH_TIMING_OUT)

initialize_floorplan -site asap7sc7p5t -die_area {0 0 400 400} -core_area {2 2 398 398}
read_sdc constraints/rce_func.sdc
set_dont_use [get_lib_cells [concat *_ASAP7_75t_SL $::dont_use_cells]]
set_max_fanout 16 [current_design]
estimate_parasitics -placement
repair_design -pre_placement -buffer_gain 4

set file [open $out w]
puts $file "worst setup slack by unit of the endpoint (clk, SS, func, no wires, fanout 16)"
set units {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name unit]} {
        lappend units $unit
    }
}
foreach unit [lsort -unique $units] {
    set paths [find_timing_paths -to [get_pins -hierarchical ${unit}*] -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $file [format "%-14s %9.1f  %s -> %s" $unit [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $file ""
puts $file "worst 60 endpoints"
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%9.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > $out.paths
report_wns
report_tns
# the worst path into each unit in full
sta::redirect_file_begin $out.units
foreach unit [lsort -unique $units] {
    set paths [find_timing_paths -to [get_pins -hierarchical ${unit}*] -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        report_checks -path_delay max -to [get_property [lindex $paths 0] endpoint] -fields {fanout cap slew}
    }
}
sta::redirect_file_end
