=====================================================
Run 028: release 1.5 on core margins of 0.54 um
=====================================================

Release 1.5's netlist takes 10,241 um2 of cells at scan size and 1,873 um2 of SRAM, and the core of the outline fixed
at RTL freeze (191.70 x 126.36 um, 2.16 um inside the die on every side) starts it at 50.01% against the 47% target.
Two attempts had missed: other outlines within the 25,700 um2 die limit (none starts below about 50.0%) and release
1.5's smaller pointer rule (about 7 um2 per dispatcher). The margin takes 1,393 um2 (5.4%) of the 25,616 um2 die,
while the target would need about 730 um2 less logic in the old core (490 um2 for the one point that the check
allows), a sixth of the dispatchers. This third attempt takes the core out towards the die edge instead.

Where the core may lie
======================

The die stays 3,630 sites by 484 rows (196.02 x 130.68 um), so the pins keep their edges, order and spans, and the
M9 columns and their bump feed points keep their positions. Three rules bound the core:

- The rows stay on the M2 grid, whose tracks repeat every 0.27 um from the die origin, so the south margin is a whole
  number of rows.
- The core's west edge stays on the 0.108 um step at which the sites meet the M1 and M3 tracks.
- The mirrored macros, flush with the core top, land their M4 pins on tracks only when the core top is 0.024 um
  modulo 0.048 um. With whole rows below it, that leaves the die edge or 2.16 um (eight rows) under it.

==============================================  ====================  ============  ============
margins (west and east, south, north)           core, um              core, um2     start
==============================================  ====================  ============  ============
2.16, 2.16, 2.16 (release 1.5)                  191.70 x 126.36       24,223        50.01%
0.108, 0.27, 2.16                               195.80 x 128.25       25,112        48.24%
0.54, 0.54, 0 (this run)                        194.94 x 130.14       25,369        47.75%
==============================================  ====================  ============  ============

With the north margin kept, even a one-track margin elsewhere starts above the one point that the floorplan check
allows, so the macros now stand on the die's north edge. The floorplan reports::

   die 196.020 x 130.680 um, core 194.940 x 130.140 um, 482 rows
   cell area 10240.8 um2 (scan size), macro area 1872.6 um2
   start utilization 47.75 %

The change sets the die directly (3,630 sites by 484 rows) and the three margins in the floorplan settings
(0.54, 0.54 and 0 um), derives the core from them, and stops the floorplan when the core top would put the macro pins
off the M4 tracks or the rows off the M2 grid. It was made on a working branch (commits 4ed58cb for the floorplan and
c0b3756 for the grade's columns below), which the repository's history does not hold, because the layout is not
signed off.

The pins are placed from the slice spans and the free tracks between the supply straps, which both follow the core,
so every pin keeps its edge, layer, span and order but moves along its edge: up to 1.97 um on the north and south
edges, 2.18 um for the pass-through and 2.82 um for the ring pins. The chip takes the positions from the new LEF
abstract.

The product
===========

Built from a checkout of commit 4ed58cb on the same synthesized netlist (`make gds`, 8 threads). Stage reports,
against run 027's build of the old core:

==================================  =====================  =====================
stage, setup/hold WNS at SS/FF      core margins 0.54 um   run 027
==================================  =====================  =====================
placement (ideal clocks)            +171.5 ps              +213.2 ps
placed HPWL                         531,619 um             535,728 um
clock tree and repair               +45.4 / +4.8 ps        +64.6 / +2.7 ps
global route and repair             +8.3 / +5.0 ps         +18.7 / +4.8 ps
global route wire length            820,073 um             831,670 um
routed repair                       64 cells, 128 nets     28 cells, 52 nets
detailed route                      0 violations, 21 min   0 violations, 31 min
final (extracted)                   +20.4 / +2.0 ps        +29.8 / +2.0 ps
spare distance placed / final       24.2 / 24.6 um         23.0 / 23.3 um
hold cells                          3,346                  3,561
==================================  =====================  =====================

Every own check of the frozen design passed on this build (kit reports, four-state check and its failing case, scan
flush, floorplan check and its three failing cases, spare distance, hold cells, pin order). The units keep their
slices as before (intakes 75 to 94% of their cells in their own slice, dispatchers 38 to 69%).

The 1 GHz grade
===============

The grade's first build on the new core placed at +51.4 ps and closed the tree at +19.9 / +4.6 ps, but its global
route ended with 356 overflowing gcells (87 on M2, 148 on M4, 93 on M6), every one of them in the west pass-through
column (x under 10 um, y from 30 to 100 um)::

   Total          2897854       1195466           41.25%             8 /  6 / 356
   [WARNING GRT-0115] Global routing finished with congestion.

That column holds stage 1 of the pass-through with its port buffers and, in the grade, about five plain hold buffers
on each pt_in bit. The 2.16 um margin had left the pins' wires a strip without cells in front of the column. The
stage was stopped after 55 minutes. The fix gives the grade's columns that width back: their fill goes from 45% to
37.5% (commit c0b3756), which widens each column by about 1.6 um. The product's columns stay at 45%, since its
delay-cell hold repair puts one cell on most pt_in bits and its global route had no overflow.

==================================  =====================  =====================  =====================
stage, setup/hold WNS at SS/FF      columns at 45%         columns at 37.5%       run 027
==================================  =====================  =====================  =====================
placement (ideal clocks)            +51.4 ps               +30.3 ps               +60.6 ps
clock tree and repair               +19.9 / +4.6 ps        +20.1 / +3.8 ps        +18.4 / +4.2 ps
global route overflow               356 gcells             0                      0
global route and repair             stopped                +16.5 / -2.9 ps        +24.0 / +4.8 ps
routed repair                                              272 cells, 542 nets    206 cells, 408 nets
detailed route                                             0 violations, 24 min   0 violations
final (extracted)                                          +27.9 / +4.2 ps        +56.2 / +4.9 ps
spare distance placed / final                              22.9 / 22.9 um         22.6 / 22.4 um
hold cells                                                 6,806                  6,415
==================================  =====================  =====================  =====================

The one hold miss left after the global-route repair (-2.9 ps) was closed by the routed repair, which aims 6 ps above
zero in the grade. Every own check of the grade passed on this build, with the same failing cases as the product's.

Sign-off
========

The recorded runs (`signoff run signoff/NAME.toml --record -j 8`) were made on these builds from the branch's checkout.
The frozen design's first recorded run started while the pin order view was still being written and failed only its
rebuilt check (no file build/clos_sch/views/pin_order.rst). It was run again once the own checks had finished.

==========================  ===============  ===============  ===============
figure                      frozen design    ECO              1 GHz grade
==========================  ===============  ===============  ===============
verdict                     PASS, 29         PASS, 30         FAIL (ir), 29
setup WNS at SS             +19.8 ps         +9.2 ps          +27.9 ps
hold WNS at FF              +2.0 ps          +2.1 ps          +4.2 ps
IR drop VDD / VSS           2.93 / 2.63%     2.93 / 2.63%     3.26 / 2.92%
clock pin slew at TT        34.1 ps          35.2 ps          28.7 ps
power at TT (workload)      75.7 mW          75.9 mW          85.2 mW
cells changed by the ECO                     16 added, 0.02%
==========================  ===============  ===============  ===============

The grade misses the static IR limit on VDD::

   FAIL  ir           1 of 2 items passed, 1260 s
           fail drop/VDD: 3.2643 % (at most 3), 22.8 mV at g_slice[1].u_intake/u_ram.u_sram (29.074, 116.76)

Its other checks passed. The product's VDD drop also rose, from 2.58% to 2.93%, at the same SRAM. The macros now
stand 2.16 um higher, on the die's north edge, while the M9 columns and the bump rows under them stay where they
were, and the M8 straps follow the core top. The SRAM band's supply therefore meets the grid differently, and the
grade's SRAMs draw 2.22 mW each against the product's 2 mW. The grid needs to be laid out again for this core (its
M8 straps held at their old rows, or more M7 stacks on the SRAMs) before the layout can be signed off.

Result
======

The third attempt brings the start to 47.75%, within the target's one point, and the frozen design and its ECO pass
sign-off on it. The 1 GHz grade fails static IR on VDD (3.26% against 3%), so the flow keeps the released layout with
the 2.16 um margins and its 50.01% start, and the target stays listed in signoff/pending. The release runs and the
metal-only ECO test were not run on the new layout. Next: lay out the supply grid for the new core, then build and
sign off all three configurations again.
