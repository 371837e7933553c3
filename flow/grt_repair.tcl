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
# Hold is left to the tree stage before and the ECO after. On run 11 the
# hold repair here stopped converging at -57.1 ps on one scan input after
# about 500 iterations; it was stopped at 930 iterations, and a second
# attempt bounded at 600 went on to 760.
# Setup is repaired to a margin (GRT_SETUP_MARGIN, ps), since the detailed
# route reads worse than the global routes' estimate: run 17 lost 26.8 ps
# from its repaired global routes (-61.0 ps) to its extracted route
# (-87.8 ps), and a repair to zero left that loss to the ECO.
repair_slack $::env(GRT_SETUP_ITERATIONS) 0 $::env(GRT_SETUP_MARGIN)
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
