# four chains a group, and the tester takes 7500 ps of the test period on each side
set_input_delay {*}$phase_arrival(0) -max 7500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$phase_arrival(0) -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$phase_arrival(0) -max 7500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$phase_arrival(0) -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay {*}$phase_arrival(1) -max 7500 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$phase_arrival(1) -min 0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$phase_arrival(1) -max 7500 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$phase_arrival(1) -min 0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$phase_arrival(2) -max 7500 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$phase_arrival(2) -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$phase_arrival(2) -max 7500 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$phase_arrival(2) -min 0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set_input_delay {*}$phase_arrival(3) -max 7500 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$phase_arrival(3) -min 0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$phase_arrival(3) -max 7500 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$phase_arrival(3) -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
