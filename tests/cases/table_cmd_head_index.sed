s/head_middle\[m\] = wr_head_index\[5:3\] == 3'(m);/head_middle[m] = wr_port_index[5:3] == 3'(m);/
