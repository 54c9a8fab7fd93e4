# Satinwood-RCE sign-off configuration
include = ["signoff/rce.limits.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rce/results/asap7/rce/base/1_2_yosys.v"
odb = "build/rce/results/asap7/rce/base/6_final.odb"
gds = "build/rce/results/asap7/rce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and chains stitched after global placement"
