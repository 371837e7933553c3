s/assign r7_enable = |(r7_check_select \& enable);/assign r7_enable = |(r7_check_select \& queue_open);/
