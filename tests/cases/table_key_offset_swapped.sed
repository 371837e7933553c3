s/set_offset\[j\] = set_middle\[j \/ 8\] \&\& set_lower\[j % 8\];/set_offset[j] = set_middle[j % 8] \&\& set_lower[j \/ 8];/
