=======================================
Run 019: the 1 GHz grade built with make
=======================================

``make GRADE=1ghz THREADS=8 ROUTE_THREADS=12 gds`` built the grade from synthesis to GDS in build/clos_sch_1ghz with
the flow of run 017's trial G, in two attempts. Both are on this machine, beside other runs.

First attempt: hold cells at global route
=========================================

The first build (commit 22f0b78) reached +19.8 ps after the tree and then stood at -23.0 ps after the global-route
repair, on notice paths into the notice buffers' counters and pointers, and at -6.8 ps on core_rst_n. The worst
(build/clos_sch_1ghz/5_1_grt.odb, placement estimates)::

    875.4 v input external delay
    877.6 v notice_valid[27] (in)
    983.7 v hold15411/Y (HB4xp67_ASAP7_75t_R)
   1097.3 v hold12909/Y (HB4xp67_ASAP7_75t_R)
   1135.7 v input1284/Y (BUFx2_ASAP7_75t_L)
   1171.8 v g_slice[3].u_intake/_2554_/Y (AND4x1_ASAP7_75t_SL)
   1197.6 v g_slice[3].u_intake/_4428_/Y (XNOR2x1_ASAP7_75t_SL)
   1309.7 v g_slice[3].u_intake/hold15413/Y (HB4xp67_ASAP7_75t_R)
   1333.8 v g_slice[3].u_intake/g_buffer[3].write_pointer$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    -25.4   slack (VIOLATED)

Three HB4xp67 hold cells, 332 ps at SS, stood on a path whose hold at FF had 73 ps to spare. Each hold repair had
placed its cells while setup still had room, and the next stage's parasitics took the room away. An HB4xp67 costs
about 3.2 times its FF delay at SS, a BUFx2 about 2.4 times. The grade's hold repair now uses plain buffers only and
never takes setup below the stage's margin (15 ps at the tree and global route, 5 ps on the routed database). The
route of this attempt was stopped.

Second attempt (commit 4f998bb)
===============================

=====================  ========================================================  ==========
stage                  figures (setup at SS, hold at FF, in ps)                  time
=====================  ========================================================  ==========
synthesis              68,080 cells, the product's netlist byte for byte           5 min
floorplan              die 196.02 x 130.68 um, 468 rows, 47.12% start              2 min
placement              +63.3, cell area 9,976 um2 (48.92% with the macros)        15 min
clock tree             after the tree -33.2 / -56.0, after repair +27.2 / +3.3;     7 min
                       port registers 45.7 ps from the mean at SS
global route           -25.6 / -19.7, after repair -4.5 / +3.5 (core_clk +30.9);  18 min
                       overflow 0, cell area 11,436 um2
detailed route         0 violations (20,247, 2,368, 1,554, 21, 0)                 39 min
routed repair          extracted +38.5 / -14.7; 25 cells; 48 nets routed again,  23 min
                       0 violations
finish (extracted)     -22.5 / +0.1; core_clk group +49.8; no slew or               4 min
                       capacitance pin over; cell area 11,438 um2
=====================  ========================================================  ==========

The core clock closes at 1 GHz with about 50 ps to spare at SS on the routed database. The final netlist has 84,140
cells (the product 80,270), 18.1% SLVT, and no banned cell (scripts/kit_cells.py --no-banned on the synthesized and
the final netlist). The hold repair used 6,499 BUFx2 cells, against the product's 2,447 HB4xp67 cells, which is most
of the 3,870 cells that the grade has over the product.

By path class
=============

The routed databases at 1.000 ns with the scaled rules (flow/clos_sch/path_classes.tcl at SS, worst slack in ps):

=========================================  =====================  ===============
class                                      product (run 015)      grade
=========================================  =====================  ===============
reset tree                                 -56.1                  +165.6
counter read-modify-write                  -57.7                  +58.2
notice port to clock-gate enable           -31.4                  +116.5
other port paths                           +18.2                  +78.0
config_builder                             +8.8                   +49.8
all-to-all exchange                        +83.1                  +106.3
pass-through                               +163.5                 +127.6
register bus                               +266.8                 +238.5
reset pins (555 ps bound)                  +21.7                  -22.4
=========================================  =====================  ===============

Placement and slices
====================

No guide was added, so the units lie about where the product's do. Share of each unit's cells inside its own slice,
from the routed databases (scripts/slice_shares.py on the unit box files of the unit pictures), in %:

======  ========================================  ========================================
unit    product, slices 0 to 7                    grade, slices 0 to 7
======  ========================================  ========================================
intake  38 86 53 82 92 44 36 41                   44 65 69 81 89 45 32 40
disp    0 59 0 66 56 46 26 26                     0 37 14 62 50 27 3 25
cm      1 0 80 91 92 80 21 42                     2 0 96 60 87 82 16 26
cfg     69 84 62 100 97 72 85 91                  83 76 77 88 98 75 69 93
======  ========================================  ========================================

The pockets between the macros came to 26, 36, 33, 37 and 30% full at placement (product 24, 36, 36, 37, 30%,
floorplan check limit 50%). runs/units_1ghz.png shows the grade's routed cells by unit beside the product's
runs/units.png.

The one miss: core_rst_n
========================

The worst path of the routed database is the raw core reset pin's bound, which the grade keeps at the product's
555 ps (build/clos_sch_1ghz/6_final_paths.rpt)::

    372.0 v input external delay
    374.0 v core_rst_n (in)
    404.6 v hold19941/Y (BUFx2_ASAP7_75t_R)
    433.7 v hold19927/Y (BUFx2_ASAP7_75t_R)
    463.0 v hold19174/Y (BUFx2_ASAP7_75t_R)
    491.9 v hold19928/Y (BUFx2_ASAP7_75t_R)
    525.9 v input944/Y (BUFx2_ASAP7_75t_R)
    558.8 v hold19175/Y (BUFx2_ASAP7_75t_R)
    558.9 v u_core_reset.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    555.0   max_delay
    -22.5   slack (VIOLATED)

The bound counts from the mean clock arrival (372 ps), so about 165 ps are left for the pin's wire. In shift mode the
pin is a tester input with no outside delay, and its hold at FF needs about 60 ps of delay. The repairs put five
buffers on the pin for that hold, and the step that moves the input buffer to RVT took 9 ps more. On the routed
repair's estimates the path still met (+0.6 ps), and on the extracted database it misses by 22.5 ps. The product
has the same conflict with a slower clock and an earlier mean arrival, and met it with its ECO's RVT step alone
(+0.2 ps of hold).

The fix is a clock-tree step, not a relaxed bound: the reset synchronizer's first stage can take the same early
clock as its second stage. The bound has -ignore_clock_latency, so an earlier first stage changes nothing on the setup
side, while its hold check in shift mode gains the 100 ps or so of the early clock, and the hold buffers on the pin
are no longer needed. This was not run in this session, since it rebuilds the grade from the floorplan.

Sign-off run
============

``signoff run signoff/clos_sch_1ghz.toml --record -j 12`` on this build, beside the grade's own scripts
(``make GRADE=1ghz kit-report kit-report-final xcheck scan-flush scan-flush-final floorplan-check
floorplan-check-bad views``, all passed: 0 banned cells in both netlists, 16 chains flushed on the placed and the final
netlist, 13 of 13 floorplan items, the two bad copies failed as they must). From its output::

    FAIL  slack        35 of 36 items passed, 886 s
            fail setup/func/SS: -0.022418 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D; 1 of 22607 endpoints miss
    PASS  frozen       4 of 4 items passed, 845 s
    PASS  ir           2 of 2 items passed, 1945 s
    PASS  clocks       ... port_skew/func/SS/core_clk: 0.047932 ns (at most 0.05)
    SIGNOFF FAIL clos_sch_1ghz (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

Every other check passed, among them the comparison with the product's routed database (ports, pins, pin order and
outline unchanged), equivalence, gate-level simulation at 1.0 ns, crossings, electrical (no slew or capacitance pin
over at any corner), IR (VDD 2.87%, VSS 2.63%), DRC on 56 of 280 windows, LVS by metal trace, and the bench goals. Hold
is +0.09 ps at FF in both modes, the closest margin in the design. The run recorded 17 figures for the grade in
runs/signoff.csv. The pending row for the reset pin was written while the run was under way, after it had read the
list, so the verdict is FAIL and not OPEN; the run was not repeated. It was not made from a clean checkout, and no
release run was made.

The product with the grade's flow changes
=========================================

Every grade step is off in the product's settings, so its stages must do what they did. A clean clone of 30c4501
(``.ci/run`` with an empty HOME) synthesized the same netlist, byte for byte, and placed it with the same report and
the same path report as release 1.0 (WNS 171.2 ps). The same clone moved to 4f998bb then built the tree and the
global route (``make THREADS=8 grt``), and both stage reports equal release 1.0's but for their run times (tree
+46.3 ps and +4.0 ps of hold after repair, global route +16.5 ps and +4.4 ps). The detailed route, the routed repair,
the finish stage and the ECO were not built again in this session.
