Clock trees and post-tree repair
================================

Run on the placed database of run 002 with ``flow/clos_sch/cts.tcl`` (``make cts``), OpenROAD with 8 threads, slow and
fast Liberty loaded together as corners SS and FF. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``)
and the trees use LVT buffers (BUFx12 at the root, BUFx8 and BUFx12 below). The SRAM clock pins are taken off
``core_clk`` before the tree is built and each is hung on the leaf net of the nearest ungated intake register of its
own slice afterwards. The functional SDC is then read again with ``::clock_tree_built`` set, so the port budgets count
from the mean arrival, and timing is repaired at SS and FF together with a hold margin of 15 ps.

The tree builder found 3,208 register sinks and 699 clock gates on ``core_clk`` and built one subtree under each gated
clock, 3,052 buffers in all.

First two attempts
------------------

Both stopped in the legalization after hold repair::

    [ERROR DPL-0017] cannot place instance u_pass/stage1\[225\]$_DFF_P_.
    [INFO DPL-0034] Detailed placement failed on the following 81 instances:
    [INFO DPL-0035]  hold19389
    [ERROR DPL-0036] Detailed placement failed.

Hold repair adds about 11,000 buffers, and every new cell was put into the fence that it landed in. The pass-through
inputs need chains of four to six BUFx2 each (the stage 1 column is clocked later than the mean arrival that the
input budget counts from), and those chains overfilled the ``pass_west`` fence until a stage 1 flop no longer fitted.
After fences were filled only to 80%, the 81 buffers that then had to stay outside the west column were more than the
legalizer's default 27 um from a free site. The fix is in ``flow/clos_sch/corners.tcl``: new cells join a fence only
while it is below 80% full (with the one-site padding counted), a hold buffer that finds its SRAM strip full joins the
nearest fence with room, and the legalizer may search 60 um across and 30 um up or down. The third attempt also wrote
no database, because the clock report stopped on an option that this OpenSTA lacks (``report_clock_skew -setup_only``),
and legalizing the hold buffers had left three pass-through paths 110 ps short. The stage now writes its database
before its reports and repairs setup once more after the hold buffers are legalized.

Result
------

From ``build/clos_sch/4_cts.rpt`` (placement parasitics, propagated clocks)::

    after the tree: setup WNS 140.5 ps TNS 0.0 ps (SS), hold WNS -52.5 ps TNS -53656.9 ps (FF)
    after repair:   setup WNS 4.5 ps TNS 0.0 ps (SS), hold WNS 6.0 ps TNS 0.0 ps (FF)
    core_clk SS: mean latency 343.0 ps, 289.7 to 392.3 ps, farthest register 53.4 ps, farthest port register 53.4 ps
    core_clk FF: mean latency 199.7 ps, 169.4 to 225.7 ps, farthest register 30.3 ps, farthest port register 30.3 ps
    ring_clk SS: mean latency 212.5 ps, 197.3 to 224.2 ps, farthest register 15.2 ps, farthest port register 15.2 ps

==========================  =========  ==========  ========  ==========  =============
state                       setup WNS  setup TNS   hold WNS  hold TNS    cell area um2
==========================  =========  ==========  ========  ==========  =============
placed, ideal clocks        +188 ps    0           --        --          9,725
after the tree              +140 ps    0           -52.5 ps  -53,657 ps  --
after hold repair           -110 ps    -125 ps     +6.0 ps   0           --
after the last setup pass   +4.5 ps    0           +6.0 ps   0           11,311
==========================  =========  ==========  ========  ==========  =============

The worst setup paths are now the pass-through inputs, ``pt_in`` through six hold buffers into stage 1 (4.5 to 21 ps).
The SRAM clock pins arrive 362 to 400 ps at SS, 20 to 57 ps after the mean, because the leaves nearest the macro pins
are among the latest. That gives the write pins some useful skew but costs hold buffers on every SRAM input.

The farthest port register sits 53.4 ps from the mean at SS, within 5% of the period (55.6 ps) but not within 30 ps.
Hold repair added 11,082 buffers and 6% of cell area, a large part of it on the pass-through inputs and on the scan
data inputs, which are timed in both modes.
