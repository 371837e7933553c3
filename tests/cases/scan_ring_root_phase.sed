# the ring root takes test_clk0 in test mode instead of the group 3 phase
/u_clk_ctrl\.u_mux_ring\.u_cell /,/;/ s/\.B1([^)]*)/.B1(test_clk0)/
