=========================================================================
Run 022: spare cells in every configuration, and release 1.2's sign-off
=========================================================================

Release 1.1 carried no spare cell. This run adds 37 spare-cell modules to the placement stage
(flow/clos_sch/spares.tcl), so the product's frozen database, its kit-update ECO and the 1 GHz grade all carry them,
and builds and signs off the three configurations from one clean checkout. The RTL, the constraints, the limits, the
die, the macros, the pins and the pin order are release 1.1's.

The distance check
==================

Every register must lie within 25 um (Manhattan) of a module. The check (scripts/spare_distance.tcl) failed three
times on this run's own placements before the modules were placed as they are now. Each attempt was a clean build of
the placement stage from its committed scripts.

========  ==========================================================  ===============  ============================
attempt   module placement                                            largest (um)     where
========  ==========================================================  ===============  ============================
1         rounds on global placement, cells laid out at the points   26.4 product,    slice 0's intake module split
                                                                      26.8 grade       by 9 um along the hold strip
2         as 1, module rows kept clear of the macros and every       25.6 product     a dispatcher register
          other fence                                                                  moved by legalization
3         as 2, placed once more from the legal register places      23.9 product,    a CM register of slice 7,
                                                                      25.0 grade       south of the ring fence
4         as 3, with a local search on the largest distance          23.9 product,
                                                                      23.2 grade
========  ==========================================================  ===============  ============================

In attempt 1, the centre of slice 0's intake module lay in the hold strip beside SRAM 0. The cells that the module's
rows put inside that fence joined its group at legalization (place.tcl gives each ungrouped cell the fence it stands
in), and the legalizer spread them 9 um down the strip. In attempt 2, the module points were right for the registers
as global placement left them, but legalization moved registers by up to 2 um after the modules were placed. In
attempt 3, the grade's ring node module, which must stay inside its fence, was left serving the CM registers south of
the fence, because the module of slice 6's lowest band was pushed out of the fence to its north edge. The local search
moved the grade's slice 7 modules towards that corner in eight steps of 0.5 um.

Largest register distance to a module, by database (scripts/spare_distance.tcl):

=======================  ==========  ==============================================================
database                 largest     register and module
=======================  ==========  ==============================================================
product, placed          23.9 um     u_cfg/g_slice[2].om_q[13] (46.4, 127.3), module s1r3
product, final           24.7 um     u_pass/stage2[260] (192.6, 66.8), module pel
ECO                      24.7 um     the same
grade, placed            23.2 um     g_slice[7].u_cm/bp_q[6] (174.0, 3.1), module ring
grade, final             24.3 um     u_pass/stage2[251] (192.8, 65.5), module pel
=======================  ==========  ==============================================================

The pass-through modules moved by a few um after placement, in the clock tree's legalization, where the columns fill
with tree and hold buffers. The modules are not locked after placement, so a later stage may still move them; the
final check holds them to the bound on every final database.

The reset pin in shift mode
===========================

The first recorded run of the frozen design failed one item::

    FAIL  slack        35 of 36 items passed, 704 s
            fail hold/shift/FF: -0.004629 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D;
            1 of 22550 endpoints miss, by 0.004629 ns in all

Release 1.1 had +0.2 ps there. In shift mode the raw core_rst_n pin is a synchronous input, timed from the mean
clock arrival, and with the spares in place the tree put the first synchronizer stage on a leaf 50 ps after the mean
at FF (0.2346 ns against 0.1851 ns). The routed repair's hold step put no HB4 cell on the pin, since one costs about
100 ps at SS and the pin's 555 ps bound had 28 ps (flow) or 30 ps (sign-off). The kit-update ECO's reset-pin step,
which moves the pin's LVT buffers to RVT, reached only -2.5 ps in its own timing, so the ECO would have failed the
same item.

The routed repair now puts a BUFx2 ahead of a reset pin's first stage while the pin's shift hold at FF is short of the
routed margin and its bound keeps 20 ps at SS. On the failing database, in the flow's timing:

=========================  ===========  =============  ==============
cell ahead of first stage  hold at FF   bound at SS    note
=========================  ===========  =============  ==============
none                       -4.8 ps      +28.0 ps       as built
input buffer to RVT        -2.2 ps      +18.3 ps       the ECO's step
BUFx2 LVT                  +6.4 ps      +4.2 ps        too little left for the kit update
BUFx2 SLVT                 +5.0 ps      +8.6 ps        chosen
=========================  ===========  =============  ==============

The kit update costs this path about 7 ps at SS (the ECO's timing read 21.4 ps of bound against the flow's 28.0), so
the LVT buffer would have left the ECO without setup. The grade's pin is on the early clock and has far more hold,
so the step does nothing there. The product's repair, its finish, the ECO and both sign-off runs were made again
from the commit with the step (7d04342), in the same checkout; every earlier stage's stamp was unchanged, so those
stages were not run again. The grade's routed repair was not run again either: its stamp names the changed script,
but the step leaves its pin alone, which was not confirmed by a rebuild.

With the step, the frozen design's flow timing read +10.1 ps of setup at SS (the bound, against +30.7 ps before) and
+2.4 ps of hold at FF. The sign-off run passed its slack check, 36 of 36 items. The kit update takes about 10 ps from
the bound (the ECO's scaled timing of the frozen database read +0.4 ps).

Sign-off runs
=============

All from the build of this run, in one checkout (commit 7d04342 for the product and the ECO, 64148ec for the grade,
whose stages 7d04342 does not change). Each was ``signoff run signoff/NAME.toml --record -j 8``.

==============  ==========================================  ==================================================
configuration   verdict                                     failed item
==============  ==========================================  ==================================================
clos_sch        SIGNOFF PASS, 29 passed                     none (the first run, before the reset-pin step:
                                                            hold/shift/FF -4.6 ps on core_rst_n)
clos_sch_eco    SIGNOFF FAIL, slack 35 of 36                setup/func/SS -0.217 ps, core_rst_n to
                                                            u_core_reset.first_stage D (the 555 ps bound)
clos_sch_1ghz   SIGNOFF FAIL, 29 passed, clocks failed      slew/func/TT and slew/shift/TT 60.493 ps (at most
                                                            60) at u_core_reset.first_stage CLK, 2 pins
==============  ==========================================  ==================================================

From the frozen design's run, against runs/021: setup WNS at SS +9.2 ps (+30.0), at TT +169.0 (+183.4), at FF
+254.9 (+266.6); shift setup +4.920 ns (+4.931); hold at FF +2.4 ps (func +1.7, shift +0.2), at TT +4.4 (+5.8), at
SS +6.3 (+13.9); IR VDD 2.58% (2.59%), VSS 2.37% (2.37%); power 75.4 mW (75.4); port registers 44.0 ps from the mean
at SS in both modes (45.2 in func, 49.2 in shift); clock pin slew 38.5 ps (38.1); utilization 55.06% (54.57%);
81,304 placed cells (80,270). The setup loss at SS is the reset-pin buffer on the core_rst_n bound. The other moves
are within a few ps, as a new placement gives.

The grade's run gave setup +50.7 ps and hold +5.1 ps as its worst figures (release 1.1: +36.2 and +4.3), 84.8 mW,
and 11,545 um2 of cells; its check lines passed except clocks. A second run of it, made to record it with the slew
rows pending, was killed by the kernel's out-of-memory killer and emptied the report folder, so its IR drop, port
register and per-corner figures were not kept. The ECO's router was killed twice the same way while two sign-off runs
ran beside it; it needs about 13 GB. No release run was made.

The ECO changed 7 cells of 81,304 (0.01%) and rerouted 13 nets, with 0 banned cells left. The kit update's
capacitance took the core_rst_n bound from +10.1 ps (frozen, the flow's extracted timing) to +0.4 ps in the ECO's
scaled timing, and sign-off read -0.2 ps. The ECO's reset-pin step acts on hold alone and left it. The grade's
clock slew rose with the spares because its early clock net, four levels above the reset synchronizer's leaf,
serves a different set of buffers in this placement. Neither was fixed: both need the tree stage built again
(about two hours a configuration before sign-off).

Hold cells by path group
========================

``make hold-cells`` (scripts/hold_cells.tcl) counts every cell that repair_timing -hold inserted, inside units too,
and gives each to one group: a cell fed from an input port is a port cell, one whose loads are all scan inputs fed
from a flop is a scan cell, and every other one is functional. It fails on a copy of the database with the hold cells
taken out (tests/cases/strip_hold_cells.tcl).

==================  ===============  ===============  ===============
group               grade 1.1        grade 1.2        product 1.1
==================  ===============  ===============  ===============
port inputs         3,930            3,864            928
scan, QN to SI      2,460            2,462            1,372
functional          1,173            1,110            678
all                 7,563 (9.0%)     7,436 (8.7%)     2,978 (3.7%)
==================  ===============  ===============  ===============

The grade's cells are all BUFx2_ASAP7_75t_R and the product's HB4xp67_ASAP7_75t_R. Of the grade's port cells 2,150
sit on pt_in and 1,341 on the notice inputs, and of its functional cells 1,083 sit in the intakes. Release 1.1's
figure of 6,581 counted only the cells at the top level of the netlist, which missed 982 inside units. This is the
input to a later area and power recovery; nothing was changed for it.

Port registers in run 020
=========================

Run 020 read the product's port-register distance from the mean clock arrival as 49.2 ps (frozen) and 49.7 ps (ECO)
against 45.2 and 45.6 ps in runs 014 and 021. Each sign-off report holds that figure per mode. Release 1.1's reports
give 45.2 / 45.6 ps for port_skew/func/SS/core_clk (limit 55.6 ps) and 49.2 / 49.7 ps for port_skew/shift/SS/core_clk
(limit 500 ps), which is also the report's summary figure port_skew_ns. Run 020 quoted the shift figure, or the
summary, against the functional one. Between e4da58c and 59d2da7 nothing that the product's sign-off reads changed.
Run 020's own report no longer exists, so the match rests on the values, which agree to 0.1 ps in both
configurations. In this run both modes read 44.0 ps for the frozen design.
