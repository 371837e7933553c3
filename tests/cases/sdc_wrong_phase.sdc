source constraints/rce_capture.sdc

# the allocate port register is on the fourth root, so a budget against the
# second test phase must fail the constraint check
set_input_delay -clock test_clk1 -max 480 [get_ports alc_valid]
set_input_delay -clock test_clk1 -min 0 [get_ports alc_valid]
