[power]
mode = "func"
workload = "test=flood"
from_ns = "flood_start_ns"
to_ns = "flood_end_ns"
