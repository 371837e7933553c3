s/db_fits\[q\] = db_head < size\[q\];/db_fits[q] = db_head <= size[q];/
