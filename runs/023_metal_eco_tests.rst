===========================================================
Run 023: the metal-only ECO stage on three planted changes
===========================================================

The stage (``make metal-eco CHANGE=tests/cases/NAME.patch``, specification, section Metal-only ECO) ran on a copy of
this release's ECO database, taken at 23:51 from the build of runs/022, before the routed repair gained its reset-pin
step. That database carries core_rst_n's shift hold miss, which the ECO's own step had only brought to about -1 ps.

Development database
====================

Before the release database existed, the stage was built on release 1.1's ECO database with the spare modules placed
into it and its 74 spare tie nets left unrouted. Three findings changed the stage there. A purely structural
comparison of the cones found 263 changed cones for the enable change, because synthesis maps the whole ring node
again, and asked for 1,984 spare gates; cones with the same inputs and the same function are now taken as unchanged,
which leaves one. A planted change that the workload bench can see fails sign-off's power and ir checks, which run
that bench on the final netlist, so the planted changes keep the bench passing (16 of 16 on their RTL). OpenSTA
passes no clock edge through a clock gate whose SE is held at 1, so the stage's shift hold estimate leaves scan_en
free, and it loads the FF corner alone, because with both corners loaded the RVT hold cells dropped out of every path.

Change 1: the reset value of an enable register
================================================

metal_change_enable: global_en resets to 0 and loads only while the ring is out of reset. From build/clos_sch/metal_eco/
metal_change_enable/patch.rpt and 8_metal.rpt::

    reshaped cones:   262 (another structure, the same values)
    changed cones:    1
      reg u_ring.u_core.global_en$_SDFF_PP1_ D
    added registers:  0
    spare gates:      1 inv, 1 nand2
    gates:    2 new, flops 0 new, sinks 1 rewired
              g1  spare_s6r0_inv_2    (157.41, 30.64) um, module s6r0
              g0  spare_ring_nand2_2  (165.89, 12.82) um, module ring
    reroute:  7 nets in 1 rounds, router violations 0
    kept:     cells added, moved or resized 0, removed 0

The register was matched by name without its type suffix and kept its released flop, so no spare flop was used. The
router was killed twice by the out-of-memory killer beside the release builds and routed on its third start
(1,696 s). ``signoff run signoff/clos_sch_metal.toml -D change=metal_change_enable --only logic,timing,layout,decks
--out build/signoff/metal_change1 -j 4`` gave SIGNOFF FAIL, 21 passed::

    PASS  equiv        6 of 6 items passed, 241 s
    PASS  frozen       4 of 4 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  rtl          6 of 6 items passed, 778 s
    FAIL  slack        35 of 36 items passed, 954 s
            fail hold/shift/FF: -0.000959 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D

Structure, placement, crossings, grid, electrical, parasitics, corners, macros, power, ir, routing and drc passed
too. The one failed item is the start database's own miss, on a path that the change does not touch. The change was
not made again on the ECO database with the reset-pin step, which itself misses the reset pin's setup bound by
0.2 ps (runs/022).

Change 2: a new register
========================

metal_change_register: the cell timer registers sweep_done_all once before notice_ready takes it. On the development
database the stage took spare_s5r2_sdfh_1, clocked it from clknet_leaf_265_core_clk_regs, put it into chain 10 after
g_slice[6].u_intake/g_bitmap[43].nonempty_bits[1] (chain 10 then held 701 flops), and put spare_s5r2_buf_0 ahead of
the next flop's scan input, whose estimated shift hold at FF was 4.6 ps (16.9 ps with the buffer). The scan flush
passed on that database before the route with the stage's chain report (16 chains, 73 unused spare flops left out).
After the route the stage's own timing check stopped it::

    SS func  setup WNS    -3.9 ps TNS      -9.4 ps     6 failing
    metal eco: timing is not met after the reroute; no spare rewiring repairs it

A new NOR2 had been wired to the root of the reset tree, 40 um away. The stage now wires a new load to the nearest
buffer of such a tree. That version was not routed, and change 2 was not run on the release database: its route was
stopped to free memory for the sign-off runs of runs/022.

Change 3: more spares than lie within reach
===========================================

metal_change_parity: notice_ready also waits for even parity of the phase strobes. ``make metal-eco-test-short`` on
the release database stopped the stage as designed, and the target's check of the message passed::

    metal eco: the change needs 13 xnor2 spares, and gate g11 at (120.58, 38.48) um (nearest module s5r1) finds no
    free xnor2 within 25 um, where 2 lay free before the change

Open
====

- Change 1 on the database with the reset-pin step, and change 2 on the release database with its sign-off run and
  scan flush. ``make metal-eco-test`` has not run end to end. Each route takes 30 to 35 minutes on 4 threads and
  needs about 13 GB, and each sign-off run about 40 minutes.
