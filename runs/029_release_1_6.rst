=====================================================================================
Run 029: release 1.6, the pointer rule's starvation limits and the starting utilization
=====================================================================================

Release 1.5 moved the grant and accept pointers on every first-iteration accept, a home pair and a refused accept
too, with STARVE_LIMIT at 2. That made the listed starvation limits worse than the figures given for them (design
review row B8): on the pointer study's 300 sparse-link loads 19 had a pair waiting 190 cell times or more (release
1.4: 5), and cases (a) and (f) waited 7 and 11 cell times against 5 and 9. The starting utilization was still
50.01% against 47% (row B7). This run mends the pointer rule in the RTL, adds the starvation checks to the bench,
moves the core out to the die edges with a supply grid of its own for the SRAMs, and builds the configurations
again. The product and its kit-update ECO reach SIGNOFF PASS; the 1 GHz grade is not laid out yet.

The pointer rule
================

We screened each candidate on the reference model over the study's loads before the RTL. The rule in use moves the
pointers only on first-iteration accepts that the CM granted. A pair off the rotation moves both one past itself,
a home pair moves only its link's grant pointer, only when that pointer already names the home port and only in a
calm match (no starving port and no refused first-iteration accept in the IM), and a refused starving port sets
both pointers to its pair.

Three steps were needed, each a commit with its reason:

=========  ==============================================================  ==========================================
commit     rule                                                            what the model showed
=========  ==============================================================  ==========================================
89749c4    only CM-granted accepts move the pointers, a home pair only     random permutations: a pair never served
           its grant pointer in a calm match, refused accepts leave them   in 1,200 cell times
51da817    a refused starving port claims its pair again                   case (f) 15 cell times once its links
                                                                           were held off from the first match
c258cf9    a home pair moves the grant pointer only when it names the      all limits met (below)
           home port
=========  ==============================================================  ==========================================

The second step's case (f) figure came from the bench. Its starvation run loads each pair with every LO held off
and then opens only the load's LOs, while the study's loads had let the first match see every LO open, where case
(f) gave 5. The study now holds bp_link from before the first match. With that start it reproduces the figures
measured on the RTL of releases 1.4 and 1.5 (sparse links 17 and 5, 24 and 19; cases (a), (f), (g) 5, 9, 11 and 7,
11, 7). A register of whether the first GNT's round-robin pick was the home port, in place of the pointer test of
the last step, gave 3 and 6 cell times for cases (a) and (f) but started the core at 48.20%.

On the model (model/study.txt):

==================================  =============  =============  =============  =====================
figure                              limit          rules in use   release 1.5    release 1.4
==================================  =============  =============  =============  =====================
sparse loads at 190 or more         10             6              19             5
sparse loads over 40                20             11             24             17
case (a), (f), (g), cell times      5, 9, 15       5, 9, 8        7, 11, 7       5, 9, 11
uniform from empty (8 sets)         62.01          62.38 to 62.49 62.82 to 62.88 61.84 to 61.99
rotating from empty (8 sets)        62.70          62.79 to 63.48 63.32 to 64.00 62.09 to 62.23
full rate of one IM, edges          37             37             37             40
eight-port groups, edges            32             32             32             32
random permutations, longest wait   (reported)     4 to 5         4 to 5         4 to 5
==================================  =============  =============  =============  =====================

Over 24 phase sets the rotating load gives 62.79 at least. Cases (a) and (f) sit exactly at their limits. Sparse
loads 72, 204 and 277 still hold a pair for 171 to 200 cell times, because the port is matched for another OM and
its counter never reaches the limit (row E4).

The bench
=========

The starvation run gains seven loads, each played after a core reset: cases (a), (f) and (g) for 60 matches and
the sparse-link loads of seeds 10, 55, 92 and 227 for 100 matches. The bench measures each pair's longest run of
matches without a grant and fails over 5, 9 and 15 cell times for the cases and over 40 for the sparse loads. On
release 1.5's RTL they fail::

   starvation_case_a: port 0 waits 7 cell times for OM 0, and 2 of 3 pairs wait more than 5
   starvation_case_f: port 1 waits 11 cell times for OM 3, and 1 of 5 pairs wait more than 9
   starvation_sparse_10: port 4 is never granted OM 5 in 100 matches

and on this release's RTL they pass (signoff --only lock,design,bench, 16 of 16)::

   starvation_case_a: 3 pairs on LOs 0000000000000001, longest wait 5 cell times in 60 matches (port 0 for OM 0), limit 5
   starvation_case_f: 5 pairs on LOs 0000480000000000, longest wait 9 cell times in 60 matches (port 1 for OM 3), limit 9
   starvation_case_g: 7 pairs on LOs 2000040000000000, longest wait 8 cell times in 60 matches (port 7 for OM 5), limit 15

Seed 72 is left out of the bench, because the rule in use does not serve its pair either.

The core and the supply grid
============================

The die stays 3,630 sites by 484 rows. Run 028's core, 0.54 um from the west, east and south edges, started this
RTL at 48.34%. The core now meets the north and south edges and leaves 0.216 um on the west and east, and starts at
47.91% (195.59 x 130.68 um, 25,559 um2). A 0.108 um margin left the M9 pattern no room in pdngen (PDN-0185). Of the
equivalent ways to write the dispatcher's home tests, the one in use synthesizes 22 um2 smaller over the block than
the next, and without it the start was 48.00%.

With the old grid, run 028's grade missed static IR on VDD (3.26%) at slice 1's SRAM, which kept one VDD M5 strap
over its pins. We regenerated the grid on that routed database and ran the same analysis with the same instance
powers:

==============================================================  ========  ========
grid                                                            VDD       VSS
==============================================================  ========  ========
released grid                                                   3.26%     2.92%
SRAM M5 pairs at half pitch, in line with the core's            3.19%     2.26%
and M7 stacks of their own                                      2.73%     2.09%
and three M8 straps in four VDD over the SRAM band              2.55%     2.41%
three pairs centred on each macro, no alignment (in use)        2.29%     2.11%
==============================================================  ========  ========

The SRAM grid need not follow the core's M5 phase, because the core's straps end below the halo and the macro's
start inside it.

The layout
==========

First build
-----------

Both configurations were built from one clean checkout of commit c258cf9 (build folder of its own). Neither
reached a final database:

===============================  ===============================  ===============================
stage                            900 MHz product                  1 GHz grade
===============================  ===============================  ===============================
start utilization                47.91%                           47.91%
placed                           +145.3 ps, 50.04% with spares    +17.7 ps, 50.36%
clock tree and repair            +53.1 / +4.3 ps                  +17.6 / +4.6 ps
global route and repair          overflow 0, +42.3 / +5.0 ps      overflow 0, +19.7 / 0.0 ps
detailed route                   4 router violations              4 router violations
routed repair                    42 cells, 81 nets rerouted       248 cells, 490 nets rerouted
route fix                        failed, 4 violations left        failed, 4 violations left
===============================  ===============================  ===============================

The route fix stage stops with::

   Error: route_fix.tcl, 181 route fix: 4 router violations left

and the same four pins fail in both configurations (5_4_fix_drc.rpt)::

   violation type: Metal Spacing  srcs: net:VDD net:notice_class[101]  on Layer M7
   violation type: Metal Spacing  srcs: net:VSS net:grant_class[5]     on Layer M7
   violation type: Short          srcs: net:VDD net:grant_om[182]      on Layer M6
   violation type: Short          srcs: net:VDD net:grant_class[51]    on Layer M6

With the core down to the die's south edge, the M6 pattern, counted from the core's south edge, put its last pair at
y 129.97 to 130.64, under the north pins (M7, y 130.44 to 130.68). A pin's route then had to run down M7 beside a
supply stack or drop onto the strap. In run 028, 0.54 um higher, the pattern's last pair had stood at y 125.25, so
the top 5 um carried no M6 supply. Commit 14c76b7 counts the M6 pairs from the die's south edge at that old phase,
and its floorplan shows no M6 shape within 0.8 um of the north pins (the M7 stacks end at y 129.56). The supply
analysis of the grid above was made with M6 at that phase.

Second build: the 900 MHz product
---------------------------------

The product was built again in the same build folder, from a checkout of 14c76b7 that was brought forward commit by
commit as the faults below were mended. The stamps follow content, so each stage was built again only when its own
inputs changed, and every stage's inputs are those of commit 4f99cc8:

================================  ===========================================  ======================
stage                             result                                       built at
================================  ===========================================  ======================
start utilization                 47.91%                                       14c76b7
placed                            +147.4 ps, 50.04% with spares                14c76b7
clock tree and repair             +38.7 / +4.8 ps                              14c76b7
global route and repair           overflow 0, +29.6 / +3.8 ps                  14c76b7
detailed route                    0 router violations                          14c76b7
routed repair                     28 cells, 53 nets rerouted, 0 violations     14c76b7
route fix                         nothing to reroute                           14c76b7
hold fix                          1 endpoint, 1 cell, 2 nets, 0 violations     41f7084
final (extracted)                 +49.5 / +1.6 ps, 54.98%                      4f99cc8
spare distance placed / final     23.5 / 24.6 um                               14c76b7 / 4f99cc8
hold cells                        2,810 (884 port, 1,475 scan, 451 functional) 4f99cc8
kit-update ECO                    11 cells added (0.01%), 19 nets rerouted     4f99cc8
================================  ===========================================  ======================

Setup and hold are at SS and FF in ps; the ECO's own timing with the scaled rules gives +42.9 ps and +2.1 ps.
Three faults showed on the way, each mended by a commit of its own.

Hold after extraction (41f7084). The finish stage's extraction gave -0.57 ps of hold at FF on one scan input, from
u_cfg/g_slice[2].om_q[12] QN to g_slice[2].u_intake/pending_valid[2] SI, which the routed repair had reported at
+5.0 ps. Its timer read that QN net at 7.8 fF on a placement estimate, where the extraction gives 5.4 fF. The new
hold fix stage extracts the routed database in a session of its own, times it as the finish stage does, and puts
one hold cell in front of each endpoint under 1 ps at any corner: here one HB1xp67 (24.8 ps of hold estimated,
856.6 ps of setup), 2 nets rerouted with no violation.

The first row's VSS rail (b7394a3). The recorded run of that database failed lvs and grid and could not run ir::

   FAIL  lvs    fail opens: 1 of 88830 nets open: VSS (u_cfg/_2360_/VSS on M1 at 107.055 0.000 um does not reach port VSS)
   FAIL  grid   fail connected/VSS: 1002 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_756/VSS, FILLER_0_2/VSS, ...
   ERROR ir     error drop/VSS: VSS is not in one piece; see the check grid

With the core on the die's south edge, the first row's VSS followpin rail (M1 and M2, y -0.009 to 0.009 um) lies
half below the die, and pdngen placed none of its vias: the floorplan database has no via on it, while the rail on
the north edge keeps its stacks. The finish stage now copies the vias of the next VSS rail (y 0.54 um) onto it.

The copied stacks beside the south pins' routes (4f99cc8). The next recorded run passed lvs, grid and ir, and failed
routing::

   FAIL  routing   fail rules/Metal_Spacing/M3: 2 in routing/violations.txt: VSS and cfg_im_port[28] at 32.913 0.022 um, ...

That south pin's M3 route ends about 45 nm above the die's edge beside the copied VIA23 pad. The finish stage now
leaves out a strap's whole stack where a routed signal wire on M2 to M4 has a point within 0.1 um of the edge and
comes within 0.06 um of the stack's width, as read from a DEF of the routed database. 12 of the 37 stacks are
copied, with the M1-M2 array along the whole rail.

Sign-off of the product and the ECO (``signoff run signoff/NAME.toml --record -j 8``, from the build's checkout at
4f99cc8, both runs side by side):

==========================  =====================  =====================
figure                      frozen design          ECO
==========================  =====================  =====================
verdict                     PASS, 29               PASS, 30
setup WNS at SS             +48.9 ps               +42.9 ps
hold WNS at FF              +2.0 ps                +2.1 ps
clock pin slew at TT        30.3 ps                31.8 ps
IR drop VDD / VSS           2.04 / 1.89%           2.04 / 1.89%
power at TT (workload)      76.1 mW                76.4 mW
port registers, func at SS  43.1 ps                43.5 ps
cells changed by the ECO                           11 added (0.01%)
bench latency               37 edges               37 edges
uniform / rotating          62.415 / 62.794        62.415 / 62.794
==========================  =====================  =====================

The worst setup path of both runs from notice_class[47] to a count register of slice 2's intake. The hold path at
FF is bp_link[34] into slice 4's CM in the frozen design and a macro input of slice 4's SRAM after the ECO.

The release runs (``signoff run signoff/NAME.toml --release -j 8``, on the same build from the same checkout, each
comparing its record) give SIGNOFF PASS for both: the frozen design 30 passed and the ECO 31 passed.

Second build: the 1 GHz grade
-----------------------------

The grade was built again on the same core from a checkout of 41f7084. Its global route stage did not end. After
the stage's hold repair (878 buffers), 630 new cells found their fence full and were placed beyond its edge, and the
incremental route spent over an hour in its rip-up loop (GRT getCongestionNets, seen in a stack trace) before we
stopped it. A full global route in its place, tried outside the flow, could not clear the overflow in 30 iterations.
The fences showed the cause: after the tree's hold repair the west pass-through column, which holds the pt_in bits
and their hold buffers, was 77% full (460 of 597 um2) against the legalizer's 80%, and every other fence 61% or
less. At global route the register tree's south-west branch read about 20 ps later than on the tree stage's
estimates (the clock at g_slice[0].u_cm/bp_q[2] went from 221.7 to 241.9 ps at FF), which is where those bits and
their hold paths lie (hold after global route -33.9 ps, TNS -9,490 ps, 1,640 endpoints in the repair; the first
build had -13.7 ps, TNS -256.7 ps).

The grade's columns were then sized for more room, in checkouts and build folders of their own, side by side:

====================  ==============================================================================================
column fill           result
====================  ==============================================================================================
30% (746 um2)         global placement diverged (GPL-0323, reverted to an iterate with 0.19 overflow) just after
                      the east column's region converged; the spare step then found no register in slice 0
30%, target 0.64      the same divergence
33% (680 um2)         placed +79.2 ps; tree +35.0 / +1.4 ps, west column 69% full (467 um2); global route 0
                      overflowing gcells, no cell outside a fence (83 hold buffers), +15.4 / -9.5 ps; detailed route
                      0 violations; routed repair 295 cells, 589 nets, 0 violations (routed +30.3 / -2.0 ps before it)
====================  ==============================================================================================

Commit aa283ca carries the 33% setting as that build used it, and f692407 corrects only its comment. The build
stopped in the hold fix stage: the extraction put 88 endpoints under 1 ps of hold (worst -6.3 ps, TNS -180.2 ps),
and the stage refuses more than 20, since so many mean that the routed repair missed, not a single estimate::

   Error: hold_fix.tcl, 60 hold fix: 88 endpoints under the margin, which is the routed repair's work, not this stage's

The repair's own report and the extraction disagree: before it the routed database had -2.0 ps of hold (TNS
-8.7 ps), the repair added 290 buffers and reported +6.0 ps (its margin), and after its reroute of 589 nets the
extraction gives -6.3 ps at 88 endpoints, 87 of them D pins, the worst ones notice inputs into the intakes of
slices 4 to 7 (drop_events and the notice buffers' entry and count registers). So the grade has no final database,
no sign-off run and no hold cell count in this release, and release 1.5's grade stays the one signed off.

The gap is in what the routed repair times, not in its reroute. The repair reads the constraints before the
extracted SPEF, and the port budgets take their reference pin (at_mean_arrival) from the clock arrivals at that
moment, which are placement estimates. Read again after the SPEF, as the hold fix and finish stages read them, the
routed database before the repair already had -13.6 ps of hold (TNS -271.8 ps) where the repair saw -2.0 ps, and
the worst path, notice_valid[50] to g_slice[6].u_intake/drop_events[2] D, was -6.3 ps before the repair and after
it: its input delay is referred to u_cm/lo_ptr[9] of slice 4, clocked at 199.2 ps, against 280.6 ps at the capturing
register. Reading the constraints again after the SPEF in the routed repair would answer it; that changes the
repair stage of both configurations and is left for the next build.

Not run on release 1.6: the grade's own checks and sign-off, and the metal-only ECO test on the ECO database.

The function check on this RTL and bench passes (``signoff run signoff/clos_sch.toml --only
lock,design,bench,coverage,mutants -j 3``: lock, design, bench 16 of 16, coverage 100% of lines and 98.9% of
branches, mutants 93.3% of all and 95% of control caught, with the three known survivors 7, 20 and 101).
