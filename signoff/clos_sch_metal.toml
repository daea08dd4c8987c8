# clos_sch sign-off configuration of a metal-only change on the released ECO database
# The change is named by its patch in tests/cases, for example -D change=metal_change_register.
include = ["signoff/clos_sch.limits.toml", "signoff/clos_sch_shared.toml"]
design = "build/clos_sch/metal_eco/$change/design.json"
patience = 4

[vars]
change = "metal_change_enable"

[files]
synth = "build/clos_sch/metal_eco/$change/synth/clos_sch.v"
odb = "build/clos_sch/metal_eco/$change/8_metal.odb"
gds = "build/clos_sch/metal_eco/$change/8_metal.gds"

# Extraction with the updated kit's rules, 10% more capacitance on M2 to M5
[[corner]]
name = "SS"
rcx = "build/clos_sch/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/clos_sch/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/clos_sch/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/clos_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clos_sch_shift.sdc"]

[frozen]
start = "build/clos_sch/eco/7_eco.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells that are already placed, so every cell, fill included, keeps its master and place, and the logic changes with the RTL"
