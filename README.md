# Rosehip-SCH: clos_sch

clos_sch is the scheduler of one fabric plane of a 64-port, 51.2 Tb/s switch. Each plane is a
memory-space-memory Clos network of eight input, eight central and eight output modules, and every
cell time of 16 cycles the block matches the 64 input ports to the 64 central links in three
request-grant-accept iterations, then emits the crossbar configuration and one grant per matched
port. Occupancy counters live in eight 64x64 two-port SRAMs, one per input module. The block also
carries the 512-bit pass-through between its neighbours in two pipeline stages and a register-ring
node on its own 100 MHz clock. It is one flat ASAP7 block at 900 MHz, and a 1 GHz speed grade of the same
block, from the same RTL and in the same outline and pin order, is being closed.

![routed clos_sch](runs/layout.png)

This is release 1.0 of the block, at commit f4fdd3b. Both the frozen design and its kit-update ECO are **signed
off**. From a clean checkout, `make signoff` rebuilt every stage and the ECO and ran our own scripts, which passed.
The sign-off command, run on that build once recorded and once as a release for each configuration, gave SIGNOFF
PASS for signoff/clos_sch.toml and for signoff/clos_sch_eco.toml, with no open item in `signoff/pending` (runs/014).
A second clean checkout, with the grade's flow changes of e4da58c in place, rebuilt both stage for stage as release
1.0 and gave SIGNOFF PASS again in their recorded and release runs (runs/020). Release 1.1, which adds the 1 GHz
grade, has not been made: the grade is not signed off.
The chip uses the ECO database, and `make views` builds its hand-off views (doc/integration.rst). The first picture
shows the routed block with its supplies hidden.

<img src="runs/units.png" alt="routed cells by unit" width="460">

The second picture colours the routed cells by unit (specification, section Floorplan): the eight SRAMs along the
north edge, the intakes around them, the dispatchers in two rows across the middle, the CM stages along the south
edge, the two pass-through columns at the west and east edges and the ring node's fence in the south-east.

## 1 GHz speed grade

The 1 GHz grade (`make GRADE=1ghz`, signoff/clos_sch_1ghz.toml) is **not signed off**. It is built on the updated kit
from synthesis on, from the release 1.0 RTL, in the product's die, macros, pins and pin order. Built from a clean
checkout with the flow of e4da58c (runs/020), its core clock closes at 1.000 ns with +36.2 ps at SS, and run 019's miss, the raw
core_rst_n pin's 555 ps bound, now has +135 ps: the reset synchronizer's first stage takes the early clock of its
second stage, so the pin needs no hold buffer. One path misses: a scan path's hold at FF, by 0.87 ps, which the routed
repair fixed with a 2 ps margin on estimates and which came out short once the repaired nets were routed again and
extracted. signoff/pending lists it. The fix, a 6 ps hold margin in the grade's routed repair instead of the product's 2 ps
(flow/clos_sch/grade_1ghz.tcl), is in the flow and its build has not yet been signed off.
Release 1.1 has not been made.

Figures of the grade's sign-off run (`signoff run signoff/clos_sch_1ghz.toml --record -j 8`, runs/020) on the database
that `make GRADE=1ghz gds views` built in that clone: SIGNOFF FAIL, 29 checks passed and slack failed on the one hold
path (the run still listed run 019's pending row, which its slack check reported as stale; the row is gone).

| target | limit | 1 GHz grade |
|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS, 5% OCV, 33 ps setup uncertainty, updated kit's extraction | setup WNS +0.0362 ns at SS, +0.213 ns at TT, +0.274 ns at FF; shift +5.10 ns; TNS 0; core_rst_n bound +0.135 ns in the flow's extracted timing |
| hold | every corner, 8 ps uncertainty | **-0.00087 ns at FF** (func and shift), one endpoint of 22,548: u_cfg/g_slice[7].om_q[15] to the scan input of g_slice[7].u_intake/s1_valid; +0.0079 ns at TT, +0.0138 ns at SS |
| port budgets | 500 ps north, 400 ps south, 550 ps pass-through, 4 ns ring | met (sdc, constrained and exceptions pass) |
| bench at 1.0 ns | 16 cycles, 64 grants, at most 37 edges, at least 62 | 16, 64, 32, 64.0; coverage 99.6% of lines, 98.3% of branches; mutants 28 of 30 and 19 of 20, the same three survivors as the product |
| cells | ceiling 100,000 | 68,080 at synthesis (the product's netlist), 84,027 placed, 6,386 of them hold buffers |
| SLVT share | at most 25% | 18.1% (23.5% at synthesis) |
| cells banned by the kit update | none, from synthesis on | 0 in the synthesized and the final netlist |
| die, macros, pins, pin order | the product's | the same: sign-off's comparison with the product's database (ports, pins, pin order, outline) passes; macros placed by the same rule, checked by the floorplan check |
| static IR drop | at most 3% per rail, 2.22 mW per SRAM | VDD 2.87%, VSS 2.63%, at slice 6's SRAM |
| power | (reported) | 84.8 mW at TT on the workload, 61.9 mW in the SRAMs, 8.7 mW in the clock network |
| utilization | (reported) | 55.3% |
| port registers near the mean clock arrival | 5% of the period (50 ps) in func, 500 ps in shift | 48.5 ps at SS in func; 120.7 ps in shift (the reset synchronizer's first stage) |
| clock pin slew | 60 ps at TT | 49.2 ps (the first stage, on its upper tree net) |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner (worst slew 0.284 ns at SS) |
| routing, DRC, LVS | clean | 0 router violations; DRC clean on 56 of 280 windows (no rule beyond the stock blocks'); no short, no open |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass |

The grade's steps, each answering a path class of the product timed at 1.000 ns (runs/015), are in the
specification, section Speed grade at 1 GHz: both stages of the reset synchronizer on an early clock, the notice
entry gates on the register leaves, the SRAM clocks one tree level up, plain-buffer hold repair that keeps a setup
margin, stronger scan flops, and the product ECO's reset-pin step. Seven tree trials (runs/017) chose them.

## Targets and results of the 900 MHz product

Figures come from the sign-off runs of runs/014 on the databases that `make signoff` rebuilt from a clean checkout:
the frozen design before the kit update, and the ECO after it, timed with the update's extraction rules (10% more
capacitance on M2 to M5). Stage reports give the figures that sign-off does not.

| target | limit | frozen | ECO |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS +0.030 ns at SS, +0.183 ns at TT, +0.267 ns at FF; shift +4.93 ns; TNS 0 | setup WNS +0.011 ns at SS, +0.171 ns at TT, +0.258 ns at FF; shift +4.89 ns; TNS 0 |
| hold | every corner, 8 ps uncertainty | func +0.0017 ns at FF, +0.0058 ns at TT, +0.0139 ns at SS; shift +0.0002 ns at FF (reset pin) | func and shift +0.0022 ns at FF, +0.0062 ns at TT, +0.0132 ns at SS |
| match interval | 16 cycles | 16 | 16 |
| grants in one cell time | 64 | 64 | 64 |
| uncontended latency | at most 37 edges | 32 | 32 |
| grants per cell time under full backlog | at least 62 | 64.0 | 64.0 |
| cells | planned 68,000, ceiling 100,000 | 68,080 at synthesis (CLASSES = 2), 80,270 placed after port buffers, the tree and repair | 80,278 placed |
| SLVT share | at most 25% of cells | 19.0% (22.7% at synthesis) | 19.0% |
| cells banned by the kit update | 0 after the ECO | 0 | 0 |
| cells changed by the ECO | at most 5% of the frozen logic cells | | 0.012%: 8 added, 1 resized (and turned), none removed; 18 nets rerouted |
| starting utilization | 47% | 47.12%; 54.6% after port buffers, the tree, its hold cells and repair | 54.6% |
| outline | 3:2, die at most 25,700 um2 | die 196.02 x 130.68 um (25,616 um2), core 191.70 x 126.36 um | unchanged, no macro or pin moved |
| static IR drop | at most 3% per rail | VDD 2.59%, VSS 2.37%, both at slice 6's SRAM | VDD 2.59%, VSS 2.37% |
| power | (reported) | 75.4 mW at TT on the workload, 55.8 mW of it in the SRAMs, 7.7 mW in the clock network | 75.7 mW, 55.8 mW in the SRAMs, 7.8 mW in the clock network |
| port registers near the mean clock arrival | 5% of the period (55.6 ps) | 45.2 ps at SS | 45.6 ps at SS |
| clock pin slew | 60 ps at TT | 38.1 ps | 40.6 ps |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner (worst slew 0.287 ns at SS) | no pin over at any corner (worst slew 0.287 ns at SS) |
| port buffers | one at each switching port | every switching port, the 32 scan ports included | the same |
| routing, DRC, LVS | clean | 0 router violations; DRC clean on 56 of 280 windows (no rule beyond the stock blocks'); no short, no open | the same |
| antennas | clean | the kit states no antenna rules | the same |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass | all pass |

The bench figures come from the bench runs of both sign-off runs.
Paths through an SRAM rest on its typical-only timing model, so their SS and FF figures are estimates.

## Planned size

The block is planned at about 68,000 cells under a ceiling of 100,000. The first plan of 50,000 proved 36% low: the
first synthesis counted 67,961 cells at CLASSES = 2 and more at three or four classes, mostly in the dispatchers and
in the inverters behind the QN-only flops. We neither pad nor cut, so the 68,080 cells of the frozen RTL are now the
plan (specification, section Planned size). Port buffers, the clock trees and repair bring the routed design to
80,270 cells.

## Status

The RTL is frozen at commit 78178fd (specification, section RTL freeze). A later change to rtl/ gives its reason, a
report, a review finding or a failing test, in its commit message.

Closed: the specification and its review table, the reference model and its pointer study, the full-size RTL, the
self-checking testbench (twelve runs, coverage 99.6% of lines and 98.3% of branches, mutants caught 28 of 30 and 19
of 20, runs/bench_mutants.rst), synthesis, scan insertion with 16 chains and its flush simulation, the four-state
reset check, the floorplan, pins, power grid, placement, the clock trees, routing, the repair stage on the routed
database, the GDS, the kit update and its ECO with its own sign-off configuration, the hand-off views and the
published pin order (doc/pin_order.rst), and release 1.0.

Work on the 1 GHz grade: its configuration, constraints and flow, the budget of the product by path class at 1 GHz
(runs/015), the IR analysis at 1 GHz (runs/016), the tree trials (runs/017), its first build and sign-off run
(runs/019), a test of the kit-update ECO stage on a database with 645 planted banned cells (runs/018), which found
that the stage's swap stopped its repair (EST-0104) and now passes, and the build of all three configurations from a
clean checkout with the reset synchronizer's first stage on an early clock, which closed run 019's core_rst_n miss
(runs/020). Open for the grade: one scan path's hold at FF (-0.87 ps, listed in signoff/pending; the fix, a larger
hold margin in the grade's routed repair, is in the flow and not yet signed off), then a passing recorded run,
its release run and release 1.1. Every grade setting lives in one file that each stage's stamp reads, so any change
to it, even one for the routed repair alone, builds the grade again from the floorplan (about two hours).

Open, and not blocking the release: three mutants still survive the bench (runs/bench_mutants.rst). Hold margins are
thin at FF: +0.2 ps on the core_rst_n pin in shift mode in the frozen design, which the ECO raises by moving the pin's
input buffer to RVT (runs/012), and about +2 ps on the closest functional path in both. The kit update cost the
frozen design no failing endpoint, so its ECO is small and does not show how the stage copes with a large repair.
The routed repair and the ECO can still meet a pin without access points in the router (DRT-1231); they then route
again in a new session, which on run 009's database cost a second round of 34 minutes.

Flat timing across levels does not apply: the block is one flat level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/sram/` holds the SRAM's behavioural model |
| tb/ | the top-level testbench |
| model/ | the cycle-level reference model, the vector generator and the pointer study |
| tests/cases/ | vectors generated by the model, and bad inputs that show our own checks failing |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, fill, ECO and hand-off view scripts (OpenROAD and Yosys Tcl) |
| scripts/ | our own checks (kit-update cells, scan flush, four-state reset check, floorplan check), the kit-update derivation, the pin order table and the unit picture |
| signoff/ | the sign-off configurations of the frozen design and of the ECO, and the open items |
| doc/ | specification, interface, design review, integration notes, published pin order |
| runs/ | the table of runs and a record of each run that decided something |

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants`, the 1 GHz grade's lock and its bench at 1.0 ns, synthesis,
the kit-update cell report, the
four-state reset check, the flow through placement, `signoff run --early` on the placed database, the
floorplan check and the check of the pin order table script. `make place` builds the placed database alone,
`make synth` the netlist, `make gds` the routed database and its GDS, `make eco` the kit-update ECO on that
database, `make views` the hand-off views from the ECO, and `make signoff` all of them, our own checks and the
sign-off command on both configurations. `make -j2 -k signoff` runs the frozen design's sign-off while the ECO is
built. `make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. On this machine (47 GB) three sign-off runs with our own checks beside them ran out of memory (runs/020). A release run is a separate
`signoff run signoff/NAME.toml --release` on the same build, since the command compares a release with the record
and does not take both flags at once.

The 1 GHz grade builds with the same targets under `GRADE=1ghz` (for example `make GRADE=1ghz gds`), in
build/clos_sch_1ghz, on the updated kit, and `make GRADE=1ghz views` writes its hand-off views. `make signoff`
builds the grade beside the product and signs it off once the product's routed database, which its sign-off compares
with, is built (`make signoff-1ghz` alone). `make eco-test` runs the
ECO stage on a copy of the frozen database with banned cells planted in it (runs/018).

After detailed route, `make repair` repairs slew, setup and hold on the extracted parasitics and routes only the nets
that the repair changed (runs/010). `make kit-update` derives the kit update (banned cells, and RC estimates and
extraction rules with 10% more capacitance on M2 to M5) from the installed kit into build/clos_sch/kit_update, and
`make kit-report-final` counts banned cells on the final netlist. `make eco-timing` times the frozen database with
the kit's and the scaled rules and the ECO database with the scaled rules, at every corner in both modes.

The detailed route, the routed repair and the ECO run their router on 12 threads and every other stage on 8
(`THREADS`), and a stage is rebuilt when the content of its inputs changes. From a clean checkout the back end took
1 h 22 min on 15 cores in run 014 (2 h 9 min on the slower machine of run 013), the ECO and the views about 50
minutes beside the frozen design's sign-off, and each sign-off run 50 to 60 minutes.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `signoff`, the sign-off command, which
is the only judge of sign-off. `make` writes everything under `build/`.
