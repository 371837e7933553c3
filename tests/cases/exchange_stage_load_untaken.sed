s/assign link_load = link_take | {ENTRIES{free_link}} \& link_tail;/assign link_load = {ENTRIES{free_link}} \& link_tail;/
