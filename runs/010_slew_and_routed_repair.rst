Slew at its causes, scan port buffers, a repair stage on the routed database and the kit update's cost
=====================================================================================================

Run 009's sign-off left 208 pins over the 0.32 ns slew limit at SS and 15 scan outputs without a port buffer. This
record takes the slew misses to their causes, adds the missing buffers, builds the repair stage on the routed
database that both this closure and the kit-update ECO need, and measures what the kit update costs on run 009's
frozen database.

Slew misses by class
--------------------

Each failing pin of run 009's ``slew/func/SS`` report was traced to its net, and the same net was timed again on the
global-route estimates of run 009's ``5_1_grt.odb`` (``estimate_parasitics -global_routing``), where
``repair_design`` had judged it:

=============================  ====  ====  ===========  ================  ================
class                          nets  pins  fanout       slew, estimated   slew, extracted
=============================  ====  ====  ===========  ================  ================
pass-through span              14    25    1            228 to 317 ps     321 to 411 ps
repair buffer, wide fanout     8     97    29 to 72     298 to 318 ps     321 to 370 ps
flop output, wide fanout       4     66    12 to 19     312 to 318 ps     325 to 330 ps
control net, wide fanout       2     20    10 to 40     264 to 318 ps     326 to 341 ps
total                          28    208
=============================  ====  ====  ===========  ================  ================

Every failing net had passed the estimate, most of them by less than 20 ps, so ``repair_design`` left all of them
alone. The pass-through spans are INVx1 cells that drive one load 63 to 96 um across the core, from the middle to
the stage-2 column (``u_pass/_1559_``, 277 ps estimated and 411 ps extracted). The wide fanouts are placement's
repair buffers (``u_ring/place9232``, BUFx10 with 72 loads), dispatcher flops that drive their own fanout of 12 to
19 (``offer_q``, ``port_matched``), and two CM-stage controls (``lo_free[5]``, ``central_grant[11]``). On the wide
fanouts the estimate missed by 2 to 20%, on the spans by up to 48%.

Two changes follow. ``repair_design`` at global route now takes the limits with a margin (``-slew_margin 25
-cap_margin 20``), which catches every net of the second to fourth classes and the spans that came within 25% of
the limit. The spans that the estimate misses by more are left to a repair on the extracted parasitics after
detailed route, the stage described below.

Scan port buffers
-----------------

Placement buffers every switching port before global placement, and the scan chains are stitched afterwards, so
``scan_out`` met the last flop of its chain directly (``scan_in`` happened to reach a hold buffer first). The
stitching now ends by giving each of the 32 scan ports a BUFx2 at its pin, which legalization places with the rest.
The scan flush of the stitched placement still passes (16 chains, 781 shifts) and still fails with one scan input
cut.

A repair stage on the routed database
-------------------------------------

Run 008's attempt at a repair after detailed route made the router count 1,016,906 violations at 30% of its first
round. Three short runs on run 009's ``5_route.odb``, each stopped at 40% of the router's first round, found the
cause:

===  ==============================================================  ==============================
run  session before ``detailed_route``                               violations at 30%
===  ==============================================================  ==============================
A    read the routed database, nothing else                          0
B    as A, with ``global_route -start_incremental`` and               0
     ``-end_incremental``
C    as A, with ``extract_parasitics``                               1,053,374
===  ==============================================================  ==============================

Extraction rewrites the session's wires without the router's patches, and the router then finds every net of the
design in violation. Run 008's attempt and the first version of the new stage both extracted in the same session
that they routed in. Locking, legalization and the incremental global route were not at fault.

The route stage now writes the database first and then extracts it into ``5_route.spef``. The repair stage
(``flow/clos_sch/repair.tcl``, with procedures in ``flow/clos_sch/routed.tcl``) reads the routed database and that
SPEF, repairs slew and capacitance with a 10% margin, then setup, then hold with a 2 ps margin, locks every cell that
the repair did not add or resize, legalizes the others, takes the wires off every net that touches a changed cell or
whose terminals changed, updates those nets' guides by the incremental global route and runs the detailed router.

The first full trial, on run 009's routed database (5 threads), added 312 slew buffers and 1 hold cell and resized 15
cells, 342 in all, and routed 528 nets. Its router stopped in the third round with DRT-1231 on a pin of an untouched
net (``g_slice[3].u_disp/request_q[56]/D``), with no new cell within 2 um of that flop and with the flow's one-site
padding kept in legalization. A second ``detailed_route`` in the same session went on from the first one's wires
instead of the database. The router therefore runs in sessions of its own (``flow/clos_sch/route_details.tcl``): the
repair session writes ``5_3_repair_placed.odb``, and a router session that stops on DRT-1231 takes the wires off
the named pins' nets and exits, and the next round starts. A third round would take the wires off every net and route
from the guides. The trial then finished in its second round:

=====  ============================================  =====================================  =========
round  router rounds, violations                     result                                 time
=====  ============================================  =====================================  =========
1      4,173, 116, stop on DRT-1231                   one net's wires taken off              37 min
2      4,174, 116, 70, 2, 2, 0                        0 violations                           34 min
=====  ============================================  =====================================  =========

Each round's first pass visits the whole die, as in a full route, and takes most of the time. The DEF of the repaired
database against the routed one: of 79,837 nets that both have, 79,583 kept every wire and via, 254 changed, of
which 55 were not among the 528 marked nets (the router moved neighbours, and the one net of the restart), and 327 nets
are new.

Kit update on the frozen database
---------------------------------

``scripts/kit_update.py`` derives the update from the installed kit (``make kit-update``). It reads the typical
Liberty of every Vt, bans every sequential cell of the SLVT libraries and, in each Vt, the smallest cell whose
function is XOR2, XNOR2, a majority of three (either polarity) or a full adder, found from the ``function``
strings and not from names. It arrives at the 32 SLVT flops and latches and at XOR2xp5, XNOR2xp5, MAJIxp5 and FAx1
in L, R and SL, 44 cells. It writes the kit's ``setRC.tcl`` and ``rcx_patterns.rules`` with every capacitance of
M2 to M5 times 1.1, and compares them with the kit's files::

    rules  M2     331 of  331 capacitances scaled, ratio 1.10000 to 1.10000, 0 other values changed
    rules  M3     416 of  416 capacitances scaled, ratio 1.09999 to 1.10001, 0 other values changed
    rules  M6       0 of  562 capacitances scaled, 0 other values changed
    PASS: capacitance x1.1 on M2 to M5 within rounding, nothing else changed

The comparison fails on a copy with one M6 value scaled as well (``tests/cases/rcx_scale_m6.py``).

Run 009's frozen ``6_final.odb`` was extracted with the scaled rules and timed in both modes at the three corners,
each corner in a session of its own with the SDC's own derates, as sign-off times it. With the kit's rules the same
sessions give sign-off's figures (+40.1 ps setup at SS, 208 slew pins):

=====  ======  =======================  =======================  ===============
mode   corner  setup WNS, kit / scaled  hold WNS, kit / scaled   slew pins
=====  ======  =======================  =======================  ===============
func   SS      +40.1 / +14.2 ps         +13.5 / +14.2 ps         208 / 792
func   TT      +192.2 / +186.3 ps       +5.7 / +6.4 ps           30 / 68
func   FF      +273.0 / +268.2 ps       +0.7 / +1.6 ps           54 / 63
shift  SS      +4,883 / +4,852 ps       +20.7 / +20.1 ps
shift  FF      +5,365 / +5,348 ps       +2.2 / +3.0 ps
=====  ======  =======================  =======================  ===============

No endpoint fails in either mode. The worst setup path at SS, the enable of a bitmap clock gate in slice 6's intake,
loses 26 ps. Hold gets no worse, because the added capacitance slows the data more than the clock. The update adds
slew misses just over the limit, the worst moving from 411 to 415 ps. A repair session on the scaled parasitics,
with the steps and margins of the repair stage, added 442 cells and resized 31, 473 instances or 0.6% of the 79,061
placed cells, against 337 for the same repair on the kit's parasitics. The 5% budget is about 3,900 instances, so no
extra margin is built into the frozen design for the update. The new cells of those sessions were not legalized or
routed, so the ECO itself will count a few more.

Hold at FF
----------

The closest hold paths at FF in run 009's sign-off run are functional paths between units: the config builder's
``om_q`` into slice 3's ``saturation_count`` (+0.7 ps), ``im_port_q`` into slice 3's ``link_matched`` (+1.7 ps) and
slice 6's sweep address into its SRAM (+2.2 ps). Global-route repair had left them at its 5 ps margin on the route's
estimates. The update moves them by +1 ps or less. The repair stage on the routed database now repairs hold with a
2 ps margin on the extracted parasitics, which took 1 hold cell on run 009's database and 41 in runs/011.
