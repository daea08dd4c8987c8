=====================================================================================
Run 029: release 1.6, the pointer rule's starvation limits and the starting utilization
=====================================================================================

Release 1.5 moved the grant and accept pointers on every first-iteration accept, a home pair and a refused accept
too, with STARVE_LIMIT at 2. That made the listed starvation limits worse than the figures given for them (design
review row B8): on the pointer study's 300 sparse-link loads 19 had a pair waiting 190 cell times or more (release
1.4: 5), and cases (a) and (f) waited 7 and 11 cell times against 5 and 9. The starting utilization was still
50.01% against 47% (row B7). This run mends the pointer rule in the RTL, adds the starvation checks to the bench,
moves the core out to the die edges with a supply grid of its own for the SRAMs, and builds the three
configurations again from one clean checkout.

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
analysis of the grid above was made with M6 at that phase. That build has not been routed yet.

Not run, because no final database exists: the recorded and release sign-off runs of the three configurations,
the kit-update ECO, our own checks on the final databases, and the metal-only ECO test. The released layout of
release 1.5 stays the one signed off.

The function check on this RTL and bench passes (``signoff run signoff/clos_sch.toml --only
lock,design,bench,coverage,mutants -j 3``: lock, design, bench 16 of 16, coverage 100% of lines and 98.9% of
branches, mutants 93.3% of all and 95% of control caught, with the three known survivors 7, 20 and 101).
