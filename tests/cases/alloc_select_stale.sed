s/head_select <= queue_count != 3'd1;/head_select <= 1'b1;/
