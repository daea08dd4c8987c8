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
