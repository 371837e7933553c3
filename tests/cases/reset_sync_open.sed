# the first flop of the core reset synchronizer loses its input
/u_clk_ctrl\.u_rst_core_sync\.stage\[0\]_reg /,/;/ s/\.D([^)]*)/.D()/
