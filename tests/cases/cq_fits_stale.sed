s/db_fits_next\[q\] = size_written\[q\] ? db_config_fits : db_data\[15:0\] < size\[q\];/db_fits_next[q] = db_data[15:0] < size[q];/
