s/db_fits_next\[q\] = db_data\[15:0\] < size_next\[q\];/db_fits_next[q] = db_data[15:0] < size[q];/
