s/assign set_upper = kwr_select ? head_upper : port_upper;/assign set_upper = head_upper | port_upper;/
