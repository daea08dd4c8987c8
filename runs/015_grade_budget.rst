=====================================================
Run 015: the product's databases timed for the grade
=====================================================

Before the 1 GHz grade got a floorplan or flow of its own, we timed the product's databases of release 1.0 (run 014)
with the grade's constraints (core_clk at 1.000 ns and the grade's port budgets, constraints/clos_sch_budgets.tcl) and
the updated kit's RC: the placed database on the scaled RC estimates with ideal clocks, the tree database on the scaled
estimates with propagated clocks, and the routed database on its SPEF extracted with the scaled rules. Each ran in a
session of its own at SS in func mode (``flow/clos_sch/path_classes.tcl``, 4 threads), which takes the worst path of
every endpoint and sorts it into a class by its start and end. Nothing in the layout changed.

Shortfall by class
==================

Worst slack in ps at SS, with the failing endpoints in brackets.

=========================================  =============  ==============  ================
class                                      placed, ideal  tree, estimate  routed, scaled
=========================================  =============  ==============  ================
reset tree (core reset sync to flops and   +60.2          -67.2 (104)     -56.1 (58)
bitmap clock-gate enables)
counter read-modify-write (into the SRAM)  +177.7         -14.2 (2)       -57.7 (2)
notice port to clock-gate enable           +233.4         -5.8 (1)        -31.4 (1)
other port paths                           +170.0         +15.2           +18.2
config_builder (CM grants to grant regs)   +109.0         +24.9           +8.8
all-to-all exchange (dispatcher and CM)    +169.3         +75.9           +83.1
other clock-gate enables                   +260.9         +86.0           +50.2
intake, dispatcher, CM inside the unit     +136.7         +83.3           +72.4
pass-through                               +163.7         +145.6          +163.5
register bus (ring node side)              +342.7         +335.0          +266.8
reset pins (555 ps bound)                  +491.5         +124.6          +21.7
all endpoints                              +60.2          -67.2 (107)     -57.7 (61)
=========================================  =============  ==============  ================

At 1 GHz the routed product fails 61 endpoints by at most 58 ps, in three classes. Every class had at least 60 ps to
spare at placement, and all of the loss came with the clock tree and the hold repair that follows it.

Where the placement slack went
==============================

The worst reset path after the tree (routed database, build/budget/product_routed_paths.rpt)::

    399.0 ^ u_core_reset.second_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    469.2 ^ u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...   eight buffers of the reset net ...
   1234.1 ^ g_slice[6].u_intake/g_bitmap[52].u_bitmap_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   1257.8 ^ g_slice[6].u_intake/g_bitmap[52].u_bitmap_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -46.8   library setup time
    -56.1   slack (VIOLATED)

The tree builder balances the registers behind a clock gate with the ungated ones, so it clocks the gate earlier by
the delay of the gate and of the two buffers that it puts under every gated net, even one of four flops. The gate's
clock pin sees the edge about 140 ps before the registers do, and the reset synchronizer's second stage, one register
among 10,810, happens to sit late in the tree (399 ps against a mean of 337 ps). The same early gate clock costs the
notice port paths into the entry gates 137 ps.

The other loss is the hold repair. The SRAM needs 50 ps of hold at every pin, and the port inputs arrive with no
outside delay, so the tree stage put HB4xp67 delay cells on those paths. A delay cell sized for hold at FF takes 110 to
180 ps at SS. The worst counter path carries two of them, 292 ps in all, and the worst notice path one of 122 ps::

    1032.1 v g_slice[7].u_intake/_3140_/Y (OAI21x1_ASAP7_75t_R)
    1145.7 v g_slice[7].u_intake/hold12402/Y (HB4xp67_ASAP7_75t_R)
    1192.2 v g_slice[7].u_intake/_3142_/Y (OA211x2_ASAP7_75t_SL)
    1371.6 v g_slice[7].u_intake/hold12403/Y (HB4xp67_ASAP7_75t_R)
    1376.0 v g_slice[7].u_intake/u_ram.u_sram/wdata_in[8] (fakeregfile_64x64)

The same path starts on s2_hit, an SDFHx1 with 18 loads and 155 ps from clock to output, because the flow keeps
every scan flop at the size that synthesis mapped. At 900 MHz the product lost the same 125 ps between placement
(+171 ps) and the tree (+46 ps), in the same two ways.

What the grade does about it
============================

- Reset tree: the synchronizer's second stage takes its clock four tree levels above its leaf, about 180 ps earlier.
  Its only inputs are the first stage and the scan chain, which keep most of a cycle.
- Notice port to clock-gate enable: clock gates of few registers lose the buffers under them and take their clock from
  the nearest register leaf, so that they see the edge with the registers. Their registers then see it one gate delay
  later.
- Counter read-modify-write: the hold repair runs against the grade's period, which keeps delay cells off paths with
  too little setup slack, and scan flops may take a stronger LVT size.
- Raw reset pins: the product ECO's step to RVT goes into the grade's routed repair.

No class needs an RTL change by these figures, and the exchange, the pass-through and the register bus need no guide.
