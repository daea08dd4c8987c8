=======================================================
Run 014: release 1.0 from a clean checkout, made again
=======================================================

The commits of run 013 were not kept (runs/013), so release 1.0 was made again from the history that now holds the
same scripts. A fresh clone of 4a9a5e6 with an empty build folder ran
``make -j2 -k signoff SIGNOFF_FLAGS="--record -j 12"`` from 11:43. While it ran, the clone was moved forward to
f4fdd3b, which changes only documents and run records, so no stage stamp changed. Every stage, the ECO, its timing
report, the scan flush of its netlist and the views were built by that command, and each configuration was then
signed off once recorded and once as a release:

==========================================================  ==============  =============================
run                                                         time            verdict
==========================================================  ==============  =============================
``signoff run signoff/clos_sch.toml --record -j 12``        13:54 to 14:50  SIGNOFF PASS, 29 passed
``signoff run signoff/clos_sch_eco.toml --record -j 12``    13:54 to 14:49  SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch.toml --release -j 12``       14:50 to 15:45  SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch_eco.toml --release -j 12``   14:51 to 15:42  SIGNOFF PASS, 31 passed
==========================================================  ==============  =============================

The release runs compared 19 and 20 figures with the record and found them equal, and passed the lock item.

The frozen design's recorded run inside ``make signoff`` (13:05 to 13:53) also gave SIGNOFF PASS, with 28 items
passed, but its lock item had no locked copy of the limits beside the clone to compare with and was not applicable.
It was run again with that copy in place, and that run is the one in the table. Neither recorded run changed
runs/signoff.csv, so the release runs were made at f4fdd3b, and release 1.0 is f4fdd3b.

Repeatability
=============

The machine was new and faster than run 013's, and the build repeated run 013 exactly. The routed repair again took 53
cells and rerouted 103 nets in one round, the GDS gave the same runs/layout.png, and the ECO report is the same line
for line::

    frozen:   setup WNS 21.3 ps TNS 0.0 ps (SS), hold WNS 1.3 ps TNS 0.0 ps (FF) (scaled RC)
              slew 0 pins, capacitance 0 pins
    banned:   0 instances, 0 swapped, 0 left
    repaired: setup WNS 11.3 ps TNS 0.0 ps (SS), hold WNS 2.2 ps TNS 0.0 ps (FF) (changed nets estimated)
              slew 0 pins, capacitance 0 pins
    changed:  8 added, 0 removed, 1 resized, 0 moved, 9 of 80270 frozen logic cells (0.01%)
    reroute:  18 nets in 1 rounds, router violations 0
    kept:     macros moved 0, pins moved 0

The per-corner table of ``make eco-timing`` (build/clos_sch/eco/eco_timing.rpt) matches the one in runs/013 to the
0.1 ps that it prints, and the ECO netlist again holds 80,278 cells, none banned, 19.0% SLVT.

Stage times on 15 cores, with the other make job beside: synthesis 300 s, floorplan 92 s, placement 586 s, clock tree
279 s, global route 771 s, detailed route 1,856 s, routed repair 962 s, finish 179 s, ECO 1,530 s (beside the frozen
sign-off), its fill 52 s and extraction 60 s.

Sign-off figures
================

From the recorded runs' reports (build/signoff/NAME/report.json). Every figure equals run 013's to the digits that the
report gives.

=====================================  ===========================  ===========================
figure                                 frozen                       ECO
=====================================  ===========================  ===========================
setup WNS, func, SS / TT / FF (ns)     +0.0300 / +0.1834 / +0.2666  +0.0108 / +0.1712 / +0.2576
setup WNS, shift, SS (ns)              +4.931                       +4.893
hold WNS, func, FF / TT / SS (ns)      +0.0017 / +0.0058 / +0.0139  +0.0022 / +0.0062 / +0.0132
hold WNS, shift, FF (ns)               +0.0002                      +0.0022
slew and capacitance misses            0                            0
port registers from the mean, SS       45.2 ps                      45.6 ps
clock pin slew, TT                     38.1 ps                      40.6 ps
IR drop VDD / VSS                      2.585% / 2.368%              2.586% / 2.368%
power at TT on the workload            75.41 mW                     75.69 mW
placed cells                           80,270                       80,278
wire length, vias                      633,579 um, 892,898          633,476 um, 893,074
router violations, DRC, LVS            0, clean, clean              0, clean, clean
cells added / resized / moved          (start)                      8 / 1 / 1
eco_changed_pct (goal at most 5)       (start)                      0.012458
=====================================  ===========================  ===========================

Sign-off counts the resized input buffer twice, as resized and as moved, because the legalizer also turned it from
R180 to MX; no other cell of the frozen design moved. The wire capacitance that sign-off extracts rose from 109.5 pF
with the kit's rules to 118.7 pF with the scaled ones.

Not checked
===========

As in every run, DRC ran on the 56 of the die's 280 windows that the command draws, and its stock-broken rules were
not judged. The SRAM has a typical-only timing model, so every SS and FF figure of a path through it is an estimate.
