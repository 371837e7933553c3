s/kwr_select <= queue_count != 3'd1;/kwr_select <= 1'b1;/
