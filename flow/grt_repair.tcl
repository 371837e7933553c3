set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/grt_routes.odb
source flow/rc.tcl
read_constraints 1
set_placement_padding -masters $::pin_heavy_cells -left 1 -right 1
source flow/grt_layers.tcl

# repair on the routed wires
# Placement sized the drivers for its estimated wires, and on run 9's route
# an INVx1 drove 26.6 fF with a slew of 419 ps. With the routes' parasitics,
# slew and load are repaired first and then setup and hold, and the router
# follows each change. Run 10's extracted route still had 557 pins over the
# slew limit at SS (worst 0.402 ns against 0.32), so slew is repaired to 80%
# of the limit and load to 90%.
estimate_parasitics -global_routing
report_stage routed $build/grt_routed_timing.txt
repair_cells
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# Setup is repaired to a margin (GRT_SETUP_MARGIN, ps), since the detailed
# route reads worse than the global routes' estimate: run 17 lost 26.8 ps
# from its repaired global routes (-61.0 ps) to its extracted route
# (-87.8 ps), and a repair to zero left that loss to the ECO, whose route
# lays the whole die again (about two hours). Hold is repaired after it, with
# the tree stage's 12 ps margin, since the setup repair takes hold below zero
# (run 18's global routes: +7.3 / +5.2 ps at SS / FF before the repair,
# -3.2 / -7.0 ps after it). On run 11 a hold repair here stalled at -57.1 ps
# on a scan input that the port drove straight; every port has had its own
# buffer since, and the tree stages of runs 17 and 18 ended their hold
# repair at +15.8 and +17.6 ps.
repair_slack $::env(GRT_SETUP_ITERATIONS) 1 $::env(GRT_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/grt_repair_congestion.rpt

write_db $build/grt.odb
write_guides $build/grt.guide

# slow corner timing on the routes' parasitics
estimate_parasitics -global_routing
report_stage grt $build/grt_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -scenes SS
report_checks -path_delay min -group_path_count 10 -format end -scenes FF
