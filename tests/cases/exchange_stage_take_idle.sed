s/assign link_take = {ENTRIES{push_valid}} \& link_hit;/assign link_take = link_hit;/
