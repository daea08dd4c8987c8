======================================================
Run 013: release 1.0, frozen design and ECO signed off
======================================================

This run was made on an earlier machine. Its commits after ee9c2cb (2f982f4 to 2a67cf6) were not kept in the
history, since the machine was replaced before they were pushed. The same scripts and documents were committed again
from 9c4cf45 on, and release 1.0 was made again from a clean checkout in run 014. The figures below stand as this run
measured them.

A fresh clone with an empty build folder was built with the frozen part of ``make signoff`` at commit ee9c2cb
(``make gds kit-report kit-report-final kit-update xcheck scan-flush scan-flush-final floorplan-check
floorplan-check-bad``, 05:55 to 08:04, 2 h 9 min on 15 cores beside other runs). While it ran, the clone was moved
forward to the commits that added the ECO stage, the views and the split sign-off target (2f982f4 to 56d648a).
None of them touched an input of a frozen stage, and the stamps of all stages stayed valid.

Then ``make -j2 -k signoff SIGNOFF_FLAGS="--record --release -j 12"`` built the ECO, its timing report, the scan
flush of its netlist and the views, but the sign-off command refused the two flags together::

    signoff run signoff/clos_sch.toml --record --release -j 12
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So each configuration was signed off in two runs by hand on that build, first recorded and then as a release:

==========================================================  ==============  =============================
run                                                         time            verdict
==========================================================  ==============  =============================
``signoff run signoff/clos_sch.toml --record -j 12``        08:09 to 08:58  SIGNOFF PASS, 29 passed
``signoff run signoff/clos_sch_eco.toml --record -j 12``    08:48 to 09:41  SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch.toml --release -j 12``       08:59 to 09:51  SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch_eco.toml --release -j 12``   09:42 to 10:27  SIGNOFF PASS, 31 passed
==========================================================  ==============  =============================

The frozen release run was made at 56d648a and the ECO's at 2a67cf6, which adds only the ECO's recorded figures to
runs/signoff.csv. 2a67cf6 was to be release 1.0, and is not in the history.

Frozen design
=============

The rebuild repeats run 011 exactly. The stage reports match, the routed repair again took 361, 4, 1 and 0
violations, and the 17 recorded figures came out equal to the ones in runs/signoff.csv, which the recorded run left
unchanged. Stage times: synthesis 6 min, floorplan 97 s, placement 837 s, clock tree 394 s, global route 1,110 s,
detailed route 2,865 s, routed repair 1,217 s, finish 282 s.

The ECO
=======

From build/clos_sch/eco/7_eco.rpt::

    frozen:   setup WNS 21.3 ps TNS 0.0 ps (SS), hold WNS 1.3 ps TNS 0.0 ps (FF) (scaled RC)
              slew 0 pins, capacitance 0 pins
    banned:   0 instances, 0 swapped, 0 left
    repaired: setup WNS 11.3 ps TNS 0.0 ps (SS), hold WNS 2.2 ps TNS 0.0 ps (FF) (changed nets estimated)
              slew 0 pins, capacitance 0 pins
    changed:  8 added, 0 removed, 1 resized, 0 moved, 9 of 80270 frozen logic cells (0.01%)
    reroute:  18 nets in 1 rounds, router violations 0
    kept:     macros moved 0, pins moved 0

As in run 012, the repair added six slew buffers and two hold buffers. The resized cell is the core_rst_n input
buffer, moved to RVT by the reset-pin step (``reset pin: core_rst_n input944 -> BUFx2_ASAP7_75t_R, hold 2.7 ps at
FF, setup 11.3 ps at SS``). The router took 125, 4, 3 and 0 violations in one round, and the stage ran 1,644 s. The
ECO netlist holds 80,278 cells, none of them banned, and 19.0% of them SLVT (build/clos_sch/eco/kit_cells.rpt). Its
scan chains still shift (16 chains, 781 shifts), and ``make views`` wrote every view (three Liberty models of
2,476 pins and 3,483 arcs each).

Timing per corner and mode from ``make eco-timing`` (setup and hold WNS in ps, no failing endpoint and no slew or
capacitance miss anywhere):

======  =====  ================  ====================  ================
corner  mode   frozen, kit       frozen, scaled        ECO, scaled
======  =====  ================  ====================  ================
SS      func   +30.0 / +13.9     +21.7 / +13.2         +10.8 / +13.2
TT      func   +183.4 / +5.8     +176.9 / +6.1         +171.2 / +6.2
FF      func   +266.6 / +1.7     +261.4 / +1.3         +257.6 / +2.2
SS      shift  +4917 / +20.1     +4891 / +22.3         +4879 / +22.3
TT      shift  +5220 / +10.2     +5203 / +10.3         +5197 / +10.3
FF      shift  +5372 / +2.9      +5358 / +3.6          +5354 / +3.6
======  =====  ================  ====================  ================

The ECO's worst setup path at SS is now the core_rst_n pin against its 555 ps bound, which paid 10 ps for the 2.9 ps
of hold that the RVT buffer gave it at FF.

Sign-off figures
================

From the recorded runs' reports (build/signoff/NAME/report.json). The release runs gave the same figures, apart
from the bench's simulation time.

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

DRC ran on the 56 of the die's 280 windows that the command draws, as in every run, and its 17 stock-broken rules
were not judged. The SRAM has a typical-only timing model, so every SS and FF figure of a path through it is an
estimate. The flow's own timing sessions above reference the port budgets in their own way and are not sign-off
figures.
