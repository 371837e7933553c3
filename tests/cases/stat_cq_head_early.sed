s/stat_head = stat_head | head\[q\] \& {16{stat_select\[q\]}};/stat_head = stat_head | head_update[q] \& {16{stat_select[q]}};/
