=====================================================
Run 026: release 1.4, home pairs in the dispatchers
=====================================================

Release 1.3 measured eight notices of one IM arriving together only from reset, where the IM's grant pointers are
distinct. After port 7 of an IM had sent one notice to each OM in turn, every grant pointer of that IM named port 0,
eight notices arriving together were matched three per cell time, and the last grant left 52 edges after its notice,
against the 37 of requirement 2 (design review row B4). This run changes the dispatcher so that the bound holds after
any traffic, adds such groups to the bench, and builds and signs off the three configurations again from one clean
checkout.

The changes
===========

The RTL went through four commits, each answering a case on the model or a report of the flow:

=========  ==========================================================  ===============================================
commit     change                                                      reason
=========  ==========================================================  ===============================================
eb76bb7    the grant and accept pointers set by a rotation per IM      first plan for B4
1b53cb3    each link and port keeps its pointer, and the rotation's    review rows D1 to D8: with the bare rotation a
           home pair (link r, port R + r) comes first unless a         port was never offered a link (case (c)) and a
           starving port holds the pointers                            starving port froze the rotation (case (e))
0e0a6e8    a home pair leaves the grant and accept pointers            review row E3: with only LO(5, 3) and LO(5, 6)
                                                                       open, port 2 of IM 0 got 4 grants in 1,200
                                                                       cell times (case (f))
32bca96    the rotation on a gated clock                               the build of 0e0a6e8: the path from the
                                                                       rotation to accept_link_om was the worst of
                                                                       both grades after global route
=========  ==========================================================  ===============================================

On the model the home pairs grant eight notices of one IM within 32 edges from reset and after traffic, against 52
under release 1.3's rules, and no notice of 2,033 in groups on distinct cycles waits longer than a lone notice of its
phase (61 under release 1.3's rules). The pointer study's other loads are in the specification, section Study
results, and in model/study.txt. The bench's latency run measures groups after traffic in every IM and phase, and its
starvation run got case (f) (runs/bench_mutants.rst).

Size and starting utilization
=============================

================================  ===========  ===========  ===========  ===========
synthesis                         release 1.3  1b53cb3      0e0a6e8      32bca96
================================  ===========  ===========  ===========  ===========
cells                             68,871       74,403       75,111       75,644
cells of one dispatcher           3,893-3,900  4,560-4,580  4,663-4,750  4,688-4,753
cell area at scan size, um2       9,680        10,165       10,215       10,280
starting utilization              47.33%       49.70%       49.90%       50.17%
================================  ===========  ===========  ===========  ===========

The first build of eb76bb7 (65,852 cells) sized a smaller die from its area, whose M9 grid no longer fitted
(PDN-0185), and which would have moved the pins and the bump feed points, so the outline is now fixed at release
1.2's 468 rows in both grades (c2059be). The floorplan check then reports 50.17% against the 47% target::

    FAIL starting utilization 50.17 %: 50.17 % against 47 % (listed in signoff/pending as floorplan_starting_utilization)

The die is within 84 um2 of the 25,700 um2 limit, so no 3:2 outline inside the limit starts below about 50.0%. The
gated rotation clock itself adds eight clock gates. The other 525 of the 533 cells that 32bca96 adds to 0e0a6e8 come
from the mapping of the changed dispatcher, which we did not take apart. We
tried to make the home pairs cheaper. One dispatcher synthesized alone with the flow's speed script gave 476 um2 for
release 1.3, 542 um2 for 1b53cb3, and 559 um2 when the home pair was fed to the arbiter as its pointer instead of
muxed after it, since that put the choice in front of the arbiter. With Yosys's area-oriented mapping the same two
RTL versions gave 455 and 529 um2, so the growth is in the logic itself and not in the mapping. The miss is listed
in signoff/pending.

The first build
===============

The build of 0e0a6e8 (``make -j2 -k gds eco grade-build`` in an empty build folder) was stopped after global route.
Its worst setup path in both grades ran from the rotation, a plain-clock flop, through about 100 loads of buffering
into the ACC logic and accept_link_om or accept_link_port. The rotation's clock came 62 ps (product) and 154 ps
(grade) after the gated accept registers' clock::

    464.8  464.8   clock network delay (propagated)
           464.8 ^ g_slice[5].u_disp/rotation[0]$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_L)
    ...
    310.5 1310.5   clock network delay (propagated)
                              -2.2   slack (VIOLATED)

The product kept +9.2 ps after its global-route repair and the grade -2.2 ps. The rotation now sits behind its own
clock gate, which opens at reset and at the edges ending phases 0 and 5, the only edges at which it can step
(32bca96). The product's global-route repair also left hold at -19.1 ps at FF, on scan paths in slice 6's dispatcher
and on slice 5's configuration registers, after legalization moved its hold buffers by up to 20 um.

The build
=========

The clone of 32bca96 was built with ``make -j2 -k gds eco grade-build`` in an empty build folder, synthesis included,
in about 1 h 55 min (a CI dry run and the bench runs shared the machine for the first half of it). Later commits change
documents, the pointer study and signoff/pending only.

Flow figures, in ps, setup WNS at SS / hold WNS at FF after each stage's repair, beside run 025:

================  ==================  ==================  ==================  ==================
stage             product             product, run 025    grade               grade, run 025
================  ==================  ==================  ==================  ==================
placement         +157.6 (ideal)                          +22.0 (ideal)
clock tree        +58.4 / +4.1        +21.0 / +4.1        +21.6 / -1.8        +31.8 / +4.5
global route      +38.3 / +1.9        +0.9 / +5.0         +21.1 / +4.1        +20.4 / +5.1
routed, before    +57.8 / -10.2       +22.5 / -4.1        +14.7 / -7.9        +32.1 / -5.3
its repair
final, extracted  +49.2 / +2.1        +22.2 / +1.9        +14.2 / +2.3        +26.3 / +1.5
================  ==================  ==================  ==================  ==================

The product's routed repair changed 17 cells and rerouted 34 nets, the grade's 388 cells and 773 nets, both with no
router violation, so the route fix stage had nothing to do. The kit-update ECO found no banned cell and added 8 cells
(0.01%) with 15 nets rerouted.

The product's worst path is now a notice input to an entry clock gate of slice 4's intake. The dispatcher's path from
the rotation to accept_link_om, which the gated clock lifted, keeps +62.8 ps in the product and is the ECO's worst
(+38.1 ps). The grade lost 12 ps on its worst path, the core reset tree from the synchronizer's second stage to a
bitmap clock gate of slice 5's intake, as in release 1.3. The denser core also spreads the grade's clock tree: its
clock pin slew rose from 42.1 to 50.6 ps and its port registers from 44.6 to 48.1 ps from the mean arrival, both
under their limits (60 and 50 ps).

The spare-cell distance check passes in the product (24.7 um placed, 24.8 um final) and fails in the grade by
0.1 um, on the placed and the final database::

    registers: 10907, largest distance to a module 25.1 um, g_slice\[3\].u_disp/accept_ptr\[13\]$_SDFFE_PP0P_ at (70.7, 36.6) to module s2r0
    FAIL 1 registers lie more than 25.0 um from every spare module

The placement stage's own search ended at 24.45 um from the modules' points; legalization then moved s2r0's cells,
and the check measures from their mean. The miss is listed in signoff/pending. The fix, a search that measures from
the legalized cells, changes the placement of both grades and was not built in this run.

Sign-off
========

The three configurations were signed off from this build with ``--record -j 8`` at commit 32bca96, and again as
releases (``--release -j 8``, each with its own ``--out``) at commit 1442157, which adds the recorded figures, the
pictures and the grade's pending row::

    SIGNOFF PASS clos_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS clos_sch_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS clos_sch_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The release runs::

    SIGNOFF PASS clos_sch: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS clos_sch_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS clos_sch_eco: 31 passed; not applicable: antenna, levels, faults

each with ``PASS record`` (19 of 19, 19 of 19 and 20 of 20 items). The product's and the grade's release runs ran side
by side, then the ECO's beside the metal-only tests.

Figures of the recorded runs (ps unless marked), beside run 025:

=========================================  ====================  ====================  ====================
figure                                     frozen                ECO                   grade
=========================================  ====================  ====================  ====================
setup WNS at SS / TT / FF, func            +49.4 / +200 / +283   +38.1 / +195 / +280   +14.2 / +218 / +278
  run 025                                  +22.2 / +196 / +280   +12.9 / +191 / +276   +26.3 / +216 / +280
hold WNS at SS / TT / FF                   +17.0 / +8.3 / +2.1   +17.3 / +7.7 / +2.0   +18.3 / +11.1 / +2.3
  run 025                                  +13.7 / +6.6 / +1.9   +14.1 / +6.6 / +2.1   +16.6 / +7.6 / +1.5
IR drop VDD / VSS, %                       2.59 / 2.37           2.59 / 2.37           2.87 / 2.62
clock pin slew at TT                       24.4                  25.9                  50.6
port registers at SS, func / shift         35.5 / 64.2           36.2 / 65.2           48.1 / 191
placed cells / hold cells                  88,528 / 3,059        88,536                91,276 / 6,144
power at TT, mW                            75.9                  76.2                  85.3
=========================================  ====================  ====================  ====================

Our own checks on this build: the floorplan check (12 passed, starting utilization listed), the four-state reset
check, the scan flush on the placed and the final netlists, the kit-update cell reports and the spare distance pass
in the product, each with its failing case. In the grade the same checks pass except the spare distance above.

``make metal-eco-test`` on this release's ECO database was started after the product's release run, beside the
ECO's. Its first planted change (an enable in rtl/ring_core_side.sv) took one spare NOR2, added and removed no
register, and was routed, finished and extracted; its sign-off run with the base layers frozen (``--only
logic,timing,layout,decks``) had not ended when this record was written, and changes 2 and 3 were not reached. The
metal-only stage is therefore not shown to work on this release's database.
``make views`` wrote the ECO's hand-off views and ``make GRADE=1ghz views`` the grade's on this build, both without
error. No run compared them with a neighbour's integration.
