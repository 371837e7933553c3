/^      db_write <= '0;$/d
