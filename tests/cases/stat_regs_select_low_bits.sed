s/stat_select_next\[q\] = ring_addr\[9:2\] == 8'(q);/stat_select_next[q] = ring_addr[7:2] == 6'(q);/
