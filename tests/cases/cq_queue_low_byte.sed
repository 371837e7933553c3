s/db_select_next\[q\] = db_data\[31:16\] == 16'(q);/db_select_next[q] = db_data[23:16] == 8'(q);/
