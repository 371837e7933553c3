include = ["signoff/rce.limits.toml", "signoff/workload_$variant.toml", "signoff/rce_bumps.toml"]
name = "rce-$variant"
design = "design.json"
patience = 4

# the four test clock phases come from one controller at a fixed stagger
related_clocks = [["test_clk0", "test_clk1", "test_clk2", "test_clk3"]]

[vars]
variant = "flood"

[files]
synth = "build/synth/rce.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rce_capture.sdc"]

# ring and core crossing
# The ring holds write flag, address and data while its request is high, and the
# core holds error and read data while its acknowledge is high, so each side
# takes them in the cycle that its synchronized handshake arrives.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req_reg", "u_regs.ring_ack_reg", "u_regs.core_in_reset_reg"]
reason = "request, acknowledge and the core's reset state each pass one rce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_we_reg", "u_ring.ring_addr[*]_reg", "u_ring.ring_wdata[*]_reg", "u_regs.ring_err_reg", "u_regs.ring_rdata[*]_reg"]
reason = "held by the sending side for the whole handshake and loaded on the synchronized request or acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain and applied synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode takes the reset pins past the synchronizers to every flop, timed as tester inputs on the test clocks"

# A chain of group 3 can end on a ring flop, whose scan output the functional
# constraints time against clk. Nothing samples scan_out while scan_en is low.
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain end, which drives only its test output in functional mode"

# node strap
[[crossing]]
scheme = "static"
from = ["rng_node_id"]
reason = "tied at the top of the NIC, so it never changes while a clock runs"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# ring ports: the neighbouring node and the wire take 6 ns of the 8 ns ring period
[[timing.port]]
name = "rng_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan ports: the tester takes 7.5 ns of each 10 ns test cycle
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# every other port, with the driver and load of the constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
