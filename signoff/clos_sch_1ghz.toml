# clos_sch 1 GHz speed grade sign-off configuration
include = ["signoff/clos_sch_1ghz.limits.toml", "signoff/clos_sch_shared.toml"]
design = "designs/clos_sch_1ghz.json"
patience = 4

# The layout may be given with -D layout=...: the IR analysis for the grade's floorplan was run on the
# product's layout (runs/016).
[vars]
layout = "build/clos_sch_1ghz"

[files]
synth = "$layout/synth/clos_sch.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Extraction with the updated kit's rules, 10% more capacitance on M2 to M5
[[corner]]
name = "SS"
rcx = "build/clos_sch_1ghz/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/clos_sch_1ghz/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/clos_sch_1ghz/kit_update/rcx_patterns.rules"

# The published pin order table in doc/ is the table script's output
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/clos_sch_1ghz/views/pin_order.rst"

# The constraints take the grade's period and port budgets from constraints/clos_sch_budgets.tcl.
[[mode]]
name = "func"
sdc = ["constraints/clos_sch_func.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/clos_sch_shift.sdc"]
vars = { GRADE = "1ghz" }

# The grade is a new implementation in the product's place in the chip: the same ports, pin shapes,
# pin order, die and core as the product's routed database. Its cells and wires are its own.
[frozen]
start = "build/clos_sch/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the product's place in the chip, with the same pins and outline"
