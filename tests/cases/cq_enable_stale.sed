s/& db_select_next & enable_next & db_fits_next;/\& db_select_next \& enable \& db_fits_next;/
