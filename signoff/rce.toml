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

# node strap
[[crossing]]
scheme = "static"
from = ["rng_node_id"]
reason = "tied at the top of the NIC, so it never changes while a clock runs"

# reserved fields and zero extension
[[allow]]
what = "unread_input"
names = ["alc_data[99]", "alc_data[100]", "alc_data[101]", "alc_data[102]", "alc_data[103]", "alc_data[104]", "alc_data[105]", "alc_data[106]", "alc_data[107]", "alc_data[108]", "alc_data[109]", "alc_data[110]", "alc_data[111]", "alc_data[112]", "alc_data[113]", "alc_data[114]", "alc_data[115]", "alc_data[116]", "alc_data[117]", "alc_data[118]", "alc_data[119]", "alc_data[120]", "alc_data[121]", "alc_data[122]", "alc_data[123]", "alc_data[124]", "alc_data[125]", "alc_data[126]", "alc_data[127]", "rsp_data[161]", "rsp_data[162]", "rsp_data[163]", "rsp_data[164]", "rsp_data[165]", "rsp_data[166]", "rsp_data[167]", "rsp_data[168]", "rsp_data[169]", "rsp_data[170]", "rsp_data[171]", "rsp_data[172]", "rsp_data[173]", "rsp_data[174]", "rsp_data[175]", "rsp_data[176]", "rsp_data[177]", "rsp_data[178]", "rsp_data[179]", "rsp_data[180]", "rsp_data[181]", "rsp_data[182]", "rsp_data[183]", "rsp_data[184]", "rsp_data[185]", "rsp_data[186]", "rsp_data[187]", "rsp_data[188]", "rsp_data[189]", "rsp_data[190]", "rsp_data[191]"]
reason = "reserved bits of the allocate and response entries, ignored by the interface specification"

[[allow]]
what = "constant_output"
names = ["cpl_data[152]", "cpl_data[153]", "cpl_data[154]", "cpl_data[155]", "cpl_data[156]", "cpl_data[157]", "cpl_data[158]", "cpl_data[159]", "sr_data[24]", "sr_data[25]", "sr_data[26]", "sr_data[27]", "sr_data[28]", "sr_data[29]", "sr_data[30]", "sr_data[31]"]
reason = "the upper byte of the 16-bit queue pair fields, zero-extended from the 8-bit queue pair"

# the kit's view with its placeholder power removed, so that the register
# file counts only the specification's 3 mW for power and IR (make macro-lib),
# and the flow's copy of its LEF with pins that meet the M4 rules (make macro-lef)
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "build/macro/fakeregfile_128x64.lib"
lef = "build/macro/fakeregfile_128x64.lef"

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
