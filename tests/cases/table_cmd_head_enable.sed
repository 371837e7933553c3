s/head_upper\[u\] = wr_head_valid \&\& wr_head_index\[9:6\] == 4'(u);/head_upper[u] = wr_head_index[9:6] == 4'(u);/
