Global route, the scan enable tree and repair
=============================================

Run on the database of run 003 with ``flow/clos_sch/global_route.tcl`` (``make grt``), OpenROAD with 8 threads,
corners SS and FF, routing layers M2 to M7 (clocks M4 to M7) with the platform's 0.25 layer adjustment.

First attempt
-------------

The first global route of the clock-tree database converged after about 20 extra rounds with no overflow::

    after global route: setup WNS -97.9 ps TNS -253.5 ps (SS), hold WNS -3.5 ps TNS -28.9 ps (FF)
    M2 54.1%  M3 56.5%  M4 48.8%  M5 32.4%  M6 41.1%  M7 12.9%   overflow 0

The incremental reroute after ``repair_design`` and legalization then stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (102, 3) usage=65535 limit=3300

A usage of 65535 is a wrapped counter, not congestion. The stage now routes the whole design again whenever the
incremental reroute stops.

The same run showed ``[WARNING GRT-0281] Net scan_en has a large fanout of 11341 terminals``. The placement repair had
not buffered it, because ``repair_design`` skips a net that case analysis holds constant, and ``scan_en`` is held at 0
in the functional SDC (at 1 in shift). On placement estimates its slew at the flops was 59 ns against the 320 ps limit.
With the case lifted for the repair alone, ``repair_design`` builds a tree of 513 buffers and no slew, capacitance or
fanout violator is left. Done on global-route estimates, that repair ran for over ten minutes without an end, so the
tree is now built first, on placement estimates, and legalized before the route.

Second attempt
--------------

With the scan enable tree in place the route no longer converged in 30 rounds. The wire length grew from 1.06 to 1.15
mm and 134 overflowing gcells were left, every one of them in the north-west corner (x 0 to 30 um, y 100 to 130 um), in
the pocket west of slice 0's SRAM that holds that slice's north port registers, its RMW logic and the hold buffers of
its SRAM inputs::

    M2 4  M3 51  M4 25  M5 26  M6 51  M7 15     total overflow 172 (5 H / 7 V at most on one edge)
    [ERROR GRT-0116] Global routing finished with congestion.

Routing now goes on with ``-allow_congestion`` and the stage report counts the overflowing gcells, so that the detailed
router decides whether that corner closes. This is the pocket that the review found overfilled (R5), now with about
150 hold buffers per SRAM on top of its logic.

With the overflow allowed, the routed estimates of the second attempt read::

    after global route: setup WNS -643.6 ps TNS -9013.1 ps (SS), hold WNS -22.0 ps TNS -183.5 ps (FF)

against -97.9 ps in the first attempt, while the same database on placement estimates, scan enable tree included,
reads +29.1 ps. The loss therefore comes with the route around the congested corner, not with the tree. The repair
that follows (``repair_design`` inserted 101 buffers in 58 nets, then setup and hold) was still running when this
record was written.

A scratch session on the same database, with three routing rounds instead of 30, read -114.3 ps and named the paths.
The twenty worst but one are pass-through inputs into stage 1, each through the hold chain that run 003 added::

    pt_in[505] (in)                          26.5   991.1
    hold19473/Y (BUFx2_ASAP7_75t_R)          74.2  1065.3
    hold16314/Y (BUFx2_ASAP7_75t_R)          86.5  1151.7
    hold19474/Y (BUFx2_ASAP7_75t_R)          97.5  1249.2
    hold9313/Y  (BUFx2_ASAP7_75t_R)         110.8  1360.0
    hold16315/Y (BUFx2_ASAP7_75t_R)         106.9  1466.8
    u_pass/stage1[505]$_DFF_P_/D             17.5  1484.3   required 1370.0, slack -114.3

The input budget leaves these registers a window of about 430 ps at SS (1,111 ps less 610 ps of input delay, 33 ps of
uncertainty and 40 ps of setup), while hold at FF needs about 50 ps (hold time, 8 ps of uncertainty and our 15 ps
margin), which costs 150 to 250 ps at SS in BUFx2 cells. Five buffers fit the window only while they sit next to the
flop. Once the west column was full they were placed up to 52 um away, and with the wire between them each buffer
takes 75 to 110 ps. The one other path in the list is an intake notice counter in slice 3 (-42 ps).

The fix belongs before the route: room for the hold chains inside the stage 1 column, or hold cells that give the FF
delay in less SS delay, and a hold margin no larger than the extraction error. We stopped here to report rather than
try settings, and the running stage was left to finish its repair.
