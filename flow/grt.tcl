set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/cts.odb
source flow/rc.tcl
read_constraints 1
set_placement_padding -masters $::pin_heavy_cells -left 1 -right 1

# layers
# Signals stay off M1, which holds the cells' pins and rails and is reached
# from M2. M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M2-M7
# Run 9 held M2 back at 0.65 and M3 at 0.5 and kept the clock on M4 to M7,
# which cut M2's demand by 44% on run 7's tree for 25 ps. On run 9's tree it
# cost 337 ps (-504.2 against -166.8 ps at 0.3 and 0.15 with the clock on M2
# to M7), and the detailed route still began with 34,703 violations.
foreach {layers adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# trunk rules
# Nets of the tree that drive no register and span 50 um or more get double
# spacing. Given to every trunk, 646 nets, the rule left overflow around the
# notch's inner corner that the router's iterations did not clear. Double
# width broke the rect-only rule of M2 to M5 and the kit's width rules (W.3,
# AUX.3) wherever a trunk met a via or a branch (399 of run 10's 517 router
# markers), so the trunks keep the default width.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spaced] eq "NULL"} {
    create_ndr -name clock_spaced -spacing {*2} -width {*1}
}
set spaced [$block findNonDefaultRule clock_spaced]
set trunks 0
foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
        }
    }
    set box [$net getTermBBox]
    if {!$leaf && [$box dx] + [$box dy] >= 50000} {
        $net setNonDefaultRule $spaced
        incr trunks
    } else {
        $net setNonDefaultRule NULL
    }
}
puts "clock trunks with double spacing: $trunks"

# global route
# The router stops on any overflow left after its congestion iterations.
# Layer assignment by resistance puts the worst tenth of the nets on the upper
# layers. Without it, run 15's tree lost 319 ps on its global routes (-98.3 to
# -417.3 ps before repair), where one OA222x2 of the doorbell compare drove
# 24.2 fF into a two-pin net placed 54.6 um long; with it the loss was 26 ps.
global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $build/grt_congestion.rpt -verbose
# Both stay set for the incremental routes below, where each reroute of a
# repaired net then updates the slack of every net (repair_design had not
# finished its first pass on run 15 after 50 minutes), so they are cleared.
grt::set_resistance_aware false
grt::set_critical_nets_percentage 0

# antennas
# The kit's LEF carries no antenna rules and no diode, so the check is run and
# a jumper repair follows only if it finds a net.
set antenna_nets [check_antennas -report_file $build/grt_antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only -iterations 3
    check_antennas -report_file $build/grt_antenna.txt
}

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
repair_slack $::env(GRT_SETUP_ITERATIONS) 0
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
