# clos_sch sign-off settings that every configuration shares: the SRAM model, scan, crossings and
# the IR analysis's supply points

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
#   VDD  x 48, 98, 148  at y 21, 71, 121
#   VSS  x 23, 73, 123, 173  at y 46, 96
# The M9 columns of the grid are centred on these x positions, so the bumps and the grid move together.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 41.75, 15.0], ["M9", 41.75, 21.0], ["M9", 41.75, 27.0],
    ["M9", 44.88, 15.0], ["M9", 44.88, 21.0], ["M9", 44.88, 27.0],
    ["M9", 48.00, 15.0], ["M9", 48.00, 21.0], ["M9", 48.00, 27.0],
    ["M9", 51.12, 15.0], ["M9", 51.12, 21.0], ["M9", 51.12, 27.0],
    ["M9", 54.25, 15.0], ["M9", 54.25, 21.0], ["M9", 54.25, 27.0],
    ["M9", 91.75, 15.0], ["M9", 91.75, 21.0], ["M9", 91.75, 27.0],
    ["M9", 94.88, 15.0], ["M9", 94.88, 21.0], ["M9", 94.88, 27.0],
    ["M9", 98.00, 15.0], ["M9", 98.00, 21.0], ["M9", 98.00, 27.0],
    ["M9", 101.12, 15.0], ["M9", 101.12, 21.0], ["M9", 101.12, 27.0],
    ["M9", 104.25, 15.0], ["M9", 104.25, 21.0], ["M9", 104.25, 27.0],
    ["M9", 141.75, 15.0], ["M9", 141.75, 21.0], ["M9", 141.75, 27.0],
    ["M9", 144.88, 15.0], ["M9", 144.88, 21.0], ["M9", 144.88, 27.0],
    ["M9", 148.00, 15.0], ["M9", 148.00, 21.0], ["M9", 148.00, 27.0],
    ["M9", 151.12, 15.0], ["M9", 151.12, 21.0], ["M9", 151.12, 27.0],
    ["M9", 154.25, 15.0], ["M9", 154.25, 21.0], ["M9", 154.25, 27.0],
    ["M9", 41.75, 65.0], ["M9", 41.75, 71.0], ["M9", 41.75, 77.0],
    ["M9", 44.88, 65.0], ["M9", 44.88, 71.0], ["M9", 44.88, 77.0],
    ["M9", 48.00, 65.0], ["M9", 48.00, 71.0], ["M9", 48.00, 77.0],
    ["M9", 51.12, 65.0], ["M9", 51.12, 71.0], ["M9", 51.12, 77.0],
    ["M9", 54.25, 65.0], ["M9", 54.25, 71.0], ["M9", 54.25, 77.0],
    ["M9", 91.75, 65.0], ["M9", 91.75, 71.0], ["M9", 91.75, 77.0],
    ["M9", 94.88, 65.0], ["M9", 94.88, 71.0], ["M9", 94.88, 77.0],
    ["M9", 98.00, 65.0], ["M9", 98.00, 71.0], ["M9", 98.00, 77.0],
    ["M9", 101.12, 65.0], ["M9", 101.12, 71.0], ["M9", 101.12, 77.0],
    ["M9", 104.25, 65.0], ["M9", 104.25, 71.0], ["M9", 104.25, 77.0],
    ["M9", 141.75, 65.0], ["M9", 141.75, 71.0], ["M9", 141.75, 77.0],
    ["M9", 144.88, 65.0], ["M9", 144.88, 71.0], ["M9", 144.88, 77.0],
    ["M9", 148.00, 65.0], ["M9", 148.00, 71.0], ["M9", 148.00, 77.0],
    ["M9", 151.12, 65.0], ["M9", 151.12, 71.0], ["M9", 151.12, 77.0],
    ["M9", 154.25, 65.0], ["M9", 154.25, 71.0], ["M9", 154.25, 77.0],
    ["M9", 41.75, 115.0], ["M9", 41.75, 121.0], ["M9", 41.75, 127.0],
    ["M9", 44.88, 115.0], ["M9", 44.88, 121.0], ["M9", 44.88, 127.0],
    ["M9", 48.00, 115.0], ["M9", 48.00, 121.0], ["M9", 48.00, 127.0],
    ["M9", 51.12, 115.0], ["M9", 51.12, 121.0], ["M9", 51.12, 127.0],
    ["M9", 54.25, 115.0], ["M9", 54.25, 121.0], ["M9", 54.25, 127.0],
    ["M9", 91.75, 115.0], ["M9", 91.75, 121.0], ["M9", 91.75, 127.0],
    ["M9", 94.88, 115.0], ["M9", 94.88, 121.0], ["M9", 94.88, 127.0],
    ["M9", 98.00, 115.0], ["M9", 98.00, 121.0], ["M9", 98.00, 127.0],
    ["M9", 101.12, 115.0], ["M9", 101.12, 121.0], ["M9", 101.12, 127.0],
    ["M9", 104.25, 115.0], ["M9", 104.25, 121.0], ["M9", 104.25, 127.0],
    ["M9", 141.75, 115.0], ["M9", 141.75, 121.0], ["M9", 141.75, 127.0],
    ["M9", 144.88, 115.0], ["M9", 144.88, 121.0], ["M9", 144.88, 127.0],
    ["M9", 148.00, 115.0], ["M9", 148.00, 121.0], ["M9", 148.00, 127.0],
    ["M9", 151.12, 115.0], ["M9", 151.12, 121.0], ["M9", 151.12, 127.0],
    ["M9", 154.25, 115.0], ["M9", 154.25, 121.0], ["M9", 154.25, 127.0],
]
sources.VSS = [
    ["M9", 16.75, 40.0], ["M9", 16.75, 46.0], ["M9", 16.75, 52.0],
    ["M9", 19.88, 40.0], ["M9", 19.88, 46.0], ["M9", 19.88, 52.0],
    ["M9", 23.00, 40.0], ["M9", 23.00, 46.0], ["M9", 23.00, 52.0],
    ["M9", 26.12, 40.0], ["M9", 26.12, 46.0], ["M9", 26.12, 52.0],
    ["M9", 29.25, 40.0], ["M9", 29.25, 46.0], ["M9", 29.25, 52.0],
    ["M9", 66.75, 40.0], ["M9", 66.75, 46.0], ["M9", 66.75, 52.0],
    ["M9", 69.88, 40.0], ["M9", 69.88, 46.0], ["M9", 69.88, 52.0],
    ["M9", 73.00, 40.0], ["M9", 73.00, 46.0], ["M9", 73.00, 52.0],
    ["M9", 76.12, 40.0], ["M9", 76.12, 46.0], ["M9", 76.12, 52.0],
    ["M9", 79.25, 40.0], ["M9", 79.25, 46.0], ["M9", 79.25, 52.0],
    ["M9", 116.75, 40.0], ["M9", 116.75, 46.0], ["M9", 116.75, 52.0],
    ["M9", 119.88, 40.0], ["M9", 119.88, 46.0], ["M9", 119.88, 52.0],
    ["M9", 123.00, 40.0], ["M9", 123.00, 46.0], ["M9", 123.00, 52.0],
    ["M9", 126.12, 40.0], ["M9", 126.12, 46.0], ["M9", 126.12, 52.0],
    ["M9", 129.25, 40.0], ["M9", 129.25, 46.0], ["M9", 129.25, 52.0],
    ["M9", 166.75, 40.0], ["M9", 166.75, 46.0], ["M9", 166.75, 52.0],
    ["M9", 169.88, 40.0], ["M9", 169.88, 46.0], ["M9", 169.88, 52.0],
    ["M9", 173.00, 40.0], ["M9", 173.00, 46.0], ["M9", 173.00, 52.0],
    ["M9", 176.12, 40.0], ["M9", 176.12, 46.0], ["M9", 176.12, 52.0],
    ["M9", 179.25, 40.0], ["M9", 179.25, 46.0], ["M9", 179.25, 52.0],
    ["M9", 16.75, 90.0], ["M9", 16.75, 96.0], ["M9", 16.75, 102.0],
    ["M9", 19.88, 90.0], ["M9", 19.88, 96.0], ["M9", 19.88, 102.0],
    ["M9", 23.00, 90.0], ["M9", 23.00, 96.0], ["M9", 23.00, 102.0],
    ["M9", 26.12, 90.0], ["M9", 26.12, 96.0], ["M9", 26.12, 102.0],
    ["M9", 29.25, 90.0], ["M9", 29.25, 96.0], ["M9", 29.25, 102.0],
    ["M9", 66.75, 90.0], ["M9", 66.75, 96.0], ["M9", 66.75, 102.0],
    ["M9", 69.88, 90.0], ["M9", 69.88, 96.0], ["M9", 69.88, 102.0],
    ["M9", 73.00, 90.0], ["M9", 73.00, 96.0], ["M9", 73.00, 102.0],
    ["M9", 76.12, 90.0], ["M9", 76.12, 96.0], ["M9", 76.12, 102.0],
    ["M9", 79.25, 90.0], ["M9", 79.25, 96.0], ["M9", 79.25, 102.0],
    ["M9", 116.75, 90.0], ["M9", 116.75, 96.0], ["M9", 116.75, 102.0],
    ["M9", 119.88, 90.0], ["M9", 119.88, 96.0], ["M9", 119.88, 102.0],
    ["M9", 123.00, 90.0], ["M9", 123.00, 96.0], ["M9", 123.00, 102.0],
    ["M9", 126.12, 90.0], ["M9", 126.12, 96.0], ["M9", 126.12, 102.0],
    ["M9", 129.25, 90.0], ["M9", 129.25, 96.0], ["M9", 129.25, 102.0],
    ["M9", 166.75, 90.0], ["M9", 166.75, 96.0], ["M9", 166.75, 102.0],
    ["M9", 169.88, 90.0], ["M9", 169.88, 96.0], ["M9", 169.88, 102.0],
    ["M9", 173.00, 90.0], ["M9", 173.00, 96.0], ["M9", 173.00, 102.0],
    ["M9", 176.12, 90.0], ["M9", 176.12, 96.0], ["M9", 176.12, 102.0],
    ["M9", 179.25, 90.0], ["M9", 179.25, 96.0], ["M9", 179.25, 102.0],
]
