source flow/common.tcl
read_db $build/place.odb
source flow/rc.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M1-M7 -clock M2-M7

# Repair may spend SLVT now, within the specification's share. Scan flops,
# clock gates, latches and the HB delay cells stay out.
set_dont_use [get_lib_cells $::dont_use_cells]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup
set_max_fanout 16 [current_design]
# Each move retimes the whole design, so the number of moves bounds the run.
# On placement run 6, 3,546 moves took the worst path from -1,334 to -54 ps
# in 29 minutes.
set max_iterations [expr {[info exists ::env(REPAIR_ITERATIONS)] ? $::env(REPAIR_ITERATIONS) : 5000}]
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 -max_iterations $max_iterations -verbose
puts [format "timing repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/repair.odb

estimate_parasitics -placement
source flow/setup_report.tcl
report_setup $build/repair_timing.txt
report_design_area
