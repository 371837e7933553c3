set_units -time ps -capacitance fF

# test clock phases
# the phases keep their quarter-period stagger in capture as in shift, so no
# two groups clock on one edge and paths between groups have 2500 ps or more
create_clock -name test_clk0 -period 10000 -waveform {0 5000} [get_ports test_clk0]
create_clock -name test_clk1 -period 10000 -waveform {2500 7500} [get_ports test_clk1]
create_clock -name test_clk2 -period 10000 -waveform {5000 10000} [get_ports test_clk2]
create_clock -name test_clk3 -period 10000 -waveform {7500 12500} [get_ports test_clk3]
set_clock_uncertainty -setup 36 [get_clocks test_clk*]
set_clock_uncertainty -hold 8 [get_clocks test_clk*]

# test mode selects the test phase at every root and the reset pins at the flops
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift and low in capture, the only difference between them
set_case_analysis $scan_enable [get_ports scan_en]

# interfaces
array set group_clock {0 test_clk0 1 test_clk1 2 test_clk2 3 test_clk3}
set ring_clock test_clk3
source [file join [file dirname [info script]] rce_common.sdc]

# resets
# the reset pins bypass the synchronizers in test mode, so they are timed as
# tester inputs, rst_n against the first phase and ring_rst_n against the ring's
set_input_delay {*}$group_arrival(0) -max 1000 [get_ports rst_n]
set_input_delay {*}$group_arrival(0) -min 0 [get_ports rst_n]
set_input_delay {*}$group_arrival(3) -max 1000 [get_ports ring_rst_n]
set_input_delay {*}$group_arrival(3) -min 0 [get_ports ring_rst_n]

# The first stage of each reset synchronizer samples its pin asynchronously, so
# it has no hold requirement. In test mode the pins reach every other flop past
# the synchronizers, and those paths keep their hold checks.
set_false_path -hold -to [get_pins {u_clk_ctrl.u_rst_core_sync.stage\[0\]_reg/D u_clk_ctrl.u_rst_ring_sync.stage\[0\]_reg/D}]

# node strap
# rng_node_id is tied at the top and never changes, so it is bounded by one
# test period and has no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rng_node_id[*]}]
set_false_path -hold -from [get_ports {rng_node_id[*]}]

# scan chains
array set phase_arrival [array get group_arrival]
source [file join [file dirname [info script]] rce_scan.sdc]
