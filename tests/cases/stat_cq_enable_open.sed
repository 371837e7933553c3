s/stat_cq_enable <= |(stat_select \& enable);/stat_cq_enable <= |(stat_select \& queue_open);/
