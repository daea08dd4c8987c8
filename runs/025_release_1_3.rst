=======================================================================
Run 025: release 1.3, occupancy reads, enable writes and the signal RC
=======================================================================

Release 1.2 left three faults, each with a failing case. At one notice per port per cell time a ring read of an
occupancy counter took an RMW cycle that an arrival needed, so 24 reads of one IM's counters dropped 16 notices. An
enable read in the ring cycle after an enable write returned the new word even when a core reset then ended the
write with the error flag. And the kit update scaled only the layer capacitances of M2 to M5, not the averaged
signal wire that the placement estimate uses for every signal net. This run mends all three (rtl 57d6c35 and
ca615ae, kit update b527dc5), adds the two failing cases to the bench, and builds and signs off the three
configurations again from one clean checkout.

The changes
===========

The intake's event selection now puts a waiting read last: it takes only a cycle in which no decrement or arrival
waits, ends on the first event of its counter word that leaves stage 2 (answering with that event's count), and gets
the error flag after 32 cycles without either. A read of a missing class answers 0 at once. The register bus carries
the error flag back to the ring node. On the ring side a read of an enable word that is being written gets the old
word until the core has answered, and an enable write waits for the core's answer through a core reset instead of
ending at once with the error flag, since only the answer says whether the core took the word.

The bench's ring run now reads IM 3's counters at the full notice rate (every port one notice per cell time, 64
grants in every cell time) and the core_reset run sweeps a core reset over an enable write and a read of it. On the
release 1.2 RTL (ed0d044):

======================================================  ======================================  ==================
check                                                   release 1.2                             this run
======================================================  ======================================  ==================
drops after 24 reads of words with traffic              16                                      0
drops after 24 more reads of classes 2 and 3            40 (24 more)                            0
reads of words without traffic at full load             8 answered 0 without the flag           8 error flags
read beside an enable write cut by a core reset         new word returned at 34 of 41 points    old word at all 41
writes ending with the error flag / taken               31 / 10                                 25 / 16
======================================================  ======================================  ==================

Synthesis counts 68,871 cells, 791 more than release 1.2 (the wait counter, the snoop compare and the answers).

The build
=========

The clone of 1a99ba5 was built with ``make -j2 -k gds eco grade-build`` in an empty build folder, and the later
commits (bench, documents, the route fix stage) were pulled into it before sign-off. They change no stage input
except the route fix, which wrote the product's database unchanged (same 6_final.odb hash).

Flow figures, in ps, setup WNS at SS / hold WNS at FF after each stage's repair, beside run 024:

================  ==================  ==================  ==================  ==================
stage             product             product, run 024    grade               grade, run 024
================  ==================  ==================  ==================  ==================
clock tree        +21.0 / +4.1        +35.6 / +4.1        +31.8 / +4.5        +39.7 / +3.9
global route      +0.9 / +5.0         +20.3 / +2.7        +20.4 / +5.1        +27.2 / +5.0
routed, before    +22.5 / -4.1        +34.8 / -2.7        +32.1 / -5.3        +56.2 / -2.3
its repair
final, extracted  +22.2 / +1.9        +37.9 / +2.6        +26.3 / +1.5        +56.2 / +3.9
================  ==================  ==================  ==================  ==================

The product's worst path after global route was the core reset tree from the synchronizer's second stage to a
dispatcher's clock-gate enable (+0.9 ps); the routed repair left +22.2 ps. The grade's routed repair changed 586
cells; with the signal wire now estimated at the updated capacitance, the grade's placement and repairs close
against the same wire load that sign-off extracts.

Router violations
=================

The grade's detailed route ended with two markers after 60 iterations, and its routed repair kept them::

    violation type: Lef58EolKeepOut
        srcs: net:g_slice\[7\].u_intake/ram_read_data\[27\] net:g_slice\[7\].u_intake/ram_read_data\[28\]
        bbox = (178.2430, 125.6880) - (178.2430, 125.7120) on Layer M4

The flow did not stop on them, and sign-off's routing check would have failed. The global route had sent bit 27 of
slice 7's SRAM output up to M5 in the gcell column over the macro's east edge, so the router ran a wrong-way M4 jog
past the pins of bits 28 and 29. A new stage after the repair (5_4_fix) routes the nets of every marker again, with
the nets on the same macro's pins within 1.5 um and with a guide over the macro's pin edge moved one gcell out.
Rerouting only the three nets, or the 33 nets without the moved guide, left the same two markers; with the guide
moved, the 33 nets routed with 0 violations in 7.9 minutes and the grade's timing was unchanged.

Sign-off
========

The three configurations were signed off from this build with ``--record -j 8`` at commit 1542021, and again as
releases (``--release -j 8``, each with its own ``--out``) at commit 0d14e3b, which adds the recorded figures and the
bench's snoop reads of every IM (runs/bench_mutants.rst)::

    SIGNOFF PASS clos_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS clos_sch_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS clos_sch_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The release runs::

    SIGNOFF PASS clos_sch: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS clos_sch_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS clos_sch_eco: 31 passed; not applicable: antenna, levels, faults

each with ``PASS record`` (19 of 19, 19 of 19 and 20 of 20 items). The product's and the grade's release runs ran side
by side, then the ECO's beside the metal-only tests.

Figures of the recorded runs (ps unless marked), beside run 024:

=========================================  ====================  ====================  ====================
figure                                     frozen                ECO                   grade
=========================================  ====================  ====================  ====================
setup WNS at SS / TT / FF, func            +22.2 / +196 / +280   +12.9 / +191 / +276   +26.3 / +216 / +280
  run 024                                  +36.5 / +190 / +270   +29.4 / +184 / +266   +56.2 / +210 / +266
hold WNS at SS / TT / FF                   +13.7 / +6.6 / +1.9   +14.1 / +6.6 / +2.1   +16.6 / +7.6 / +1.5
  run 024                                  +11.1 / +6.6 / +2.1   +7.6 / +4.9 / +2.3    +18.7 / +10.7 / +3.9
IR drop VDD / VSS, %                       2.58 / 2.36           2.58 / 2.36           2.86 / 2.62
clock pin slew at TT                       27.1                  28.9                  42.1
port registers at SS, func / shift         41.0 / 71.0           42.1 / 71.7           44.6 / 178
placed cells / hold cells                  81,974 / 2,907        81,984                84,788 / 6,346
power at TT, mW                            75.3                  75.5                  85.1
=========================================  ====================  ====================  ====================

The worst setup path of every configuration is the core reset tree from the synchronizer's second stage to clock-gate
enables, whose enable is the reset or a write (the bitmaps of slice 0 in the frozen design, a dispatcher's OM choice
in the ECO, the bitmaps of slice 7 in the grade). The ECO took the frozen design from -2.6 ps at SS with the scaled
extraction to +12.9 ps with 10 added cells (0.01%) and 18 rerouted nets, and left no banned cell. Every register lies
within 25 um of a spare module (23.2, 23.2 and 24.3 um on the final databases). The mutants group caught 90% of all and
95% of control mutants; the new survivor (the snoop's class select) got a better test before the release runs.

Metal-only tests
================

``make metal-eco-test`` ran as one target on this release's ECO database, beside the ECO's release run, with 4
threads. The planted patches still apply to this RTL.

=================  ================================================================  =====================================
change             result                                                            sign-off (logic, timing, layout, decks)
=================  ================================================================  =====================================
enable             one spare NOR2 (spare_ring_nor2_3), 5 nets rerouted, no flop,     SIGNOFF PARTIAL, 22 passed, 0 failed
                   0 router violations, nothing added, moved or resized
register           spare_s4r2_sdfh_1 on chain 8 (core_clk), 8 spare gates, 24 nets   SIGNOFF PARTIAL, 22 passed, 0 failed
                   rerouted, scan-input hold estimates 23.9 and 12.1 ps, flush
                   passed with 73 unused spare flops left out
parity             stopped as designed: "the change needs 13 xnor2 spares, and gate
                   g13 at (105.51, 54.39) um (nearest module s4r1) finds no free
                   xnor2 within 25 um"
=================  ================================================================  =====================================

Release 1.2 mapped the first change onto a NAND2 and an inverter; this RTL's next-state logic of global_en has
another shape, and one NOR2 now serves.

What was not run
================

- The bench's latency run measures eight notices of one IM from reset only, where the IM's grant pointers are
  distinct; after other traffic the last of the eight can wait about 61 edges (specification, section Latency). This
  run did not change that.
- No run separated the effect of the scaled signal wire estimate on the grade (fewer hold cells, less setup margin)
  from that of the RTL change.
- The recorded runs used the bench of 1542021; the snoop reads of every IM came into the bench before the release
  runs, which passed with it.
- Release 1.2's pending concern about a pin without access points (DRT-1231) is unchanged; the route fix stage handles
  end-of-line markers at a macro's pin edge, the only kind seen so far.
