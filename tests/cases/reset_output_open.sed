# sr_valid loses its driver and floats
s/\.Y(sr_valid)/.Y(sr_valid_open)/
