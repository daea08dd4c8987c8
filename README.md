# Rosehip-SCH: clos_sch

clos_sch is the scheduler of one fabric plane of a 64-port, 51.2 Tb/s switch. Each plane is a
memory-space-memory Clos network of eight input, eight central and eight output modules, and every
cell time of 16 cycles the block matches the 64 input ports to the 64 central links in three
request-grant-accept iterations, then emits the crossbar configuration and one grant per matched
port. Occupancy counters live in eight 64x64 two-port SRAMs, one per input module. The block also
carries the 512-bit pass-through between its neighbours in two pipeline stages and a register-ring
node on its own 100 MHz clock. It is one flat ASAP7 block at 900 MHz.

![routed clos_sch](runs/layout.png)

The design is **signed off**: a whole sign-off run of the database that `make signoff` rebuilt from a clean checkout
gives SIGNOFF PASS, with no open item in `signoff/pending`, and our own scripts pass (runs/011, recorded in
runs/signoff.csv). The first picture shows that database with its supplies hidden.

<img src="runs/units.png" alt="routed cells by unit" width="460">

The second picture colours the routed cells by unit (specification, section Floorplan): the eight SRAMs along the
north edge, the intakes around them, the dispatchers in two rows across the middle, the CM stages along the south
edge, the two pass-through columns at the west and east edges and the ring node's fence in the south-east.

## Targets and results

Figures come from the whole sign-off run of runs/011 on the database that `make signoff` rebuilt from a clean
checkout (commit d6becd1; the layout stages of ccb83eb and 151d19f), and from that run's stage reports where sign-off gives no figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS +0.030 ns at SS, +0.183 ns at TT, +0.267 ns at FF; shift +4.93 ns; TNS 0 | runs/011 |
| hold | every corner, 8 ps uncertainty | func +0.0017 ns at FF, +0.0058 ns at TT, +0.0139 ns at SS; shift +0.0002 ns at FF (reset pin) | runs/011 |
| match interval | 16 cycles | 16 | bench workload, commit 78178fd |
| grants in one cell time | 64 | 64 | bench permutation, commit 78178fd |
| uncontended latency | at most 37 edges | 32 | bench latency, commit 78178fd |
| grants per cell time under full backlog | at least 62 | 64.0 | bench backlog, commit 78178fd |
| cells | planned 68,000, ceiling 100,000 | 68,080 at synthesis (CLASSES = 2), 80,270 placed after port buffers, the tree and repair | runs/011 |
| SLVT share | at most 25% of cells | 22.7% at synthesis, 19.0% in the final netlist | runs/001, runs/011 |
| cells banned by the kit update | 0 after the ECO | 0 at synthesis and in the final netlist | runs/011 |
| starting utilization | 47% | 47.12%; 54.6% after port buffers, the tree, its hold cells and repair | runs/011 |
| outline | 3:2, die at most 25,700 um2 | die 196.02 x 130.68 um (25,616 um2), core 191.70 x 126.36 um | runs/011 |
| static IR drop | at most 3% per rail | VDD 2.59%, VSS 2.37%, both at slice 6's SRAM | runs/011 |
| power | (reported) | 75.4 mW at TT on the workload, 55.8 mW of it in the SRAMs, 7.7 mW in the clock network | runs/011 |
| port registers near the mean clock arrival | 5% of the period (55.6 ps) | 45.2 ps at SS | runs/011 |
| clock pin slew | 60 ps at TT | 38.1 ps | runs/011 |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner (worst slew 0.287 ns at SS) | runs/011 |
| port buffers | one at each switching port | every switching port, the 32 scan ports included | runs/011 |
| routing, DRC, LVS | clean | 0 router violations; DRC clean on 56 of 280 windows (no rule beyond the stock blocks'); no short, no open | runs/011 |
| antennas | clean | the kit states no antenna rules | runs/011 |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass | runs/011 |
| kit update on the frozen database | at most 5% of instances changed by the ECO | measured before the ECO: setup +14.2 ps at SS with the scaled rules, a repair touching about 0.6% | runs/010 |

The four bench figures come from `signoff run signoff/clos_sch.toml --only lock,design,bench`.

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
database, the GDS and the whole sign-off run.

Open: the kit-update ECO on the signed database, its own sign-off configuration, the hand-off views from it and the
release. The cost of the update was measured on run 009's database (runs/010). Three mutants still survive the bench
(runs/bench_mutants.rst). Hold margins are thin: +0.19 ps on the reset pin in shift mode at FF and +1.7 ps on the
closest functional path, both passing. The routed repair can still meet a pin without access points in the router
(DRT-1231); it then routes again in a new session, which on run 009's database cost a second round of 34 minutes.

Flat timing across levels does not apply: the block is one flat level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/sram/` holds the SRAM's behavioural model |
| tb/ | the top-level testbench |
| model/ | the cycle-level reference model, the vector generator and the pointer study |
| tests/cases/ | vectors generated by the model, and bad inputs that show our own checks failing |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, fill and hand-off view scripts (OpenROAD and Yosys Tcl) |
| scripts/ | our own checks (kit-update cells, scan flush, four-state reset check, floorplan check), the kit-update derivation and the unit picture |
| signoff/ | the sign-off configuration and the open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants`, synthesis, the kit-update cell report, the
four-state reset check, the flow through placement, `signoff run --early` on the placed database and
the floorplan check. `make place` builds the placed database alone, `make synth` the netlist, `make gds`
the routed database and its GDS, `make views` the hand-off views, and `make signoff` all of them, our own checks and
the whole sign-off run. `make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv.

After detailed route, `make repair` repairs slew, setup and hold on the extracted parasitics and routes only the nets
that the repair changed (runs/010). `make kit-update` derives the kit update (banned cells, and RC estimates and
extraction rules with 10% more capacitance on M2 to M5) from the installed kit into build/clos_sch/kit_update, and
`make kit-report-final` counts banned cells on the final netlist.

The detailed route and the routed repair run on 12 threads and every other stage on 8 (`THREADS`), and a stage is
rebuilt when the content of its inputs changes. From a clean checkout the back end takes about two hours on 15
cores, and our own checks and the sign-off run about 50 minutes more.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `signoff`, the sign-off command, which
is the only judge of sign-off. `make` writes everything under `build/`.
