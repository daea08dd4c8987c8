# clos_sch sign-off configuration after the kit-update ECO
include = ["signoff/clos_sch.limits.toml", "signoff/clos_sch_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/clos_sch/synth/clos_sch.v"
odb = "build/clos_sch/eco/7_eco.odb"
gds = "build/clos_sch/eco/7_eco.gds"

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

# The ECO starts from the frozen routed database and may only resize, buffer and legalize.
[frozen]
start = "build/clos_sch/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 5% of the frozen design's cells added, removed, resized or moved. The frozen count is the
# ECO's placed cells less those added and plus those removed.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5
