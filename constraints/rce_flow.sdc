set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1204.7 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test clock phases
create_clock -name test_clk0 -period 10000 -waveform {0 5000} [get_ports test_clk0]
create_clock -name test_clk1 -period 10000 -waveform {2500 7500} [get_ports test_clk1]
create_clock -name test_clk2 -period 10000 -waveform {5000 10000} [get_ports test_clk2]
create_clock -name test_clk3 -period 10000 -waveform {7500 12500} [get_ports test_clk3]
set_clock_uncertainty -setup 36 [get_clocks test_clk*]
set_clock_uncertainty -hold 8 [get_clocks test_clk*]

# test_mode and scan_en are left free so that repair sees the shift and capture
# paths too, and each root mux passes either the functional or the test clocks
set_clock_groups -logically_exclusive -group {clk ring_clk} -group {test_clk0 test_clk1 test_clk2 test_clk3}

# interfaces
array set group_clock {0 clk 1 clk 2 clk 3 clk}
set ring_clock ring_clk
source [file join [file dirname [info script]] rce_common.sdc]
set functional_arrival $group_arrival(0)
foreach g {0 1 2 3} {
    set phase_arrival($g) [at_mean_arrival test_clk$g]
}

# ring and core crossing
# requests and acknowledges cross through synchronizers with their data held,
# so each direction is bounded by one core period and needs no hold check
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# timed as in test mode, where the pins drive the flops past the synchronizers
set_input_delay {*}$phase_arrival(0) -max 1000 [get_ports rst_n]
set_input_delay {*}$phase_arrival(0) -min 0 [get_ports rst_n]
set_input_delay {*}$phase_arrival(3) -max 1000 [get_ports ring_rst_n]
set_input_delay {*}$phase_arrival(3) -min 0 [get_ports ring_rst_n]

# The first stage of each reset synchronizer samples its pin asynchronously, so
# it has no hold requirement. In test mode the pins reach every other flop past
# the synchronizers, and those paths keep their hold checks.
set_false_path -hold -to [get_pins {u_clk_ctrl.u_rst_core_sync.stage\[0\]_reg/D u_clk_ctrl.u_rst_ring_sync.stage\[0\]_reg/D}]

# test controls
set_input_delay {*}$phase_arrival(0) -max 1000 [get_ports {test_mode scan_en}]
set_input_delay {*}$phase_arrival(0) -min 0 [get_ports {test_mode scan_en}]

# node strap
# rng_node_id is tied at the top and holds while ring_clk runs, so it is bounded
# by one ring period and has no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_ports {rng_node_id[*]}]
set_false_path -hold -from [get_ports {rng_node_id[*]}]

# scan chains
source [file join [file dirname [info script]] rce_scan.sdc]

# every mode's port budgets
# Sign-off times each port in every mode: against the functional clocks in
# func, the scan ports too, and against the test clocks in shift and capture.
# The budgets above are the functional ones and the test ones of the resets,
# test controls and scan ports; here the scan ports get their functional
# budgets and the other ports their test ones, each added beside the first,
# so that hold repair sees the port paths of all three modes. Run 7's tree
# missed hold by 54.4 ps (scan_in[8] in func) and 48.6 ps (key_data[13] in
# capture) at FF on the two budgets that the flow did not set.
set_input_delay {*}$functional_arrival -add_delay -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$functional_arrival -add_delay -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$functional_arrival -add_delay -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$functional_arrival -add_delay -min 0 [get_ports {scan_out[*]}]
array set group_clock {0 test_clk0 1 test_clk1 2 test_clk2 3 test_clk3}
set ring_clock test_clk3
set port_options -add_delay
source [file join [file dirname [info script]] rce_common.sdc]
set port_options {}
