set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
set_thread_count 8

read_db $build/cts.odb
source flow/rc.tcl
read_constraints 1

# layers
# Signals stay off M1, which holds the cells' pins and rails and is reached
# from M2. M8 and M9 carry the power mesh only. The clock keeps to M4 and
# above, the layers that the tree was estimated on (M5), and leaves the
# crowded M2 and M3 to the pin access of the signals.
set_routing_layers -signal M2-M7 -clock M4-M7
# Run 7 at 0.3 on M2 and 0.15 above used 50% of M2 and M3 and 2 to 28% of
# M4 to M7, and its detailed route began with 41,681 violations, most of them
# end-of-line spacing and shorts on M2. On run 7's tree, M2 at 0.55 and M3 at
# 0.4 cut M2's demand by 30% (-269.8 ps SS), and 0.65 and 0.5 by 44% (-292.1
# ps), both with no overflow; the second is taken, since the detailed route
# is the long stage, and the 22 ps go to repair.
foreach {layers adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# trunk rules
# Nets of the tree that drive no register and span 50 um or more get double
# width and spacing. Given to every trunk, 646 nets, the rule left overflow
# around the notch's inner corner that the router's iterations did not clear.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width {*2} -spacing {*2}
}
set double [$block findNonDefaultRule clock_double]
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
        $net setNonDefaultRule $double
        incr trunks
    } else {
        $net setNonDefaultRule NULL
    }
}
puts "clock trunks with the double rule: $trunks"

# global route
# The router stops on any overflow left after its congestion iterations.
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose

# antennas
# The kit's LEF carries no antenna rules and no diode, so the check is run and
# a jumper repair follows only if it finds a net.
set antenna_nets [check_antennas -report_file $build/grt_antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only -iterations 3
    check_antennas -report_file $build/grt_antenna.txt
}

write_db $build/grt.odb
write_guides $build/grt.guide

# slow corner timing on the routes' parasitics
estimate_parasitics -global_routing
report_stage grt $build/grt_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -scenes SS
report_checks -path_delay min -group_path_count 10 -format end -scenes FF
