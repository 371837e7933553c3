s/assign set_lower = kwr_select ? head_lower : port_lower;/assign set_lower = port_lower;/
