s/head_set\[i\] = kwr_head_valid \&\& kwr_head_index == 10'(i);/head_set[i] = kwr_head_index == 10'(i);/
