s/& db_select & enable & db_fits;/\& db_select \& db_fits;/
