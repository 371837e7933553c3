# rce: the specification's limits (ASAP7, placed flat, one level)

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this bar is twice that, since
# synthesis settings alone move the count by half
cells = 100000

[limits]
# static drop limit is 3% per rail at 1.25 times the workload power;
# the drop is linear in current, so 3% / 1.25 at the measured power
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each active SRAM macro in the IR analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

# clocks: core 830.08 MHz (106.25 Gb/s over 128 bits), ring 125 MHz, and the
# 100 MHz test clock in four phases test_clk0 to test_clk3, one per shift group
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "test_clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# port budgets on the core clock
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "alc_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

# throughput and latency from the testbench's sustained workload:
# one response and one completion every core cycle, at most 11 cycles
# from accepting a response to issuing its completion without contention
[[goal]]
figure = "bench_flood_rsp_per_kcycle"
min = 1000

[[goal]]
figure = "bench_flood_cpl_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_max_cycles"
max = 11

# outline fixed at RTL freeze: the L in a 205.2 um x 205.2 um bounding box
# with a 102.6 um square notch, sized for 54% utilization over the L on the
# scan-inserted placement; the die figure is the bounding box
[[goal]]
figure = "die_area_um2"
min = 42107.0
max = 42107.1
