include = ["signoff/rce.limits.toml", "signoff/workload_$variant.toml"]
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
