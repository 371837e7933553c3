source flow/common.tcl
read_db $build/place.odb
source flow/rc.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M1-M7 -clock M2-M7

# Repair may spend SLVT now, within the specification's share. Scan flops,
# clock gates, latches and the HB delay cells stay out.
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFF* ICG* DHL* DLL*}]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup, worst paths first, then the rest
set max_minutes [expr {[info exists ::env(REPAIR_MINUTES)] ? $::env(REPAIR_MINUTES) : 60}]
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_utilization 70
puts [format "worst-path repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
report_worst_slack -max
report_tns
if {[clock seconds] - $start < 60 * $max_minutes / 2} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
    puts [format "repair took %.1f min in all" [expr {([clock seconds] - $start) / 60.0}]]
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/repair.odb

estimate_parasitics -placement
set report $build/repair_timing.txt
report_wns > $report
report_tns >> $report
set file [open $report a]
foreach clock {clk ring_clk test_clk0 test_clk1 test_clk2 test_clk3} {
    set worst [find_timing_paths -path_group $clock -path_delay max]
    if {[llength $worst] > 0} {
        puts $file [format "worst slack %s %.1f" $clock [get_property [lindex $worst 0] slack]]
    }
}
close $file

set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::redirect_file_append_begin $report
sta::report_path_ends $worst
sta::redirect_file_end
report_worst_slack -max
report_tns
report_design_area
