# clos_sch sign-off configuration
include = "signoff/clos_sch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/clos_sch/synth/clos_sch.v"
odb = "build/clos_sch/6_final.odb"
gds = "build/clos_sch/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clos_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clos_sch_shift.sdc"]

# Behavioural model with the LEF's pins; the kit's own model has other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"
