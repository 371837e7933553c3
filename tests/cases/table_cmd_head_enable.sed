s/head_set\[i\] = wr_head_valid \&\& wr_head_index == 10'(i);/head_set[i] = wr_head_index == 10'(i);/
