s/size_next\[q\] = cfg_select\[q\] && !(enable\[q\] && cfg_cq_enable) ? cfg_cq_size : size\[q\];/size_next[q] = cfg_select[q] ? cfg_cq_size : size[q];/
