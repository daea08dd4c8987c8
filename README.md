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

Main holds release 1.7's RTL. Its dispatchers pair each link with a home port, and the home pairs go ahead of the
round-robin pointers only while no port of the IM is starving. A port that ends a match unmatched while another port
of its IM was served counts towards starvation, so ports that share a link take turns (specification, section
Pointers). The intake takes a waiting arrival ahead of the decrements in phases 14, 15 and 0. The core meets the
die's north and south edges and leaves 0.216 um on the west and east, and the SRAMs have a supply grid of their own.
The limits, the die, the bumps and the pin order are release 1.2's, and the pins keep their edges and spans.

Release 1.7's RTL passes the bench, coverage and mutants. On the reference model ports that share one open LO get
equal shares, cases (a), (f) and (g) of the pointer study wait 5, 5 and 8 cell times, 2 of 300 sparse-link loads
hold a pair 190 cell times or more (3 over 40), and the uniform and rotating loads from empty give 62.45 and 62.85
grants per cell time at least, where the bench's backlog run measures 62.495 and 63.007 on the RTL (runs/031). The
core starts at 47.75%.

All three configurations of release 1.7 were built and run by one `make -j2 -k signoff THREADS=8
SIGNOFF_FLAGS='--record -j 8'` from a clean checkout of commit ca2726d with an empty build folder (runs/031):

- the 900 MHz frozen design (signoff/clos_sch.toml) gives **SIGNOFF PASS** in its recorded run (29 checks);
- the kit-update ECO (signoff/clos_sch_eco.toml) gives **SIGNOFF PASS** in its recorded run (30 checks), with
  18 cells added (0.02%) and no banned cell;
- the 1 GHz grade (signoff/clos_sch_1ghz.toml) gives **SIGNOFF PASS** in its recorded run (30 checks). Its port
  registers stand at most 44.2 ps from the mean clock arrival at SS, against 50 ps.

That make exited 0 after 202 minutes, with nothing listed in signoff/pending.

Our own checks pass on all three: the kit-update cell reports, the four-state reset check, the scan flush on the
placed and final netlists, the floorplan check and the spare distance on the placed and final databases, each with
its failing case, and the pin order. All three release runs (`signoff run signoff/NAME.toml --release`) give
**SIGNOFF PASS** on this build: the frozen design (30 checks) at commit 0ab2a33, which adds the recorded figures, and
the ECO and the grade (31 checks each) at commit 8d71540, which adds the ECO's. The bench's starvation run gained
one vector set after ca2726d, a sparse-link load moved to IM 6 for a mutant that had survived. Lock, design, bench
and mutants pass with it (runs/bench_mutants.rst), and the release runs of the ECO and the grade ran it. The
metal-only ECO test (`make metal-eco-test`) has not run to its end on this build. Its first change (the enable's
reset value) took one spare nor2, rerouted 5 nets with no router violation and passed its sign-off groups (logic,
timing, layout and decks, 22 checks), after two earlier tries were killed by the kernel's out-of-memory killer
beside two release runs. The second change (a spare flop) and the third (spares out of reach) had not finished when
this session ended (runs/031).

At 900 MHz the chip uses the ECO database, and `make views` builds its hand-off views; at 1 GHz it uses the grade's
own database, and `make GRADE=1ghz views` builds them (doc/integration.rst). The first picture shows the routed
product with its supplies hidden.

<img src="runs/units.png" alt="routed cells by unit" width="460">

The second picture colours the routed cells by unit (specification, section Floorplan): the eight SRAMs along the
north edge, the intakes around them, the dispatchers across the middle, the CM stages along the south
edge, the two pass-through columns at the west and east edges and the ring node's fence in the south-east. Each
diamond marks a spare-cell module (specification, section Spare cells).

## 1 GHz speed grade

The 1 GHz grade (`make GRADE=1ghz`, signoff/clos_sch_1ghz.toml) is built on the updated kit from synthesis on, from
the same RTL as the product, in the product's die, macros, pins and pin order, and needs no ECO. Both stages of the core reset
synchronizer take their clock five tree levels above their leaf, so the raw core_rst_n pin takes no hold buffer, and
the grade's routed repair aims 6 ps above zero for hold (runs/021, runs/024).

<img src="runs/layout_1ghz.png" alt="routed 1 GHz grade" width="460"> <img src="runs/units_1ghz.png" alt="routed cells of the 1 GHz grade by unit" width="460">

The figures below come from the grade's recorded sign-off run of runs/031 (SIGNOFF PASS, 30 checks) and, for the
hold cells and the spare distance, from the hold cell report and the spare distance check on the same build.

| target | limit | release 1.7 |
|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS, 5% OCV, 33 ps setup uncertainty, updated kit's extraction | setup WNS +0.0328 ns at SS, +0.222 ns at TT, +0.275 ns at FF; shift +5.00 ns; TNS 0 |
| hold | every corner, 8 ps uncertainty | func and shift +0.0047 ns at FF, +0.0105 ns at TT, +0.0149 ns at SS |
| clock pin slew | 60 ps at TT | 44.3 ps |
| static IR drop | at most 3% per rail, 2.22 mW per SRAM | VDD 2.28%, VSS 2.10% |
| port registers near the mean clock arrival | 50 ps in func, 500 ps in shift | 44.2 ps at SS in func (33.4 ps at TT, 27.3 ps at FF); 175 ps in shift (the synchronizer's first stage) |
| power | (reported) | 85.1 mW at TT on the workload |
| bench at 1.0 ns | 16 cycles, 64 grants, at most 37 edges, at least 62 | 16, 64, 37 (full notice rate), 64.0; uniform 62.495 and rotating 63.007 from empty (bench passed) |
| cells | ceiling 100,000 | 74,883 at synthesis, 91,003 placed, 6,781 of them hold cells, 962 spares |
| spare cells | every register within 25 um of a module | 23.6 um placed and final; 37 modules, 962 cells, 112.2 um2 |
| utilization | (reported) | 55.64% |
| cells banned by the kit update | none | 0 in the synthesized and the final netlist |
| die, macros, pins, pin order | the product's | frozen comparison passed |
| routing, DRC, LVS | clean | 0 router violations; drc, lvs and routing passed |

Of the grade's 6,781 hold cells, 3,471 serve port inputs, 2,324 scan paths from QN to SI and 986 functional paths.
Its worst setup path runs from the rotation of slice 0's dispatcher, g_slice[0].u_disp/rotation[0], to a port field
of its accepted pairs, accept_link_port[12] (+32.8 ps).

The grade's steps, each answering a path class of the product timed at 1.000 ns (runs/015), are in the
specification, section Speed grade at 1 GHz: both stages of the reset synchronizer on an early clock, the notice
entry gates on the register leaves with drivers of their own, the port registers held to 40 ps of the mean arrival
at the tree stage, the SRAM clocks one tree level up, plain-buffer hold repair that keeps a setup margin, stronger
scan flops, the product ECO's reset-pin step, and a 6 ps hold margin in the routed repair. Seven tree trials
(runs/017) chose the first tree steps, and runs/031 records the drivers and the port register step.

## Targets and results of the 900 MHz product

The figures come from the recorded sign-off runs of runs/031: the frozen design (SIGNOFF PASS, 29 checks) and the
ECO (SIGNOFF PASS, 30 checks), the ECO timed with the update's extraction rules (10% more capacitance on M2 to M5).
Stage reports give the figures that sign-off does not.

| target | limit | frozen | ECO |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS +0.0603 ns at SS, +0.213 ns at TT, +0.293 ns at FF; shift +5.02 ns; TNS 0 | +0.0328 ns at SS, +0.210 ns at TT, +0.291 ns at FF; shift +4.99 ns |
| hold | every corner, 8 ps uncertainty | func and shift +0.0020 ns at FF, +0.0050 ns at TT, +0.0116 ns at SS | func and shift +0.0021 ns at FF, +0.0061 ns at TT, +0.0104 ns at SS |
| match interval, grants, latency, backlog | 16, 64, at most 37, at least 62 | 16, 64, 37 (full notice rate), 64.0; uniform 62.495 and rotating 63.007 from empty | the same RTL |
| cells | ceiling 100,000 | 74,883 at synthesis, 87,760 placed (962 spares, 2,950 hold cells) | 18 added |
| spare cells | every register within 25 um of a module | 37 modules, 962 cells, 112.2 um2; 23.5 um placed and final | 23.5 um |
| cells banned by the kit update | 0 after the ECO | 0 | 0 |
| cells changed by the ECO | at most 5% | | 0.02%: 18 added, none resized, moved or removed; 34 nets rerouted |
| starting utilization | 47% | 47.75% (before spares); 55.12% final | 55.13% |
| outline | 3:2, die at most 25,700 um2 | die 196.02 x 130.68 um, core 195.59 x 130.68 um | unchanged |
| static IR drop | at most 3% per rail | VDD 2.04%, VSS 1.90% | VDD 2.04%, VSS 1.90% |
| power | (reported) | 75.6 mW at TT on the workload | 75.9 mW |
| port registers near the mean clock arrival | 55.6 ps in func, 500 ps in shift | 43.4 ps at SS in func; 64.2 ps in shift | 44.0 ps at SS in func; 65.3 ps in shift |
| clock pin slew | 60 ps at TT | 32.8 ps | 35.3 ps |
| slew and capacitance | Liberty and SDC limits | no pin over; worst slew 0.284 ns at SS | no pin over; worst slew 0.288 ns at SS |
| routing, DRC, LVS | clean | 0 router violations; drc, lvs and routing passed | the same |
| function on the final netlist | bench, equiv, rtl, gatesim | all pass | all pass |

The worst setup path at SS of the frozen design runs from the core reset synchronizer's second stage to the enable
of a clock gate in slice 5's dispatcher, g_slice[5].u_disp/u_om_gate (+60.3 ps). After the ECO the worst runs from the same stage to the register bus gate's enable in the ring
node, u_ring/u_core.u_bus_gate (+32.8 ps). The ECO stage times the frozen database with the update's RC at the same
+32.8 ps before it changes anything, so the update's capacitance costs that path about 27 ps. Paths through an SRAM rest
on its typical-only timing model, so their SS and FF figures are estimates. The first row's VSS rail, on the die's
south edge, reaches the straps through 9 of the 37 via stacks that the finish stage copies from the next rail (10 in
the grade); the others stand beside south pins' routes (runs/031).

## Planned size

The block is planned at about 68,000 cells under a ceiling of 100,000. The first plan of 50,000 proved 36% low: the
first synthesis counted 67,961 cells at CLASSES = 2 and more at three or four classes, mostly in the dispatchers and
in the inverters behind the QN-only flops. We neither pad nor cut, so the 68,080 cells of the frozen RTL are now the
plan (specification, section Planned size). Port buffers, the clock trees and repair bring the routed design to
80,270 cells. Release 1.3's RTL changes added 791 cells at synthesis (68,871), and release 1.4's home pairs add
about 800 to each dispatcher (75,644 at synthesis). Release 1.5 has 75,208 at synthesis, and its routed product has
88,560 cells with the spares and the hold cells. Release 1.6 has 76,386 standard cells at synthesis (the kit
report's count), and its routed product 88,978 (runs/030). Release 1.7 has 74,883 at synthesis, and its routed
product 87,760 (runs/031).

## Status

The RTL is frozen at commit 78178fd (specification, section RTL freeze). A later change to rtl/ gives its reason, a
report, a review finding or a failing test, in its commit message. Release 1.3 changed the intake's event selection
(57d6c35) and the ring side's enable writes (ca615ae), release 1.4 the dispatcher's pointers (1b53cb3, 0e0a6e8), and
release 1.5 the intake's event selection and the pointer update (3e68cfb), release 1.6 the pointer update
(89749c4, 51da817, 7074b84 and c258cf9), and release 1.7 the starvation guard and the home pairs (f986556).

Closed: the specification and its review table, the reference model and its pointer study, the full-size RTL, the
self-checking testbench (twelve runs, coverage 100% of lines and 98.9% of branches, 93% of all and 95% of control
mutants caught on release 1.7's RTL, runs/bench_mutants.rst), synthesis, scan insertion with 16 chains and its flush simulation, the four-state
reset check, the floorplan, pins, power grid, placement, the clock trees, routing, the repair stage on the routed
database, the GDS, the kit update and its ECO with its own sign-off configuration, the hand-off views and the
published pin order (doc/pin_order.rst), release 1.0, the 1 GHz grade, release 1.1, whose three configurations
were signed off at commit 59d2da7, release 1.2, whose three configurations were signed off from the build of
commit 21e28e7 (recorded runs at 21e28e7, release runs at aa28459, runs/024), and release 1.3, whose three
configurations were signed off from the build of commit 1a99ba5 with the route fix stage of 1542021 (recorded runs
at 1542021, release runs at 0d14e3b, runs/025). Release 1.4's three configurations give SIGNOFF PASS from the build
of commit 32bca96 (recorded runs at 32bca96, release runs at 1442157, runs/026), with two of our own checks missed
and listed. Release 1.5's three configurations give SIGNOFF PASS in their recorded runs from the build of commit
3e68cfb (recorded runs at 6b6f483, release runs at 66f19fa and 08af464, metal-only ECO test at 68a1eb0, runs/027),
with the starting utilization missed and listed. Release 1.6's product and ECO give SIGNOFF PASS in their recorded
runs from one `make signoff` of commit 28e482f, and its grade misses the port registers' arrival bound (runs/030).
Release 1.7's three configurations give SIGNOFF PASS in their recorded runs from one `make signoff` of a clean
checkout of ca2726d, the release runs and the metal-only ECO test as given at the top (runs/031).

The 1 GHz grade: its configuration, constraints and flow, the budget of the product by path class at 1 GHz
(runs/015), the IR analysis at 1 GHz (runs/016), the tree trials (runs/017), its first build and sign-off run
(runs/019), a test of the kit-update ECO stage on a database with 645 planted banned cells (runs/018), the reset
synchronizer's first stage on an early
clock for the core_rst_n pin (runs/020), and the routed hold margin (runs/021). Every grade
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

Release 1.3 (runs/025): occupancy reads that take only a free RMW cycle or the count of an event of their word, with
a 32-cycle bound and the error flag carried on the register bus; enable reads that see a written word only once the
core has taken it; the kit update's averaged signal and clock wire capacitance scaled, with a failing case; a route
fix stage after the routed repair (flow/clos_sch/route_fix.tcl); the bench's full-load occupancy reads in every IM
and its enable write swept by a core reset; coverage in make ci.

Release 1.4 (runs/026): the dispatcher's home pairs, with the reference model, the pointer study (cases (f) and (g),
sparse open links, contended groups) and the design review rows D1 to D8 and E1 to E5 of its two reviews; the bench's
latency run with eight-port groups after traffic and its starvation run with five ports on one link, each seen to
fail on the fault it covers; the outline kept at 468 rows for both grades, and the floorplan check printing a miss
listed in signoff/pending without failing on it.

Release 1.5 (runs/027): arrivals ahead of the decrements in phases 14, 15 and 0, every first-iteration accept moving
the pointers and STARVE_LIMIT at 2, with the reference model, the pointer study (the rules of releases 1.4 and 1.3
beside the ones in use, and the throughput from empty with random port phases) and the design review rows B5 to
B7; the bench's latency run with every port of one IM at the full notice rate in each arrival phase, and its
backlog run with the uniform and rotating loads from empty, each check seen to fail on release 1.4; up to three spare
buffers in series ahead of a new scan input in the metal-only ECO stage, which its register change needed.

Release 1.6 (runs/029): the pointer rule of the specification's Pointers section, screened on the reference model
before the RTL, with the pointer study's loads holding their closed LOs from the first match and release 1.5's rules
beside the ones in use, and the design review row B8; the starvation run's cases (a), (f) and (g) and four
sparse-link loads, each played after a core reset and seen to fail on release 1.5; the core out to the die's north
and south edges and 0.216 um from the west and east, and the SRAMs' own supply grid; the hold fix stage on the
extracted routed database, the finish stage's vias on the first row's VSS rail, and the grade's pass-through columns
at 33% fill. In runs/030 the routed repair reads the constraints after the extracted SPEF, the spare search gets past
ties between two registers, and the spare cells are FIRM from the end of placement.

Release 1.7 (runs/031): the starvation guard counts a port that other ports of its IM leave out, STARVE_LIMIT is 3,
and the home pairs count only while no port of the IM is starving, screened on the reference model with the pointer
study's loads of ports that share one open LO, and the design review rows B9 and B10; the starvation run's three
share loads, each seen to fail on release 1.6, and a sparse-link load moved to IM 6 for a mutant that survived the
first run; in the grade's tree stage, drivers of their own for the notice entry gates and the port registers held to
40 ps of the mean arrival at SS, with the stage report counting port registers as sign-off does.

Open:
- The metal-only ECO test has not run to its end on release 1.7's ECO database: its first change passes, and the
  second and third were not finished (runs/031). The whole test passed on release 1.5's (runs/027).
- The first row's VSS rail on the die's south edge reaches the straps through via stacks that the finish stage
  adds after routing, 9 of 37 in the product and 10 in the grade; the other straps get none, since south pins'
  routes pass beside them. pdngen itself places none there, so the floorplan's grid is incomplete until the finish
  stage.
- On sparse open links no rule set serves every (port, OM) pair. In the pointer study's 300 such loads a pair waits
  190 cell times or more in 2 with this release's rules (6 with release 1.6's). In loads 39, 107 and 172 a pair
  waits 183 to 200 cell times, those of loads 39 and 107 never served, because its port is matched for another OM
  almost every cell time and the per-port starvation guard never counts (row E4).
- Case (a) meets its limit of 5 cell times with no margin.
- The 37-edge latency holds for an uncontended IM, and at the full notice rate of one IM with no margin (37 edges
  for a notice sampled in phase 9). A held-off LO delays a group to 41 edges, as under the earlier rules (rows E1 and
  E2), and the claims of starving ports to 36 edges.
- The random permutations give 54.2 to 54.4 grants per cell time on the model, against 55.4 to 56.0 with release
  1.6's rules, the level of releases 1.3 and 1.4.
- The spare search works on the legal register places, not on the module cells' legal places. Legalization at
  placement moves a module's cells a few tenths of a um from its point, so a later netlist can still miss the 25 um
  bound by that much (23.5 um in the product and 23.6 um in the grade in runs/031).
- Three mutants of the release 1.7 draw survive the bench, the refresh start, the dispatcher's part-select and the
  ring reset copy (runs/bench_mutants.rst). Hold margins stay thin at FF (+2.0 ps in the product).
- The routed repair and the ECO can still meet a pin without access points in the router (DRT-1231). The route fix
  stage covers end-of-line markers at a macro's pin edge, the only kind seen so far.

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
that the repair changed (runs/010). `make route-fix` then routes again the nets of any router violation that the repair's reroute
left, with their neighbours at a macro's pins and with a guide over the macro's pin edge moved one gcell out, and
stops if a violation remains (runs/025). `make hold-fix` then extracts the routed database in a session of its own
and puts one hold cell in front of each endpoint that the extraction puts under 1 ps of hold at any corner, since the
routed repair times the nets that it touches on estimates (runs/029). The finish stage copies the vias of the second
VSS rail onto the rail on the die's south edge, where pdngen places none (runs/029). `make kit-update` derives the kit update (banned cells, and RC estimates and
extraction rules with 10% more capacitance on M2 to M5) from the installed kit into build/clos_sch/kit_update, and
`make kit-report-final` counts banned cells on the final netlist. `make eco-timing` times the frozen database with
the kit's and the scaled rules and the ECO database with the scaled rules, at every corner in both modes.

The detailed route, the routed repair and the ECO run their router on 12 threads and every other stage on 8
(`THREADS`), and a stage is rebuilt when the content of its inputs changes. From a clean checkout the back end took
1 h 22 min on 15 cores in run 014 (2 h 9 min on the slower machine of run 013), the ECO and the views about 50
minutes beside the frozen design's sign-off, and each sign-off run 40 to 60 minutes. In run 030 `make -j2 -k signoff`
took 3 h 22 min for all three configurations from placement on, synthesis and the floorplan being reused by their
stamps. With the grade built beside the
product, all three configurations took 2 h 55 min from a clean checkout to the last recorded sign-off run (runs/021),
and about 3 h 35 min from the floorplan on in run 024, where synthesis was reused by its stamp. In run 025 the three
back ends ran side by side (`make -j2 -k gds eco grade-build`) and took 1 h 5 min from an empty build folder to the
ECO's database, synthesis included, and each sign-off run 26 to 30 minutes, two at a time. In run 026, with a CI dry
run sharing the machine at first, the back ends took about 1 h 55 min and the recorded sign-off runs 25 to 40 minutes. A sign-off run takes up to
about 18 GB and a metal-only route about 13 GB, so no more than two of them should run at once on 47 GB
(runs/024).

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `signoff`, the sign-off command, which
is the only judge of sign-off. `make` writes everything under `build/`.
