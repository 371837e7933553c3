s/^      stat_select <= stat_select_next;$/    end\
    if (!rst) begin\
      stat_select <= stat_select_next;/
