=====================================================================================
Run 020: the reset synchronizer's first stage on an early clock, from a clean checkout
=====================================================================================

Run 019 left the grade with one miss: the raw core_rst_n pin's 555 ps bound, -22.4 ps at SS, after the repairs had put
five hold buffers on the pin for its shift-mode hold at FF. This run moves the reset synchronizer's first stage to an
earlier clock, in three steps, and builds all three configurations from a clean checkout.

The run was made in a clone whose two local commits, e4a5d09 (first attempt) and e39b7be (second attempt), were
not kept. Commit e4da58c carries the second attempt's flow changes, and the hashes below name the clone's commits.

Tree-step trials
================

The tree step (flow/clos_sch/cts.tcl with the grade's settings) was run by hand on run 019's placed database in
scratch folders, and the pin's paths were timed on the result with the tree propagated and placement estimates (the
pin's hold exception lifted, as at the global-route repair). Figures in ps:

===============================  ===================  =====================  ============================
first stage clocked              core_rst_n hold, FF  core_rst_n bound, SS   first to second stage hold
===============================  ===================  =====================  ============================
at its leaf (run 019)            -52.1                +143.1                 +86.6
one level up                     -35.2                +146.3                 +73.5
four levels up                   +29.5                +148.9                 +14.5
===============================  ===================  =====================  ============================

The bound has -ignore_clock_latency, so it does not move with the capture clock. One level up gains less than the
level's buffer (30.7 ps at FF), since the flop stays where it was placed and its clock pin is then 11 ps of wire from
the buffer one level up::

     203.4 ^ clkbuf_5_16__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     214.7 ^ u_core_reset.first_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Port registers
==============

Sign-off holds the clock arrival of port registers within 50 ps of the mean. With the first stage four levels up its
arrival is about 130 ps before the mean at SS, so the question was whether the sign-off counts it as a port register.
Its timing audit of run 019 (build/signoff/clos_sch_1ghz/timing/MODE/SS/audit.tsv, port_register lines) lists
u_core_reset.first_stage among the port registers in the shift mode, whose bound is 500 ps, and not in the functional
mode, where core_rst_n is an asynchronous input under set_max_delay. A probe of the clocks check on a copy of run 019's
final database with the first stage's clock pin moved four levels up (``signoff run ... --only clocks``) was stopped
by its own time-out of 50 minutes in the timing audit and gave no verdict; its timing reports put the first stage at
0.216 ns at SS (mean of run 019 0.348 ns) and its shift-mode hold at FF at +120.8 ps with run 019's five buffers still
in place.

First attempt: one level up (commit e4a5d09)
============================================

One level up keeps the first stage near the mean at every corner, so it was tried first, in a clean clone with
``make -j3 -k signoff SIGNOFF_FLAGS="--record -j 8"``. The global-route repair saw the pin's hold at -50.9 ps at FF on
global-route estimates and put four buffers on it (run 019: five), and left the bound at +3.1 ps::

    u_core_reset.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  545.44  542.33    3.11 (MET)

Run 019 lost 18 ps on this path between the global-route repair and the extracted database, so the grade's build was
stopped in detailed routing, while the product's build went on.

Second attempt: four levels up (commit e39b7be)
===============================================

``make GRADE=1ghz gds views`` in the same clone, at e39b7be, which changes only the grade's settings file, so the
product's stages were not touched. Setup at SS, hold at FF, in ps:

=====================  ==========================================================================  ==========
stage                  figures                                                                     time
=====================  ==========================================================================  ==========
floorplan, placement   the same as run 019 (+63.3 at placement)                                    20 min
clock tree             after the tree -33.4 / -54.5, after repair +27.7 / +2.8; port registers     6 min
                       45.9 ps from the mean at SS (27.9 at FF)
global route           -22.0 / -17.3, after repair +16.2 / +3.6; core_rst_n bound +114.4;          23 min
                       overflow 0; no hold buffer on the pin
detailed route         0 violations (20,450, 2,392, 1,509, 36, 4, then 0)                          48 min
routed repair          extracted +36.2 / -10.6; 12 cells new or resized; 22 nets routed again,     28 min
                       0 violations
finish (extracted)     +36.2 / -0.9; core_rst_n bound +135.5; no slew or capacitance pin over;      5 min
                       cell area 11,430 um2
=====================  ==========================================================================  ==========

The bound on core_rst_n went from -22.5 ps (run 019) to +135.5 ps, and the pin has no hold buffer. Every setup group
has +36 ps or more at SS. One hold path is left at -0.9 ps at FF in the flow's extracted timing, a scan path::

    g_slice[7].u_intake/s1_valid$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  257.55  256.69   -0.87 (VIOLATED)

The routed repair fixes hold to a margin of 2 ps on the estimates of the nets it changes; after the 22 nets were
routed again and extracted, this path came out 0.9 ps short. Stage times are with the product's routed repair, ECO
and sign-off runs beside them.

The product from the same clean checkout
========================================

The clone of e4a5d09 started with an empty build folder at 02:32, and ``make -j3 -k signoff SIGNOFF_FLAGS="--record
-j 8"`` built the product and its ECO beside the grade. The clone was moved to e39b7be while the product's stages ran;
that commit changes only the grade's settings file, which no product stamp reads. Every product stage report equals
release 1.0's line for line (diff of 3_place, 4_cts, 5_1_grt, 5_route, 5_3_repair, 6_final and eco/7_eco reports
against the release 1.0 build, times aside), the ECO report included::

    banned:   0 instances, 0 swapped, 0 left
    changed:  8 added, 0 removed, 1 resized, 0 moved, 9 of 80270 frozen logic cells (0.01%)
    reroute:  18 nets in 1 rounds, router violations 0

Stage times, with the grade's build and later three sign-off runs beside them: floorplan 84 s, placement 554 s, clock
tree 453 s, global route 989 s, detailed route 3,945 s, routed repair 1,446 s, finish 208 s, ECO 1,469 s.

Sign-off runs
=============

All in the clone, on its build. The grade's run was started by hand once its GDS was built, since the make run had
stopped its grade target; our own checks of the grade (``make GRADE=1ghz kit-report kit-report-final xcheck
scan-flush scan-flush-final floorplan-check floorplan-check-bad``) ran beside it and passed, the two bad copies
failing as they must (turned macro; pocket 64% full against 50%).

==============================================================  =================  =================================
run                                                             ended              verdict
==============================================================  =================  =================================
``signoff run signoff/clos_sch.toml --record -j 8``             05:52              SIGNOFF PASS, 29 passed
``signoff run signoff/clos_sch_eco.toml --record -j 8``         06:29              SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch.toml --release -j 8``            07:00              SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch_eco.toml --release -j 8``        06:45              killed by the kernel's out-of-memory
                                                                                   killer (10.7 GB, beside two sign-off
                                                                                   runs and our own checks of the grade)
``signoff run signoff/clos_sch_eco.toml --release -j 6``        07:41              SIGNOFF PASS, 31 passed
``signoff run signoff/clos_sch_1ghz.toml --record -j 8``        07:27              SIGNOFF FAIL, 29 passed, slack
==============================================================  =================  =================================

The product's recorded runs left runs/signoff.csv unchanged, and the frozen design's release run found its figures
equal to the record, and so did the ECO's (20 figures). Their figures equal release 1.0's, except the port registers' distance from the mean clock
arrival, which these runs read as 49.2 ps (frozen) and 49.7 ps (ECO) at SS against 45.2 and 45.6 ps in runs/014,
on databases whose stage reports are equal; the limit is 55.6 ps, and the figure is not one that the record holds.
The cause was not looked into.

The grade's sign-off run
========================

From its output::

    FAIL  slack        34 of 37 items passed, 1173 s
            fail hold/func/FF: -0.000867 ns (at least 0), u_cfg/g_slice[7].om_q[15]$_DFF_P_/QN to g_slice[7].u_intake/s1_valid$_SDFF_PP0_/SI; 1 of 22548 endpoints miss, by 0.000867 ns in all
            fail hold/shift/FF: -0.000867 ns (at least 0), u_cfg/g_slice[7].om_q[15]$_DFF_P_/QN to g_slice[7].u_intake/s1_valid$_SDFF_PP0_/SI; 1 of 22550 endpoints miss, by 0.000867 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row clos_sch_1ghz:slack:setup/func/SS: remove the row
    SIGNOFF FAIL clos_sch_1ghz (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

The hold miss is the one that the flow's own extracted timing showed (-0.87 ps). The stale row is gone from
signoff/pending, and the two hold items are listed there in its place. Figures from build/signoff/clos_sch_1ghz/
report.json, against run 019:

=====================================  ===========================  ===========================
figure                                 run 019                      run 020
=====================================  ===========================  ===========================
setup WNS, func, SS / TT / FF (ns)     -0.0224 / +0.1500 / +0.2426  +0.0362 / +0.2130 / +0.2740
setup WNS, shift, SS / TT / FF (ns)    +4.989 / +5.287 / +5.449     +5.105 / +5.369 / +5.509
hold WNS, FF / TT / SS (ns)            +0.0001 / +0.0066 / +0.0152  -0.0009 / +0.0079 / +0.0138
IR drop VDD / VSS                      2.87% / 2.63%                2.87% / 2.63%
power at TT                            84.8 mW                      84.8 mW
placed cells (hold buffers)            84,140 (6,499)               84,027 (6,386)
SLVT share, banned cells               18.1%, 0                     18.1%, 0
utilization                            55.3%                        55.3%
port registers from the mean, func SS  47.9 ps                      48.5 ps
clock pin slew at TT                   45.9 ps                      49.2 ps (the first stage)
=====================================  ===========================  ===========================

In shift mode the first stage is a port register, 120.7 ps before the mean at SS, under that mode's bound of 500 ps.
The share of each unit's cells inside its own slice (scripts/slice_shares.py on the unit box files) equals run 019's
within one point, since placement did not change.

Open
====

- The scan path's hold at FF, -0.87 ps. The grade's routed repair fixes hold to 2 ps on estimates for the nets that it
  changes; a larger margin there is the fix. The grade's settings file is read by every stage's stamp, so the change
  rebuilds the grade from the floorplan (about two hours), and then the recorded and release runs follow.
- The ECO's release run was killed once by the out-of-memory killer and run again (table above).
- A CI dry run of 6f48e31 (a clean clone, empty HOME, .ci/run) passed.
