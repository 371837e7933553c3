s/assign r7_blocked = |(r7_check_select \& (full | queue_staged | pick_prev));/assign r7_blocked = |(r7_check_select \& (full | queue_staged));/
