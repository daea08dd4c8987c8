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

This is release 1.2 of the block. It adds 37 spare-cell modules of 26 cells to every configuration, so that a
functional fix after tape-out costs only metal masks, and a metal-only ECO stage that maps a changed RTL onto them
(`make metal-eco`). The RTL, the testbench, the limits, the die, the macros, the pins and the pin order are release
1.1's. From one checkout of commit 21e28e7, built in a clean build folder (runs/024):

- the 900 MHz frozen design (signoff/clos_sch.toml) gives **SIGNOFF PASS** in its recorded run and in its release run;
- the kit-update ECO (signoff/clos_sch_eco.toml) gives **SIGNOFF PASS** in its release run;
- the 1 GHz grade (signoff/clos_sch_1ghz.toml) gives **SIGNOFF PASS** in its release run.

The recorded runs of the ECO and the grade gave SIGNOFF FAIL, each only on its own pending rows from run 022, which
no longer failed ("nothing fails under the pending row: remove the row"); every other item passed. The rows were
removed (commit aa28459) before the release runs. The release runs were made on the same build at that commit, each passing its check against the
recorded figures.

The reset synchronizer's first stage now takes the clock two tree levels above its leaf in the product, so the
core_rst_n pin needs no delay buffer and keeps 29.4 ps of its bound in the ECO (run 022: -0.2 ps), and both of the
grade's synchronizer stages take it five levels up, nearer their driver, so their clock pins have 41.4 ps of slew at
TT (run 022: 60.5 ps, over the 60 ps limit). Every register lies within 25 um of a spare module in every
configuration (24.7 um at most). On this release's ECO database the metal-only stage mapped
its first planted change onto one NAND2 and one inverter (7 nets rerouted) and its second onto a spare flop, eight
spare gates and 24 rerouted nets, whose chain flushed; both sign-off runs with base layers frozen passed every check
they ran (22), and the third change stopped as designed for want of XNOR2 spares (runs/024).
At 900 MHz the chip uses the ECO database, and `make views` builds its hand-off views; at 1 GHz it uses the grade's
own database, and `make GRADE=1ghz views` builds them (doc/integration.rst). The first picture shows the routed
product with its supplies hidden.

<img src="runs/units.png" alt="routed cells by unit" width="460">

The second picture colours the routed cells by unit (specification, section Floorplan): the eight SRAMs along the
north edge, the intakes around them, the dispatchers in two rows across the middle, the CM stages along the south
edge, the two pass-through columns at the west and east edges and the ring node's fence in the south-east. Each
diamond marks a spare-cell module (specification, section Spare cells).

## 1 GHz speed grade

The 1 GHz grade (`make GRADE=1ghz`, signoff/clos_sch_1ghz.toml) is built on the updated kit from synthesis on, from
the release 1.0 RTL, in the product's die, macros, pins and pin order, and needs no ECO. Both stages of the core reset
synchronizer take their clock five tree levels above their leaf (four in releases 1.0 and 1.1), so the raw core_rst_n
pin takes no hold buffer, and the grade's routed repair aims 6 ps above zero for hold (runs/021, runs/024).

<img src="runs/layout_1ghz.png" alt="routed 1 GHz grade" width="460"> <img src="runs/units_1ghz.png" alt="routed cells of the 1 GHz grade by unit" width="460">

Release 1.2's figures come from the grade's recorded sign-off run of runs/024 (`signoff run
signoff/clos_sch_1ghz.toml --record -j 8`) and, for the hold cells, from `make GRADE=1ghz hold-cells` on the same
build. Release 1.1's figures are runs/021's.

| target | limit | release 1.2 (with spares) | release 1.1 |
|---|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS, 5% OCV, 33 ps setup uncertainty, updated kit's extraction | setup WNS +0.0562 ns at SS, +0.210 ns at TT, +0.266 ns at FF; shift +5.12 ns; TNS 0 | +0.0362 ns at SS, +0.213 ns at TT, +0.274 ns at FF; shift +5.10 ns; TNS 0 |
| hold | every corner, 8 ps uncertainty | func and shift +0.0039 ns at FF, +0.0107 ns at TT, +0.0187 ns at SS | func and shift +0.0043 ns at FF, +0.0102 ns at TT, +0.0138 ns at SS |
| clock pin slew | 60 ps at TT | 41.4 ps (the reset synchronizer's first stage) | 49.2 ps |
| static IR drop | at most 3% per rail, 2.22 mW per SRAM | VDD 2.87%, VSS 2.63% | VDD 2.87%, VSS 2.63% |
| port registers near the mean clock arrival | 50 ps in func, 500 ps in shift | 45.8 ps at SS in func; 166 ps in shift (the synchronizer's first stage) | 48.6 ps at SS in func |
| power | (reported) | 84.9 mW at TT on the workload | 84.8 mW |
| bench at 1.0 ns | 16 cycles, 64 grants, at most 37 edges, at least 62 | 16, 64, 32, 64.0 (bench passed) | 16, 64, 32, 64.0 |
| cells | ceiling 100,000 | 68,080 at synthesis, 85,361 placed, 7,713 of them hold buffers, 962 spares | 84,244 placed, 7,563 hold buffers |
| spare cells | every register within 25 um of a module | 37 modules, 962 cells, 112.2 um2; 23.2 um placed, 24.1 um final | none |
| utilization | (reported) | 55.87% | 55.37% |
| cells banned by the kit update | none | 0 in the synthesized and the final netlist | 0 |
| die, macros, pins, pin order | the product's | frozen comparison passed | the same |
| routing, DRC, LVS | clean | 0 router violations; drc, lvs and routing passed | clean |

The hold-cell counts include the cells inside units: of the grade's 7,713, 4,020 serve port inputs (2,236 on pt_in),
2,474 scan paths from QN to SI and 1,219 functional paths; release 1.1's README gave 6,581, which counted only those
at the top level (runs/022, runs/024). The grade's setup at SS rose from +36.2 to +56.2 ps with no change of its
steps but the synchronizer's clock, because the spares moved the placement and the global-route repair left more
margin (runs/024).

The grade's steps, each answering a path class of the product timed at 1.000 ns (runs/015), are in the
specification, section Speed grade at 1 GHz: both stages of the reset synchronizer on an early clock, the notice
entry gates on the register leaves, the SRAM clocks one tree level up, plain-buffer hold repair that keeps a setup
margin, stronger scan flops, the product ECO's reset-pin step, and a 6 ps hold margin in the routed repair. Seven
tree trials (runs/017) chose the tree steps.

## Targets and results of the 900 MHz product

Release 1.2's figures come from the recorded sign-off runs of runs/024: the frozen design (SIGNOFF PASS, 29 checks)
and the ECO (29 checks passed; slack failed only on its stale pending row), timed with the update's extraction rules
(10% more capacitance on M2 to M5). Release 1.1's figures, in brackets, are runs/021's. Stage reports give the
figures that sign-off does not.

| target | limit | frozen | ECO |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS +0.0365 ns at SS (core_rst_n bound), +0.190 ns at TT, +0.269 ns at FF; shift +4.99 ns; TNS 0 [+0.030, +0.183, +0.267; shift +4.93] | +0.0294 ns at SS (core_rst_n bound), +0.184 ns at TT, +0.266 ns at FF; shift +4.97 ns [+0.011 at SS, +0.171 at TT, +0.258 at FF] |
| hold | every corner, 8 ps uncertainty | func and shift +0.0021 ns at FF, +0.0066 ns at TT, +0.0111 ns at SS [func +0.0017 at FF; shift +0.0002 at FF on core_rst_n] | func and shift +0.0023 ns at FF, +0.0049 ns at TT, +0.0076 ns at SS [+0.0022 at FF] |
| match interval, grants, latency, backlog | 16, 64, at most 37, at least 62 | 16, 64, 32, 64.0 | bench passed |
| cells | ceiling 100,000 | 68,080 at synthesis, 81,320 placed (962 spares, 3,051 hold cells) [80,270] | 81,327 (7 added) [80,278] |
| spare cells | every register within 25 um of a module | 37 modules, 962 cells, 112.2 um2; 23.9 um placed, 24.7 um final | 24.7 um |
| cells banned by the kit update | 0 after the ECO | 0 | 0 |
| cells changed by the ECO | at most 5% | | 0.01%: 7 added, none resized or removed; 16 nets rerouted [8 added, 1 resized, 1 moved; 18 nets] |
| starting utilization | 47% | 47.12% (before spares); 55.06% final [54.57%] | 55.07% [54.57%] |
| outline | 3:2, die at most 25,700 um2 | die 196.02 x 130.68 um, core 191.70 x 126.36 um | unchanged (frozen check passed) |
| static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.37% [2.59%, 2.37%] | VDD 2.59%, VSS 2.37% [2.59%, 2.37%] |
| power | (reported) | 75.4 mW at TT on the workload, 55.8 mW in the SRAMs, 7.7 mW in the clock network [75.4, 55.8, 7.7] | 75.7 mW, 55.8 mW in the SRAMs, 7.8 mW in the clock network [75.7] |
| port registers near the mean clock arrival | 55.6 ps in func, 500 ps in shift | 42.2 ps at SS in func; 47.5 ps in shift (the synchronizer's first stage) [45.2 func, 49.2 shift] | 42.5 ps at SS in func; 47.7 ps in shift [45.6 func] |
| clock pin slew | 60 ps at TT | 37.2 ps [38.1] | 39.6 ps [40.6] |
| slew and capacitance | Liberty and SDC limits | no pin over; worst slew 0.285 ns at SS | no pin over; worst slew 0.293 ns at SS |
| routing, DRC, LVS | clean | 0 router violations; drc and lvs passed | drc and lvs passed |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass | all pass |

The frozen design's worst setup path at SS is still core_rst_n's 555 ps bound, now at +36.5 ps (run 022: +9.2 ps
with a delay buffer on the pin; release 1.1: +30.0 ps), since the first synchronizer stage's earlier clock gives the
pin its shift-mode hold. The ECO's kit update takes 7 ps of it. The port-register distance of run 020 (49.2 / 49.7 ps)
was the shift-mode figure read against the functional one, not a change of the design (runs/022). Paths through an
SRAM rest on its typical-only timing model, so their SS and FF figures are estimates.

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
published pin order (doc/pin_order.rst), release 1.0, the 1 GHz grade, release 1.1, whose three configurations
were signed off at commit 59d2da7, and release 1.2, whose three configurations were signed off from the build of
commit 21e28e7 (recorded runs at 21e28e7, release runs at aa28459, runs/024).

The 1 GHz grade: its configuration, constraints and flow, the budget of the product by path class at 1 GHz
(runs/015), the IR analysis at 1 GHz (runs/016), the tree trials (runs/017), its first build and sign-off run
(runs/019), a test of the kit-update ECO stage on a database with 645 planted banned cells (runs/018), which found
that the stage's swap stopped its repair (EST-0104) and now passes, the reset synchronizer's first stage on an early
clock, which closed run 019's core_rst_n miss (runs/020), and the routed hold margin that closed run 020's last hold
path, with the recorded and release runs of all three configurations from a clean checkout (runs/021). Every grade
setting lives in one file that each stage's stamp reads, so any change to it, even one for the routed repair alone,
builds the grade again from the floorplan (about two hours).

Release 1.2 (runs/022 to runs/024): spare-cell modules in every configuration (flow/clos_sch/spares.tcl), placed
at the registers after global placement, the stitch and the repairs, and checked against the 25 um bound on every
placed and final database (`make spare-distance`, `make spare-distance-final`, with a failing case in CI); unused
spare flops left out of the stitch, the floorplan check and the scan flush, and the floorplan check now following
every chain in the database (with a failing case); the reset synchronizer's first stage on an early clock in the
product and both stages one level higher in the grade (runs/024); the reset-pin step in the routed repair, which
finds nothing to do on this release's databases; the hold-cell report by path group (`make hold-cells`); the
metal-only ECO stage and its sign-off configuration (signoff/clos_sch_metal.toml, `make metal-eco`,
`make metal-eco-test`).

Open:
- `make metal-eco-test` ran as its three targets side by side, not as the one target (runs/024).
- The recorded runs of the ECO and the grade failed on their stale pending rows and were not made again after
  the rows were removed; their figures stand in runs/signoff.csv and passed the release runs' record check.
- The modules are not locked after placement; the pass-through modules moved by a few um later in the flow.
- The grade's tree-stage hold repair put seven BUFx2 on the second synchronizer stage's output, ahead of the branch to
  its scan path, which cost the reset tree about 200 ps at SS; it still has +39.7 ps at the tree and is not the
  grade's worst path at sign-off (runs/024).
- Three mutants still survive the bench (runs/bench_mutants.rst). Hold margins stay thin at FF (+2.1 ps in the
  product).
- The routed repair and the ECO can still meet a pin without access points in the router (DRT-1231).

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

It runs `signoff run --only lock,design,bench,coverage,mutants` (the RTL is frozen, so coverage is judged on every
landing), the 1 GHz grade's lock and its bench at 1.0 ns, synthesis,
the kit-update cell report, the
four-state reset check, the flow through placement, `signoff run --early` on the placed database, the
floorplan check, the spare-distance check with its failing case and the check of the pin order table script. `make place` builds the placed database alone,
`make synth` the netlist, `make gds` the routed database and its GDS, `make eco` the kit-update ECO on that
database, `make views` the hand-off views from the ECO, and `make signoff` all of them, our own checks and the
sign-off command on both configurations. `make -j2 -k signoff` runs the frozen design's sign-off while the ECO is
built. `make signoff SIGNOFF_FLAGS='--record -j 8'` also renews runs/signoff.csv (without -j the command takes every
core). On this machine (47 GB) three sign-off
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
product, all three configurations took 2 h 55 min from a clean checkout to the last recorded sign-off run (runs/021),
and about 3 h 35 min from the floorplan on in run 024, where synthesis was reused by its stamp. A sign-off run takes up to
about 18 GB and a metal-only route about 13 GB, so no more than two of them should run at once on 47 GB
(runs/024).

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `signoff`, the sign-off command, which
is the only judge of sign-off. `make` writes everything under `build/`.
