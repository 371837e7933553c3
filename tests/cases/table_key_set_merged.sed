s/assign record_set = kwr_select ? head_set : port_set;/assign record_set = head_set | port_set;/
