==============================================================
Run 030: release 1.6 through make signoff from one checkout
==============================================================

``make signoff`` on a clean checkout of 2125ca8 stopped in the 1 GHz grade's hold fix stage, with 88 endpoints
under its 1 ps margin (worst -6.3 ps), as in run 029's last grade build. We found two faults on the way to a full
run: the routed repair timed the port budgets from the wrong clock arrivals, and the spare modules missed their
25 um reach in the grade. Both are mended (721e544, 28e482f). One ``make -j2 -k signoff`` from a checkout of 28e482f
then built all three configurations: the product and its ECO give SIGNOFF PASS, and the grade fails one item, the
arrival of 52 port registers at SS, which is listed as a miss.

Routed repair and the port budgets
==================================

The port budgets of the constraints (``at_mean_arrival``) take their reference pin from the registers' clock
arrivals at the moment the file is read. The routed repair read the constraints before the extracted SPEF, so it
timed every port path from arrivals on placement estimates, while the hold fix, the finish stage and the sign-off
read them after the SPEF. On run 029's grade database the repair saw -2.0 ps of hold before its work and +6.0 ps
after it, and the extraction after its reroute gave 88 endpoints under 1 ps, 87 of them D pins of notice inputs into
the intakes of slices 4 to 7. The repair now reads the constraints again after the SPEF (721e544).

A build of f09147f (the fix, with comments only changed after it) gave:

========================  =================================  =================================
                          product                            grade
========================  =================================  =================================
routed, as repaired       +49.5 ps setup, -1.1 ps hold       +29.5 ps setup, -13.5 ps hold
                          (TNS -1.9 ps)                      (TNS -264.6 ps)
routed repair             30 cells, 57 nets rerouted         464 cells, 928 nets rerouted
hold fix stage            1 cell (one endpoint at -0.6 ps)   none (extracted +5.6 ps)
final                     +49.5 / +2.3 ps                    +29.0 / +5.6 ps
========================  =================================  =================================

The grade's repair now sees the -13.5 ps that a separate timing session had found on run 029's database
(-13.6 ps there), and the hold fix stage
finds nothing left.

Spare modules
=============

The same build failed the grade's spare distance check::

    registers: 10971, largest distance to a module 25.4 um, g_slice\[0\].u_cm/central_grant\[5\]$_SDFF_PN0_ at (71.6, 34.7) to module s3r1
    FAIL 2 registers lie more than 25.0 um from every spare module

and on its final database 20 registers, the worst a pass-through register at 28.7 um from module peh. There were
two causes.

- The local search stopped at its first step, at 24.92 um. Module s2r0 stood midway between two registers 50 um
  apart, at (71.6, 34.7) and (56.0, 0.4) um, so no 0.5 um move of the three modules nearest the farthest register
  lowered the largest distance. Legalization then moved the modules' cells by a few tenths of a um.
- The later stages moved the modules. Their legalization makes room for new buffers, and in the pass-through
  columns the hold buffers pushed the cells of modules pel and peh 5 and 6 um along the fence. In the product this
  took the largest distance from 23.5 um placed to 24.6 um final, and in the grade to 28.7 um.

The search now tries the five farthest registers and four modules for each, with moves of 0.5 and 1 um, and keeps a
move that holds the largest distance if it lowers the sum of squares of the distances beyond 20 um. The spare cells
are FIRM from the end of placement (28e482f).

=====================================  ==========  ==========  ==========  ==========
largest register distance (um)         product     product     grade       grade
                                       before      after       before      after
=====================================  ==========  ==========  ==========  ==========
search, on the legal register places   23.52       23.49       24.92       23.59
placed database (check)                23.5        23.3        25.4        24.0
final database (check)                 24.6        23.3        28.7        24.0      
=====================================  ==========  ==========  ==========  ==========

The "before" columns are the build of f09147f, the "after" columns this run's. The search takes about 15 s in
place of 5 s.

The build of 28e482f
====================

The checkout's build folder started with the synthesis, kit update and floorplan of the build of f09147f, whose
inputs are the same content (the stamps match). Every stage from placement on ran here, with 8 threads and 12 for
the router, both configurations side by side.

=====================  ============================  ============================
stage                  product                       grade
=====================  ============================  ============================
placement              +147.4 ps, 640 s              +79.2 ps, 950 s
clock tree (repaired)  +36.7 / +4.8 ps, 240 s        +35.0 / +1.3 ps, 287 s
global route           +30.0 / +4.8 ps, overflow 0   +20.7 / -8.9 ps, overflow 0
detailed route         0 violations, 1,808 s         0 violations, 1,888 s
routed, before repair  +54.2 / -3.4 ps               +33.2 / -6.9 ps (TNS -54.6)
routed repair          34 cells, 64 nets, 810 s      329 cells, 656 nets, 876 s
hold fix               0 endpoints under 1 ps        0 endpoints under 1 ps
final                  +54.4 / +2.6 ps               +33.0 / +5.2 ps
south rail stacks      12 of 37                      19 of 37
=====================  ============================  ============================

Figures are setup WNS at SS and hold WNS at FF from the stage reports.

Sign-off
========

The make's recorded runs (``signoff run signoff/NAME.toml --record -j 8``) gave:

==========================  ========================  ========================  ==========================
figure                      frozen design             ECO                       1 GHz grade
==========================  ========================  ========================  ==========================
verdict                     SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks   29 passed, clocks failed
setup WNS at SS, TT, FF     +52.6, +205.4, +289.6 ps  +47.0, +202.7, +286.4 ps  +33.0, +212.1, +280.9 ps
hold WNS at FF, TT, SS      +2.6, +8.0, +13.9 ps      +2.2, +8.1, +13.6 ps      +5.2, +11.0, +17.9 ps
port registers, func at SS  40.9 ps (limit 55.6)      41.9 ps (limit 55.6)      52.6 ps (limit 50), missed
clock pin slew at TT        35.6 ps                   37.4 ps                   30.1 ps
IR drop VDD, VSS            2.04%, 1.89%              2.04%, 1.89%              2.28%, 2.10%
power at TT                 76.1 mW                   76.4 mW                   85.7 mW
placed cells                88,978                    88,983 (5 added)          92,985
==========================  ========================  ========================  ==========================

The grade's one miss is ``clocks`` item ``port_skew/func/SS/core_clk``::

    fail port_skew/func/SS/core_clk: 0.052583 ns (at most 0.05), g_slice[5].u_intake/g_buffer[6].count[0]$_SDFF_PP0_/CLK at 0.404, mean 0.3515; 52 of 2755 port registers over

The same registers are the latest ones on the build of f09147f, before the spare change, where ``signoff run
signoff/clos_sch_1ghz.toml --only clocks`` gave 86.2 ps at SS, 74.6 ps at TT and 69.3 ps at FF (206, 128 and 124
port registers over). So the spare change did not cause the miss. The grade's tree steps (specification, section
Speed grade at 1 GHz) were chosen on release 1.5's core, and on release 1.6's core, which fills the die to its north
and south edges, the tree reaches part of the intakes of slices 5 and 6 and the configuration builder's
grant_valid[47] to grant_valid[55] late. Mending it means building the grade's tree again, about two hours of layout
and a sign-off run, which did not fit in this run. The miss stands in signoff/pending, and the grade's run repeated
with that row (``make GRADE=1ghz signoff-grade SIGNOFF_FLAGS='--record -j 8'``) gave SIGNOFF OPEN (29 passed, clocks open) and exit 0.

Our own checks in the same make all passed: the kit-update cell reports on the synthesized and final netlists (0
banned cells in the grade and after the ECO), the four-state reset check, the scan flush on the placed and final
netlists (16 chains, 791 shifts), the floorplan check, the spare distance on the placed and final databases, and the
pin order, each beside its failing case where it has one.

What was not run
================

- The release runs (``--release``) of all three configurations, and the metal-only ECO test, for want of time.
- The grade's tree, to mend its port-register skew.
- In that make the grade's hold fix stage ran twice, because the stage's copied database kept its source's date;
  f9ebd05 touches it after the stage. The second run gave the same result (0 endpoints under 1 ps).
