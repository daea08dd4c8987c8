# clos_sch sign-off configuration
include = ["signoff/clos_sch.limits.toml", "signoff/clos_sch_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/clos_sch/synth/clos_sch.v"
odb = "build/clos_sch/6_final.odb"
gds = "build/clos_sch/6_final.gds"

# The published pin order table in doc/ is the table script's output
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/clos_sch/views/pin_order.rst"

[[mode]]
name = "func"
sdc = ["constraints/clos_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clos_sch_shift.sdc"]
