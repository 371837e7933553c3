s/assign free_link = push_valid ? free_link_if_push : free_link_if_idle;/assign free_link = free_link_if_idle;/
