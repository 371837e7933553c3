s/head_upper\[u\] = kwr_head_valid \&\& kwr_head_index\[9:6\] == 4'(u);/head_upper[u] = kwr_head_index[9:6] == 4'(u);/
