# Rosehip-SCH: clos_sch

clos_sch is the scheduler of one fabric plane of a 64-port, 51.2 Tb/s switch. Each plane is a
memory-space-memory Clos network of eight input, eight central and eight output modules, and every
cell time of 16 cycles the block matches the 64 input ports to the 64 central links in three
request-grant-accept iterations, then emits the crossbar configuration and one grant per matched
port. Occupancy counters live in eight 64x64 two-port SRAMs, one per input module. The block also
carries the 512-bit pass-through between its neighbours in two pipeline stages and a register-ring
node on its own 100 MHz clock. It is one flat ASAP7 block at 900 MHz, with a 1 GHz speed grade of the same
block, from the same RTL and in the same outline and pin order.

![routed clos_sch](runs/layout.png)

This is release 1.1 of the block, at commit 59d2da7. It holds three configurations, and all three are **signed
off**: the 900 MHz frozen design (signoff/clos_sch.toml), its kit-update ECO (signoff/clos_sch_eco.toml) and the
1 GHz speed grade (signoff/clos_sch_1ghz.toml). From a clean checkout of that commit, `make -j3 -k signoff
SIGNOFF_FLAGS="--record -j 8"` rebuilt every stage of the product, its ECO and the grade and ran our own scripts,
which passed, and the sign-off command gave SIGNOFF PASS for all three. `signoff run signoff/NAME.toml --release` on
the same build gave SIGNOFF PASS for each, with no open item in `signoff/pending` (runs/021). The product's figures
equal those of release 1.0 (commit f4fdd3b, runs/014).
At 900 MHz the chip uses the ECO database, and `make views` builds its hand-off views; at 1 GHz it uses the grade's
own database, and `make GRADE=1ghz views` builds them (doc/integration.rst). The first picture shows the routed
product with its supplies hidden.

<img src="runs/units.png" alt="routed cells by unit" width="460">

The second picture colours the routed cells by unit (specification, section Floorplan): the eight SRAMs along the
north edge, the intakes around them, the dispatchers in two rows across the middle, the CM stages along the south
edge, the two pass-through columns at the west and east edges and the ring node's fence in the south-east.

## 1 GHz speed grade

The 1 GHz grade (`make GRADE=1ghz`, signoff/clos_sch_1ghz.toml) is **signed off** in release 1.1. It is built on the
updated kit from synthesis on, from the release 1.0 RTL, in the product's die, macros, pins and pin order, and needs
no ECO. Its core clock closes at 1.000 ns with +36.2 ps at SS. The raw core_rst_n pin's 555 ps bound has +135.5 ps,
since the reset synchronizer's first stage takes the early clock of its second stage and the pin needs no hold buffer
(runs/020), and the grade's routed repair aims 6 ps above zero for hold, which left +4.3 ps at FF once the repaired
nets were routed again and extracted (runs/021).

<img src="runs/layout_1ghz.png" alt="routed 1 GHz grade" width="460"> <img src="runs/units_1ghz.png" alt="routed cells of the 1 GHz grade by unit" width="460">

Figures of the grade's recorded sign-off run (`signoff run signoff/clos_sch_1ghz.toml --record -j 8`, runs/021) on
the database that the clean checkout built: SIGNOFF PASS, 30 checks passed. Its release run also passed (runs/021).

| target | limit | 1 GHz grade |
|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS, 5% OCV, 33 ps setup uncertainty, updated kit's extraction | setup WNS +0.0362 ns at SS, +0.213 ns at TT, +0.274 ns at FF; shift +5.10 ns; TNS 0 in every mode and corner; core_rst_n bound +0.135 ns in the flow's extracted timing |
| hold | every corner, 8 ps uncertainty | func and shift +0.0043 ns at FF, +0.0102 ns at TT, +0.0138 ns at SS; TNS 0 |
| port budgets | 500 ps north, 400 ps south, 550 ps pass-through, 4 ns ring | met (sdc, constrained and exceptions pass) |
| bench at 1.0 ns | 16 cycles, 64 grants, at most 37 edges, at least 62 | 16, 64, 32, 64.0; coverage 99.6% of lines, 98.3% of branches; mutants 28 of 30 and 19 of 20, the same three survivors as the product |
| cells | ceiling 100,000 | 68,080 at synthesis (the product's netlist), 84,244 placed, 6,581 of them hold buffers |
| SLVT share | at most 25% | 18.1% (23.5% at synthesis) |
| cells banned by the kit update | none, from synthesis on | 0 in the synthesized and the final netlist |
| die, macros, pins, pin order | the product's | the same: sign-off's comparison with the product's database (ports, pins, pin order, outline) passes; macros placed by the same rule, checked by the floorplan check |
| static IR drop | at most 3% per rail, 2.22 mW per SRAM | VDD 2.87%, VSS 2.63%, at slice 6's SRAM |
| power | (reported) | 84.8 mW at TT on the workload, 61.9 mW in the SRAMs, 8.7 mW in the clock network |
| utilization | (reported) | 55.4% |
| port registers near the mean clock arrival | 5% of the period (50 ps) in func, 500 ps in shift | 48.6 ps at SS in func; 120.7 ps in shift (the reset synchronizer's first stage) |
| clock pin slew | 60 ps at TT | 49.2 ps (the first stage, on its upper tree net) |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner (worst slew 0.284 ns at SS) |
| routing, DRC, LVS | clean | 0 router violations; DRC clean on 56 of 280 windows (no rule beyond the stock blocks'); no short, no open |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass |

The grade's steps, each answering a path class of the product timed at 1.000 ns (runs/015), are in the
specification, section Speed grade at 1 GHz: both stages of the reset synchronizer on an early clock, the notice
entry gates on the register leaves, the SRAM clocks one tree level up, plain-buffer hold repair that keeps a setup
margin, stronger scan flops, the product ECO's reset-pin step, and a 6 ps hold margin in the routed repair. Seven
tree trials (runs/017) chose the tree steps.

## Targets and results of the 900 MHz product

Figures come from the sign-off runs of release 1.1 (runs/021), on the databases that `make signoff` rebuilt from a
clean checkout, and equal those of release 1.0 (runs/014):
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
published pin order (doc/pin_order.rst), release 1.0, the 1 GHz grade and release 1.1.

The 1 GHz grade: its configuration, constraints and flow, the budget of the product by path class at 1 GHz
(runs/015), the IR analysis at 1 GHz (runs/016), the tree trials (runs/017), its first build and sign-off run
(runs/019), a test of the kit-update ECO stage on a database with 645 planted banned cells (runs/018), which found
that the stage's swap stopped its repair (EST-0104) and now passes, the reset synchronizer's first stage on an early
clock, which closed run 019's core_rst_n miss (runs/020), and the routed hold margin that closed run 020's last hold
path, with the recorded and release runs of all three configurations from a clean checkout (runs/021). Every grade
setting lives in one file that each stage's stamp reads, so any change to it, even one for the routed repair alone,
builds the grade again from the floorplan (about two hours).

Open, and not blocking the release: three mutants still survive the bench (runs/bench_mutants.rst). Hold margins are
thin at FF: +0.2 ps on the core_rst_n pin in shift mode in the frozen design, which the ECO raises by moving the pin's
input buffer to RVT (runs/012), about +2 ps on the closest functional path in both, and +4.3 ps in the grade. The
grade's port registers lie 48.6 ps from the mean clock arrival against a limit of 50 ps, and its IR drop is 2.87% of
3%, so the grade has little room left for a change of its tree or its grid. The kit update cost the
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
| scripts/ | our own checks (kit-update cells, scan flush, four-state reset check, floorplan check, spare distance, hold cells), the kit-update derivation, the metal-only patch mapper, the pin order table and the unit picture |
| signoff/ | the sign-off configurations of the frozen design, the ECO, the 1 GHz grade and a metal-only change, their limits, and the open items |
| doc/ | specification, interface, design review, integration notes, published pin order |
| runs/ | the table of runs and a record of each run that decided something |

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants`, the 1 GHz grade's lock and its bench at 1.0 ns, synthesis,
the kit-update cell report, the
four-state reset check, the flow through placement, `signoff run --early` on the placed database, the
floorplan check, the spare-distance check with its failing case and the check of the pin order table script. `make place` builds the placed database alone,
`make synth` the netlist, `make gds` the routed database and its GDS, `make eco` the kit-update ECO on that
database, `make views` the hand-off views from the ECO, and `make signoff` all of them, our own checks and the
sign-off command on both configurations. `make -j2 -k signoff` runs the frozen design's sign-off while the ECO is
built. `make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. On this machine (47 GB) three sign-off
runs with our own checks beside them ran out of memory (runs/020), so release runs were run two at a time
(runs/021). A release run is a separate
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
minutes beside the frozen design's sign-off, and each sign-off run 40 to 60 minutes. With the grade built beside the
product, all three configurations took 2 h 55 min from a clean checkout to the last recorded sign-off run (runs/021).

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `signoff`, the sign-off command, which
is the only judge of sign-off. `make` writes everything under `build/`.
