s/assign wr_port_valid = a0_valid \&\& a0_legal \&\& !a0_hold;/assign wr_port_valid = a0_valid \&\& a0_legal;/
