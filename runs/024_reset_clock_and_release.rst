==========================================================================
Run 024: the reset synchronizer's clock, and release 1.2 from one checkout
==========================================================================

Run 022 left two misses under 1 ps, both at the core reset synchronizer. The ECO missed core_rst_n's 555 ps bound
by 0.2 ps at SS, because the frozen design's routed repair had put a delay buffer on the pin for its shift-mode hold
at FF, and the kit update takes about 10 ps of that path. The grade's two synchronizer stages, clocked four tree
levels above their leaf, had 60.5 ps of clock slew at TT against the 60 ps limit. This run moves both onto other
tree nets (commit 21e28e7), builds the three configurations again from one clean checkout, and signs them off,
recorded and as releases. It also runs the metal-only stage's planted changes on the new ECO database (runs/023).

The choice of tree net
======================

Both fixes were judged before the build, on run 022's routed databases before the routed repair (5_route.odb), with
the clock pin moved by a script to the net the given number of levels above its leaf and the placement estimate of
the parasitics for every net. The slew is the largest over the corners; on the grade's database the same estimate
read 72.8 ps where sign-off had read 60.5 ps at TT. Slacks are in ps: hold at FF and the bound at SS of core_rst_n,
and the worst hold at FF from the first stage, which drives the second stage's scan input.

=======================  ======================================  ========  =======  ========  ===============
configuration, levels    net and its driver                      hold FF   bound    slew      first stage's
                                                                                              hold to the next
=======================  ======================================  ========  =======  ========  ===============
product, leaf            leaf buffer (BUFx8) 3 um away, 6 loads  +4.7      +25.5    19.7      +15.5
product, 1 up            BUFx12 37 um away, 17 loads             +22.6     +33.1    55.8      -6.1
product, 2 up (chosen)   BUFx12 62 um away, 2 loads              +46.4     +31.1    43.2      -34.7
product, 3 up            BUFx12 94 um away, 4 loads              +52.8     +38.8    82.4      -50.8
grade, 4 up (release     BUFx12 88 um away, 2 loads              +28.5     +156.9   72.8      +14.5
1.1)
grade, 5 up (chosen)     BUFx12 55 um away, 2 loads              +64.7     +153.9   46.6      +15.3
=======================  ======================================  ========  =======  ========  ===============

In the product's tree the synchronizer stands at the south-west edge of its subtree, so the buffers above its leaf
stand 37 to 94 um away from it. Two levels up gives the most hold for the least slew: the net's buffer drives two tree
buffers and the stage. The scan path from the first stage to the second then misses hold by about 35 ps, which the
tree stage's repair fixes with delay cells like any other scan path. On the grade's database the next net up, below
the register tree's root buffer, has its driver 33 um nearer the stages. The second stage then launches the reset
tree one level earlier still; its worst setup path at SS had 296 ps in the same estimate, and its scan path to the
next flop missed hold by 14.4 ps at FF.

The build
=========

The clone of 21e28e7 was built with ``make -j2 -k signoff`` in an empty build folder, with the two synthesized
netlists copied in from run 022's build: their inputs were unchanged, and each stamp matched, so synthesis did not
run again. Every stage from the floorplan on ran again, since the settings file is an input of every stage.

Flow figures, in ps, setup WNS at SS / hold WNS at FF after each stage's repair, beside run 022's build (7d04342 for
the product, 64148ec for the grade):

================  ==================  ==================  ==================  ==================
stage             product             product, run 022    grade               grade, run 022
================  ==================  ==================  ==================  ==================
clock tree        +35.6 / +4.1        +46.3 / +3.6        +39.7 / +3.9        +58.0 / +4.1
global route      +20.3 / +2.7        +15.5 / +3.1        +27.2 / +5.0        +21.6 / +5.0
routed, before    +34.8 / -2.7        +28.1 / -0.2        +56.2 / -2.3        +50.6 / -4.9
its repair
final, extracted  +37.9 / +2.6        +10.1 / +2.4        +56.2 / +3.9        +50.7 / +5.1
================  ==================  ==================  ==================  ==================

The routed repair changed 28 cells and 51 nets in the product (run 022: 22 and 41, with the reset-pin buffer) and 379
cells and 755 nets in two router rounds in the grade (run 022: 290 and 576 in one). Its reset-pin steps found
nothing to do in either: core_rst_n's shift hold at FF was over the margin before them. The ECO timed the frozen
database at +29.3 ps of setup at SS and +2.3 ps of hold at FF with the update's scaled parasitics (run 022: +0.4 and
+0.9), added 7 cells and rerouted 14 nets, with no banned cell found.

At the tree, the product lost 10.7 ps on its worst path, the reset tree from the synchronizer's second stage to the
bitmap gate enables of slice 6: the first stage's clock pin, 62 um from its new driver, slows the net two levels
above the second stage's leaf, and the second stage's clock came 12.3 ps later. The grade lost 18 ps at the tree: its
second stage, one level earlier than before, misses hold on its scan path to the next chain flop, and the tree
stage's hold repair put seven BUFx2 on the stage's output ahead of the branch, which delay the reset tree by about
200 ps at SS. Both configurations ended better than run 022's at the routed database, since global route left
them more setup to keep.

The make was stopped once, at 05:19 during the two detailed routes, because it had been started with
SIGNOFF_FLAGS=--record, without ``-j 8``, so that the sign-off runs would have taken every core beside the routers.
Only the two make processes were killed; the routers ran on and wrote their databases, and make was started again on
the routed databases with ``SIGNOFF_FLAGS='--record -j 8'`` (product) and ``GRADE=1ghz gds views`` and
``signoff-grade`` (grade) once each route had ended. No stage ran twice.

Recorded sign-off runs
======================

``signoff run signoff/NAME.toml --record -j 8`` in the clone, on its build:

==============  ===================================================================================================
configuration   verdict
==============  ===================================================================================================
clos_sch        SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults, record
clos_sch_eco    SIGNOFF FAIL, 29 passed; slack 36 of 37: "nothing fails under the pending row
                clos_sch_eco:slack:setup/func/SS: remove the row"
clos_sch_1ghz   SIGNOFF FAIL, 29 passed; clocks 16 of 18: "nothing fails under the pending rows
                clos_sch_1ghz:clocks:slew/func/TT and slew/shift/TT: remove the row"
==============  ===================================================================================================

The ECO's and the grade's runs failed only on the rows that run 022 had listed in signoff/pending, because the misses
they stood for were gone. The rows were removed (commit aa28459) while the grade's run was still going, and that run
still judged them. The runs wrote their figures to runs/signoff.csv all the same. They were not made again.

Figures (ps, or as given), release 1.1's (runs/021) in brackets:

=====================  ==========================  ==========================  ==========================
figure                 clos_sch                    clos_sch_eco                clos_sch_1ghz
=====================  ==========================  ==========================  ==========================
setup func SS          +36.5 [+30.0]               +29.4 [+10.8]               +56.2 [+36.2]
setup func TT          +189.9 [+183.4]             +184.2 [+171.2]             +210.3 [+213.0]
setup func FF          +269.5 [+266.6]             +265.6 [+257.6]             +266.2 [+274.0]
setup shift SS         +4,990 [+4,931]             +4,965 [+4,893]             +5,120 [+5,105]
hold SS (both modes)   +11.1 [+13.9]               +7.6 [+13.2]                +18.7 [+13.8]
hold TT (both modes)   +6.6 [+5.8]                 +4.9 [+6.2]                 +10.7 [+10.2]
hold FF (both modes)   +2.1 [func +1.7,            +2.3 [+2.2]                 +3.9 [+4.3]
                       shift +0.2]
IR drop VDD / VSS      2.58 / 2.37% [2.59 / 2.37]  2.59 / 2.37% [2.59 / 2.37]  2.87 / 2.63% [2.87 / 2.63]
port registers, func   42.2 [45.2]                 42.5 [45.6]                 45.8 [48.6]
SS
clock pin slew TT      37.2 [38.1]                 39.6 [40.6]                 41.4 [49.2]
power at TT            75.4 mW [75.4]              75.7 mW [75.7]              84.9 mW [84.8]
utilization            55.06% [54.57]              55.07% [54.57]              55.87% [55.37]
placed cells           81,320 [80,270]             81,327 [80,278]             85,361 [84,244]
=====================  ==========================  ==========================  ==========================

The worst setup path at SS of the product and the ECO is still core_rst_n's bound. The first stage's earlier clock
is what gives the pin its shift-mode hold now, so the pin has no delay buffer, and the kit update took 7.1 ps of the
bound (run 022: 9.4 ps, with the delay buffer and its wire on the path). In shift mode the first stage
counts among the port registers and lies 47.5 ps before the mean arrival at SS in the product (limit 500 ps), 166 ps
in the grade. The grade's worst setup path is an intake's s2_hit to a bitmap register (+56.2 ps), and its worst
clock pin slew is now the first synchronizer stage's, at 41.4 ps. The grade's setup at SS rose by 20 ps against
release 1.1 and its hold at SS by 4.8 ps with no change of steps but the synchronizer's clock; the rest moved by 2 ps
or less, within what a changed placement gives. Its hold cells number 7,713 (port 4,020, of them 2,236 on pt_in;
scan 2,474; functional 1,219) and the product's 3,051 (1,013, 1,346 and 692), from ``make hold-cells`` on the final
databases (run 022's grade: 7,436).

Largest register distance to a spare module (scripts/spare_distance.tcl): product 23.9 um placed and 24.7 um final,
ECO 24.7 um, grade 23.2 um placed and 24.1 um final. The placements equal run 022's; the grade's final figure fell
from 24.3 um with the routed repair's changes.

Release runs
============

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` on the same build, with signoff/pending
empty (commit aa28459, which changes nothing after 21e28e7 but that list):

==============  ============  ===================================================================================
configuration   started       verdict
==============  ============  ===================================================================================
clos_sch        07:57         SIGNOFF PASS, 30 passed (record 19 of 19); not applicable: frozen, antenna, levels,
                              faults
clos_sch_1ghz   08:34         SIGNOFF PASS, 31 passed (record 19 of 19); not applicable: antenna, levels, faults
clos_sch_eco    09:07         SIGNOFF PASS, 31 passed (record 20 of 20); not applicable: antenna, levels, faults
==============  ============  ===================================================================================

Memory
======

A sign-off run took up to about 18 GB here (9 to 10 GB in its own process and the rest in the tools it starts), and
a metal-only route about 13 GB, on a machine of 47 GB. Two routes beside one sign-off run, or one route beside two
sign-off runs, ran out of memory: the kernel's out-of-memory killer took the router of the metal-only change 1 at
07:26 and again at 08:04 (its score had been raised so that it, and not a sign-off run, would be taken). The runs
above were then started two at a time.

Metal-only tests on this release's ECO database
===============================================

Each ran as its make target in the clone (``make metal-eco-test-register``, ``-enable`` and ``-short``), on
build/clos_sch/eco/7_eco.odb of this build, which the stage reads and does not write, with 4 threads.

Change 2, a new register (metal_change_register). From patch.rpt and 8_metal.rpt::

    changed cones:    1
      reg u_timer.notice_ready$_SDFFE_PP0P_ D
    added registers:  1
      u_timer.sweep_seen clocked from port core_clk on core_clk
    gates:    8 new, flops 1 new, sinks 2 rewired
    spares:   3 inv, 2 nor2, 3 nand2, 1 sdfh
    flop:     u_timer.sweep_seen on spare_s5r2_sdfh_1, clock clknet_leaf_178_core_clk_regs, chain 9 (core_clk)
              after g_slice\[6\].u_intake/pending_issued\[4\]$_SDFFE_PP0P_
    hold:     spare_s5r2_sdfh_1/SI 24.3 ps (shift, FF, estimated)
    hold:     g_slice\[6\].u_intake/pending_valid\[1\]$_SDFFE_PP0P_/SI 15.4 ps (shift, FF, estimated)
    reroute:  24 nets in 1 rounds, router violations 0
    kept:     cells added, moved or resized 0, removed 0

Both scan inputs next to the new flop kept more than the stage's 10 ps, so no spare buffer went ahead of either.
Five of the eight gates and the flop came from module s5r2; the others from s6r1, s4r2 and s6r0. The stage's own
timing on the extracted result: setup +29.6 ps at SS, hold +2.3 ps (func) and +3.7 ps (shift) at FF. The scan flush
with the stage's chain report passed: 16 chains, 781 shifts, 10,811 scan flops on the chains, 73 unused spare flops
left out; the chain report gives chain 9 on core_clk, now 701 flops long. ``signoff run signoff/clos_sch_metal.toml
-D change=metal_change_register --only logic,timing,layout,decks --out build/signoff/metal_change_register -j 4``
gave SIGNOFF PARTIAL (the word for a run with --only) with 22 checks passed and none failed: frozen (base layers,
pins, pin order, outline) 4 of 4, equiv 6 of 6, rtl 6 of 6, lvs 7 of 7, slack 36 of 36, drc 3 of 3, clocks 16 of
16, crossings, power, ir, routing, structure, placement, grid, macros, parasitics, electrical, corners, exceptions,
constrained and sdc; antenna is not applicable.

Change 3, more spares than lie within reach (metal_change_parity): the stage stopped as designed, and the target's
check of the message passed::

    metal eco: the change needs 13 xnor2 spares, and gate g11 at (120.58, 38.48) um (nearest module s5r1) finds no
    free xnor2 within 25 um, where 2 lay free before the change

Change 1, the reset value of an enable register (metal_change_enable), on its third start, at 09:14, after the two
out-of-memory kills above. The register u_ring.u_core.global_en$_SDFF_PP1_ was matched by name without its type
suffix and kept its released flop (added registers: 0); its D cone took spare_ring_nand2_2 and spare_s6r0_inv_2, one
sink was rewired and 7 nets were rerouted with 0 router violations; no cell was added, moved, resized or removed. The
stage's own timing: setup +29.4 ps at SS, hold +2.3 ps (func) and +3.7 ps (shift) at FF. Its sign-off run (the same
command with -D change=metal_change_enable) gave SIGNOFF PARTIAL with 22 checks passed and none failed, frozen,
equiv, rtl, lvs, slack (36 of 36) and drc among them. The core_rst_n shift hold that failed this change's run 023 on
the older database is no longer the closest hold path.

Open
====

- The recorded runs of the ECO and the grade failed on their stale pending rows and were not made again; their
  figures stand in runs/signoff.csv and passed the release runs' record check (20 of 20 and 19 of 19).
- ``make metal-eco-test`` ran as its three targets, side by side, not as the one target; its recipes are those.
- The grade's tree-stage hold repair put seven BUFx2 on the second synchronizer stage's output ahead of the branch
  to its scan path, about 200 ps of the reset tree at SS; the grade still closes with +56.2 ps.
- The spare modules are not locked after placement.
