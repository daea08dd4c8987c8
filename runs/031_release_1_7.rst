===============================================================
Run 031: release 1.7, shared links in turn and the grade's tree
===============================================================

Release 1.7 mends two faults of release 1.6 (design review rows B9 and B10) and builds all three configurations
again from one checkout. Ports of one IM that share a link were not served in turn, and the 1 GHz grade's clock
tree brought 52 port registers 52.6 ps after the mean arrival at SS, against 50 ps.

Ports that share a link
=======================

The pointer study's share loads hold every LO but LO(0, 0) off and keep two class-0 cells waiting at the ports of
the load. Release 1.6's rules, from model/study.txt (2,000 cell times from cell time 40)::

    five ports of IM 0
      release 1.6 rules                      500, 500, 500, 250, 250             250    8     8 fail
    the same and port 0 of IMs 1 to 7
      release 1.6 rules                      63, 42, 31, 51, 63                   32   96    64 fail
    all 64 ports
      release 1.6 rules                      31, 31, 31, 31, 31, 31, 32, 32        2  112    72 fail

The home pairs went ahead of the grant pointer in every match, and a home pair moves the pointer only when the
pointer names the home port. Alone on the LO, link 0's home port ran through ports 0 to 7, the link granted it in
five matches of eight, and the pointer waited at port 3 through the home turns of ports 0, 1 and 2, so the three
round-robin picks of every eight matches went to those ports.

Three rules were screened on the model before the RTL. Each gives equal shares on the three loads. Throughput from
empty, eight sets of random port phases (floors 62.01 and 62.70):

===============================================  ====================  ====================
rule                                             uniform 100%          rotating
===============================================  ====================  ====================
home pairs only after a calm match               56.48 to 57.03        56.48 to 57.02
home pairs only while no port starves, limit 2   62.29 to 62.37        62.62 to 63.45
home pairs only while no port starves, limit 3   62.45 to 62.56        62.85 to 63.50
release 1.6                                      62.38 to 62.49        62.79 to 63.48
===============================================  ====================  ====================

The rule in use counts a port as left out when the CM refused its first-iteration accept, or when it had V while a
link of its IM served another port, sets STARVE_LIMIT to 3, and lets the home pairs count only while no port of the
IM is starving (f986556). A first form counted every port with V. The bench's study loads are loaded behind closed
links, and the generator stopped on it::

    AssertionError: starve of IM 0 moved before the links opened

so a port that only bp_link holds, while no link of its IM is matched, does not count.

============================================  ============  ============  ==========
figure (model)                                release 1.6   release 1.7   limit
============================================  ============  ============  ==========
share loads (gap, cell times)                 8, 96, 112    5, 40, 64     8, 64, 72
share loads (largest spread)                  250, 32, 2    0, 0, 1       2
eight-port groups, reset and after traffic    32, 32        32, 32        32
full notice rate                              37            37            37
uniform and rotating from empty (lowest set)  62.38, 62.79  62.45, 62.85  62.01, 62.70
random permutations                           55.4 to 56.0  54.2 to 54.4  about 54
sparse loads with a pair at 190 or more       6             2             10
sparse loads with a pair over 40              11            3             20
cases (a), (f), (g)                           5, 9, 8       5, 5, 8       5, 9, 15
============================================  ============  ============  ==========

The bench's starvation run got the three loads (500 cell times each, bb1840b). On release 1.6's RTL it fails::

    MISMATCH at 35928.700 ns: starvation_share_five: IM 0 ports' grants differ by 64 (port 1 126, port 3 62), limit 2
    MISMATCH at 46928.700 ns: starvation_share_twelve: port 1 goes 96 cell times without a grant, limit 64 (3 of 12 ports over)
    MISMATCH at 62608.700 ns: starvation_share_all: port 44 goes 112 cell times without a grant, limit 72 (46 of 64 ports over)

and on release 1.7's it passes::

    starvation_share_five: IM 0 grants by port 100 100 100 100 100, spread 0, limit 2
    starvation_share_five: IM 0 longest gap by port 5 5 5 5 5, longest 5 (port 0), limit 8
    starvation_share_twelve: IM 0 grants by port 13 13 13 12 12, spread 1, limit 2
    starvation_share_twelve: IM 0 longest gap by port 40 40 40 40 40, longest 40 (port 0), limit 64
    starvation_share_all: IM 0 longest gap by port 64 64 64 64 64 64 64 64, longest 64 (port 0), limit 72

All twelve bench runs pass (16 of 16 items; uniform 62.495 and rotating 63.007 grants per cell time on the RTL), and
lock, design, coverage and mutants pass on the same RTL. The GNT and ACC logic lost its claimed-pointer terms, and
the synthesized netlist starts at 47.75% against 47.91%.

The grade's clock tree
======================

At the tree stage of release 1.6's placement the grade's port registers, counted as sign-off counts them (2,755 on
core_clk, the registers that input paths end at or output paths start from), stood up to 56.1 ps after the mean
arrival at SS. The stage report had counted registers within three cells of a port (1,489) and read 53.2 ps. Every
register over 50 ps sat below one net, that of clkbuf_5_27__f_core_clk_regs. The leaf-gate step had hung eleven
notice entry gates of slices 5 and 6 on it (ICGx3, 2.1 fF per clock pin) beside its 21 leaf buffers, so its slew at
SS reached 80.5 ps, the buffer took 55.5 ps and its leaves about 50 ps, against about 38 and 37 ps elsewhere.
Slice 0's grant registers stood 49 ps early.

The entry gates of each net now get a copy of the net's driver, fed from the net above and placed among them
(d56adf2). In the grade the stage then measures its port registers at SS with a margin of 40 ps: the two buffers
above the leaf of a late register become BUFx24, and the leaf of an early register gets a delay buffer ahead of it
(96e65b2 moved the margin into the grade's settings). The stage report counts port registers as sign-off does. On
release 1.6's placement (tree stage only):

=====================================  ==============  ==============
grade, tree stage                      before          after
=====================================  ==============  ==============
farthest port register, SS             56.1 ps         39.3 ps
farthest port register, TT             41.4 ps         29.5 ps
farthest port register, FF             34.0 ps         27.2 ps
setup WNS at SS after repair           35.0 ps         18.3 ps
hold WNS at FF after repair            1.3 ps          2.9 ps
register clock pin slew at TT          41.0 ps         41.0 ps
=====================================  ==============  ==============

The product's tree is unchanged (its 4_cts.odb came out byte for byte the same).

The build
=========

``make -j2 -k signoff THREADS=8 SIGNOFF_FLAGS='--record -j 8'`` on a clean checkout of ca2726d with an empty build
folder (make exit 0 after 202 minutes). Stage figures:

==================================  ===========================  ===========================
stage                               product                      grade
==================================  ===========================  ===========================
start utilization                   47.75%                       47.75%
placed, WNS at SS                   +185.8 ps                    +81.1 ps
tree (after its repair)             +66.9 / +5.0 ps              +16.9 / +4.7 ps
tree, farthest port register, SS    40.8 ps                      37.2 ps (12 delay buffers,
                                                                 9 gate drivers)
global route (after its repair)     +28.9 / +4.1 ps, overflow 0  +22.9 / +4.7 ps, overflow 0
detailed route                      0 violations (1,357 s)       0 violations (1,418 s)
routed, before repair               +60.3 / -3.7 ps              +32.9 / -1.3 ps
routed repair                       43 cells, 85 nets            311 cells, 619 nets
hold fix stage                      nothing to repair            nothing to repair
final                               +60.3 / +2.0 ps              +32.8 / +4.7 ps
spare distance, placed and final    23.5 / 23.5 um               23.6 / 23.6 um
hold cells                          2,950 of 87,760              6,781 of 91,003
==================================  ===========================  ===========================

Sign-off
========

The make ran the sign-off command on each configuration with ``--record -j 8``::

    SIGNOFF PASS clos_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS clos_sch_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS clos_sch_eco: 30 passed; not applicable: antenna, levels, faults, record

and exited 0, with signoff/pending empty. Our own checks in the same make passed: the kit-update cell reports, the
four-state reset check, the scan flush on the placed and final netlists, the floorplan check (starting utilization
47.75%), the spare distance on the placed and final databases, each with its failing case, and the pin order.

==========================  ===============  ===============  ===============
figure                      frozen design    ECO              1 GHz grade
==========================  ===============  ===============  ===============
setup at SS / TT / FF       +60.3 / +213.4   +32.8 / +209.9   +32.8 / +221.5
                            / +292.9 ps      / +290.8 ps      / +274.6 ps
hold at FF / TT / SS        +2.0 / +5.0      +2.1 / +6.1      +4.7 / +10.5
                            / +11.6 ps       / +10.4 ps       / +14.9 ps
port registers at SS        43.4 ps (55.6)   44.0 ps (55.6)   44.2 ps (50)
clock pin slew at TT        32.8 ps          35.3 ps          44.3 ps
IR drop VDD / VSS           2.04 / 1.90%     2.04 / 1.90%     2.28 / 2.10%
power at TT (workload)      75.6 mW          75.9 mW          85.1 mW
cells placed                87,760           87,778           91,003
bench latency               37 edges         37 edges         37 edges
uniform / rotating          62.495 / 63.007  62.495 / 63.007  62.495 / 63.007
==========================  ===============  ===============  ===============

The ECO added 18 cells (0.02%) and rerouted 34 nets, with no banned cell. The ECO stage times the frozen database
with the update's RC at +32.8 ps before it changes anything, on a path from the core reset synchronizer's second
stage to the enable of the register bus gate in the ring node. The grade's worst setup path runs from the rotation
of slice 0's dispatcher to a port field of its accepted pairs. Its port registers, against 52.6 ps on release 1.6,
stand at most 44.2 ps from the mean arrival at SS (g_slice[3].u_cm/bp_q[1]); the tree stage had put them at 37.2 ps,
so routing took 7 ps of the 10 ps left to it.

The mutant run in the frozen design's sign-off passed (28 of 30 and 18 of 20 caught) but left a new survivor in the
starvation guard, which the bench then answered (runs/bench_mutants.rst).

Release runs and the metal-only ECO test
========================================

The frozen design's release run (``signoff run signoff/clos_sch.toml --release -j 8``, own ``--out``), on a clean
checkout of 0ab2a33 with the build linked, gave::

    SIGNOFF PASS clos_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's and the grade's release runs were made on the same build from clean checkouts of 8d71540, which adds
the ECO's recorded figures::

    SIGNOFF PASS clos_sch_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS clos_sch_1ghz: 31 passed; not applicable: antenna, levels, faults

Each compared its figures with runs/signoff.csv and gave the recorded slacks (ECO +32.8 ps setup and +2.1 ps hold,
grade +32.8 ps and +4.7 ps). A first grade release run at 0ab2a33 was stopped before its end, because that checkout
was updated to 8d71540 while it ran.

``make metal-eco-test`` on the ECO database of this build (checkout of 8d71540) did not run to its end. Its first
change (the enable's reset value) was mapped as before::

    changed cones:    1
      reg u_ring.u_core.global_en$_SDFF_PP1_ D
    spare gates:      1 nor2
    metal eco: g0 nor2 on spare_ring_nor2_0 at (168.86, 17.95) um

but both times the stage's reroute of the changed nets was killed by the kernel's out-of-memory killer in the
router's first passes (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:14039996kB``), reported by
the stage as ``Error: metal_eco.tcl, 617 detailed route failed in round 1``. The two release runs and a mutant run
were using the rest of the machine's 47 GB. Run alone, the stage rerouted 5 nets with no router violation and the
change passed its sign-off groups::

    SIGNOFF PARTIAL clos_sch_metal (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The second change (the register change, which takes a spare flop) and the third (spares out of reach) were still
running when the session ended, so the test as a whole has no result on this database.

Open
====

- The first row's VSS rail reaches the straps through 9 of 37 via stacks in the product and 10 in the grade.
- Case (a) of the pointer study waits 5 cell times, its limit. Sparse-link loads 39, 107 and 172 hold a pair 183
  to 200 cell times (row E4).
- Hold stays thin at FF: +2.0 ps in the frozen design and +2.1 ps after the ECO.
