# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macro has a typical view only, so its delays and its setup and hold
# times take a wider derate: a -cell_delay derate reaches only delay arcs, and
# -cell_check scales the check arcs, so the view's 50 ps hold needs 55 ps, and
# 63 ps with the hold uncertainty, at every macro input (Budgets, Macro hold)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers; a second
# reading for other clocks gives port_options -add_delay
if {![info exists port_options]} {
    set port_options {}
}
source /opt/signoff/sdc.tcl
foreach g {0 1 2 3} {
    set group_arrival($g) [at_mean_arrival $group_clock($g)]
}
set ring_arrival [at_mean_arrival $ring_clock]

# response
set_input_delay {*}$group_arrival(0) {*}$port_options -max 480 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$group_arrival(0) {*}$port_options -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$group_arrival(0) {*}$port_options -max 480 [get_ports rsp_ready]
set_output_delay {*}$group_arrival(0) {*}$port_options -min 0 [get_ports rsp_ready]

# allocate
set_input_delay {*}$group_arrival(3) {*}$port_options -max 480 [get_ports {alc_valid alc_data[*]}]
set_input_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports {alc_valid alc_data[*]}]
set_output_delay {*}$group_arrival(3) {*}$port_options -max 480 [get_ports alc_ready]
set_output_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports alc_ready]

# doorbell
set_input_delay {*}$group_arrival(1) {*}$port_options -max 600 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$group_arrival(1) {*}$port_options -min 0 [get_ports {db_valid db_data[*]}]

# completion
set_input_delay {*}$group_arrival(3) {*}$port_options -max 660 [get_ports cpl_credit]
set_input_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports cpl_credit]
set_output_delay {*}$group_arrival(3) {*}$port_options -max 660 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports {cpl_valid cpl_data[*]}]

# send retire
set_input_delay {*}$group_arrival(3) {*}$port_options -max 600 [get_ports sr_ready]
set_input_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports sr_ready]
set_output_delay {*}$group_arrival(3) {*}$port_options -max 600 [get_ports {sr_valid sr_data[*]}]
set_output_delay {*}$group_arrival(3) {*}$port_options -min 0 [get_ports {sr_valid sr_data[*]}]

# freed key
set_input_delay {*}$group_arrival(0) {*}$port_options -max 660 [get_ports key_ready]
set_input_delay {*}$group_arrival(0) {*}$port_options -min 0 [get_ports key_ready]
set_output_delay {*}$group_arrival(0) {*}$port_options -max 660 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$group_arrival(0) {*}$port_options -min 0 [get_ports {key_valid key_data[*]}]

# register ring
# the neighbouring node and the wire between take 6000 ps of the 8000 ps ring
# period, which leaves 2000 ps inside for a port register or a flop at the pin
set_input_delay {*}$ring_arrival {*}$port_options -max 6000 [get_ports {rng_in_valid rng_in_data[*]}]
set_input_delay {*}$ring_arrival {*}$port_options -min 0 [get_ports {rng_in_valid rng_in_data[*]}]
set_output_delay {*}$ring_arrival {*}$port_options -max 6000 [get_ports {rng_out_valid rng_out_data[*]}]
set_output_delay {*}$ring_arrival {*}$port_options -min 0 [get_ports {rng_out_valid rng_out_data[*]}]
