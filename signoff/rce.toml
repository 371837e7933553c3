include = ["signoff/rce.limits.toml", "signoff/workload_$variant.toml", "signoff/rce_bumps.toml"]
name = "rce-$variant"
design = "design.json"
patience = 4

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
