/stat_cq_size <= '0;/d
