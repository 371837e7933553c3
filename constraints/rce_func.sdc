set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1204.7 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode selects clk and ring_clk at every root
set_case_analysis 0 [get_ports test_mode]
# scan is off, and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# interfaces
array set group_clock {0 clk 1 clk 2 clk 3 clk}
set ring_clock ring_clk
source [file join [file dirname [info script]] rce_common.sdc]

# ring and core crossing
# requests and acknowledges cross through synchronizers with their data held,
# so each direction is bounded by one core period and needs no hold check
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# both resets are asynchronous and reach only their synchronizers in this mode,
# so each is bounded by one period of its clock and has no hold check
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# node strap
# rng_node_id is tied at the top and holds while ring_clk runs, so it is bounded
# by one ring period and has no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_ports {rng_node_id[*]}]
set_false_path -hold -from [get_ports {rng_node_id[*]}]

# scan ports
# with scan_en low every scan input is deselected and the chain ends drive no
# function, so these delays time no path here and only keep the ports constrained
set_input_delay {*}$group_arrival(0) -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$group_arrival(0) -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$group_arrival(0) -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$group_arrival(0) -min 0 [get_ports {scan_out[*]}]
