set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/cts.odb
source flow/rc.tcl
read_constraints 1
set_placement_padding -masters $::pin_heavy_cells -left 1 -right 1

source flow/grt_layers.tcl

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

# antennas
# The kit's LEF carries no antenna rules and no diode, so the check is run and
# a jumper repair follows only if it finds a net.
set antenna_nets [check_antennas -report_file $build/grt_antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only -iterations 3
    check_antennas -report_file $build/grt_antenna.txt
}

# The router keeps both options for its incremental routes, where each reroute
# of a repaired net then updates the slack of every net: on run 15 the repair's
# first pass had not ended after 50 minutes, and clearing the options in the
# session (grt::set_resistance_aware false) did not reach the incremental
# router. The repair therefore runs in a session of its own (flow/grt_repair.tcl)
# on the routes written here.
write_db $build/grt_routes.odb
