s/cmd_set\[i\] = set_upper\[i \/ 64\] \&\& set_middle\[(i \/ 8) % 8\] \&\& set_lower\[i % 8\];/cmd_set[i] = set_upper[i \/ 64] \&\& set_middle[(i \/ 16) % 8] \&\& set_lower[i % 8];/
