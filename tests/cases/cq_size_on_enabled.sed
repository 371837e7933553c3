s/db_fits_next\[q\] = size_written\[q\] ? db_config_fits/db_fits_next[q] = cfg_select[q] ? db_config_fits/
