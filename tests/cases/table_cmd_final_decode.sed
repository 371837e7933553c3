s/cmd_set\[i\] = set_upper\[i \/ 64\] \&\& set_offset\[i % 64\];/cmd_set[i] = set_upper[i \/ 64] \&\& set_offset[(i + 1) % 64];/
