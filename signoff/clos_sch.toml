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

# Crossings between core_clk and ring_clk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset pin is asserted asynchronously and enters through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage"]
reason = "the ring reset pin is asserted asynchronously and enters through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_ring_reset.second_stage"]
reason = "each domain sees the other's reset through a two-flop sync_cell, which starts the enable refresh"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.access_answer", "u_ring.u_core.enables_answer", "u_ring.u_port.access_request", "u_ring.u_port.enables_request"]
reason = "request and answer toggles of the enable and counter handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.master_ports", "u_ring.u_port.master_links", "u_ring.u_port.master_global"]
reason = "the ring's enable copy is held until the core answers, and the core loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.access_write", "u_ring.u_port.access_data", "u_ring.u_port.access_address"]
reason = "a ring access is held until the core answers, and the core loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.answer_data", "u_ring.u_core.answer_error"]
reason = "the core's answer register loads only on a new request and is held until the ring's next one, and the ring loads it on the synchronized answer toggle"

# Static drop at the typical corner, with the workload run's activity.
# Each rail is fed under its bumps, on a 50 um pitch with 16 um pads, and every M9 strap of that rail
# under a pad gets three points 6 um apart. The bumps must fall at these centres (die coordinates, um):
#   VDD  x 48, 98, 148  at y 16, 66, 116
#   VSS  x 23, 73, 123, 173  at y 41, 91
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 49.36, 10.0], ["M9", 49.36, 16.0], ["M9", 49.36, 22.0],
    ["M9", 92.56, 10.0], ["M9", 92.56, 16.0], ["M9", 92.56, 22.0],
    ["M9", 103.36, 10.0], ["M9", 103.36, 16.0], ["M9", 103.36, 22.0],
    ["M9", 146.56, 10.0], ["M9", 146.56, 16.0], ["M9", 146.56, 22.0],
    ["M9", 49.36, 60.0], ["M9", 49.36, 66.0], ["M9", 49.36, 72.0],
    ["M9", 92.56, 60.0], ["M9", 92.56, 66.0], ["M9", 92.56, 72.0],
    ["M9", 103.36, 60.0], ["M9", 103.36, 66.0], ["M9", 103.36, 72.0],
    ["M9", 146.56, 60.0], ["M9", 146.56, 66.0], ["M9", 146.56, 72.0],
    ["M9", 49.36, 110.0], ["M9", 49.36, 116.0], ["M9", 49.36, 122.0],
    ["M9", 92.56, 110.0], ["M9", 92.56, 116.0], ["M9", 92.56, 122.0],
    ["M9", 103.36, 110.0], ["M9", 103.36, 116.0], ["M9", 103.36, 122.0],
    ["M9", 146.56, 110.0], ["M9", 146.56, 116.0], ["M9", 146.56, 122.0],
]
sources.VSS = [
    ["M9", 25.08, 35.0], ["M9", 25.08, 41.0], ["M9", 25.08, 47.0],
    ["M9", 68.28, 35.0], ["M9", 68.28, 41.0], ["M9", 68.28, 47.0],
    ["M9", 79.08, 35.0], ["M9", 79.08, 41.0], ["M9", 79.08, 47.0],
    ["M9", 122.28, 35.0], ["M9", 122.28, 41.0], ["M9", 122.28, 47.0],
    ["M9", 176.28, 35.0], ["M9", 176.28, 41.0], ["M9", 176.28, 47.0],
    ["M9", 25.08, 85.0], ["M9", 25.08, 91.0], ["M9", 25.08, 97.0],
    ["M9", 68.28, 85.0], ["M9", 68.28, 91.0], ["M9", 68.28, 97.0],
    ["M9", 79.08, 85.0], ["M9", 79.08, 91.0], ["M9", 79.08, 97.0],
    ["M9", 122.28, 85.0], ["M9", 122.28, 91.0], ["M9", 122.28, 97.0],
    ["M9", 176.28, 85.0], ["M9", 176.28, 91.0], ["M9", 176.28, 97.0],
]
