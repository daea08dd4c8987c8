=========================================================
Run 018: the ECO stage on a database with planted cells
=========================================================

The kit-update ECO had only ever run on databases without a banned cell, so its swap had never acted, and its one
large trial (477 cells on run 009's database, runs/012) had ended with 198 router violations whose cause was not
found. ``make eco-test`` now runs the stage on a copy of the frozen database of release 1.0 with banned cells planted
by tests/cases/plant_banned.tcl, with 6 threads (ECO_TEST_THREADS):

1. 100 XOR2 and XNOR2 cells (the first by name, x1 and x2 sizes of every Vt) become their banned xp5 size. The xp5
   cells are narrower and have their pins elsewhere, so their nets are routed again in the same way as the ECO does
   it, as in a design that had been routed with them: 271 nets, 0 router violations.
2. Every flop of slice 3's intake, 545 of them, becomes its banned SLVT twin, which has the same outline and pins.
3. The planted database is extracted with the scaled rules, and the ECO stage runs on it as it does on the frozen one.
4. scripts/eco_report.py holds the stage's report to the update's bars: every planted cell swapped, none left, at most
   5% of the cells changed and no router violation. It fails on tests/cases/eco_report_left.rpt, a report with three
   cells left.

First attempt: the swap stops the repair
========================================

From the stage's log::

    frozen, scaled RC: setup WNS 21.3 ps TNS 0.0 ps (SS), hold WNS -3.3 ps TNS -8.8 ps (FF), ...
    banned: 645 instances, 645 swapped
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 133 EST-0104

The stage swaps each banned cell with odb's swapMaster, outside the resizer, after the parasitics of the frozen
database are in place. The estimator's record of the swapped pins is then stale, and repair_design refuses to run.
On the release databases nothing was swapped, so the fault never showed. A session that estimated and read the SPEF
again after the swap repaired without the error, and the stage now does that whenever it swapped a cell
(flow/clos_sch/eco.tcl). The product's ECO swaps nothing, so its result does not change.

Second attempt
==============

From the stage's log and report (build/clos_sch/eco_test/7_eco.rpt)::

    banned:   645 instances, 645 swapped, 0 left
    repaired: setup WNS 11.3 ps TNS 0.0 ps (SS), hold WNS 2.2 ps TNS 0.0 ps (FF) (changed nets estimated)
    changed:  8 added, 0 removed, 646 resized, 0 moved, 654 of 80270 frozen logic cells (0.81%)
    [INFO DRT-0199]   Number of violations = 1628.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 0.
    reroute:  1483 nets in 1 rounds, router violations 0
    kept:     macros moved 0, pins moved 0

and from scripts/eco_report.py::

    banned instances 645, swapped 645, left 0
    changed 654 of 80270 logic cells (0.81%): 8 added, 0 removed, 646 resized, 0 moved
    rerouted 1483 nets in 1 rounds, 0 router violations
    PASS

The planted SLVT flops had taken 4.6 ps of hold at FF (-3.3 ps against +1.3 ps on the release database), which the
swap gave back. The repair then added the same six slew buffers and two hold buffers as the release ECO, and the
reset-pin step moved the core_rst_n input buffer to RVT again. The swapped flops keep their places, so nothing moved,
and the router took one round of four passes for the 1,483 nets. The stage took 33 minutes on 6 threads.

==============================  ==============================  ==========================
figure                          release ECO (run 014)           planted database
==============================  ==============================  ==========================
banned instances found / left   0 / 0                           645 / 0
cells changed                   9 (0.01%)                       654 (0.81%)
nets routed again               18                              1,483
router violations               0                               0
==============================  ==============================  ==========================

What this leaves open. The swap of an xp5 XOR2 goes to the smallest allowed size of its family, x2, which is wider
than xp5, and the legalizer placed all 100 without moving a neighbour. The 198 violations of run 012's trial are not
explained by this run: it legalized without the one-site padding that the stage has used since, and this run, with
the padding and three times as many changed cells, routed clean. The planted cells are not spread as a synthesized
design's would be, and no majority or full-adder cell was planted, since the stage has no allowed replacement for them
and stops on one by design.
