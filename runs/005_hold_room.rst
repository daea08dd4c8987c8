Room for hold chains, scan enable tree in placement
===================================================

Run on a netlist synthesized again from commit dd18517 (the ring node change since run 002), with ``make place
floorplan-check`` and then ``make cts grt``, OpenROAD with 8 threads, corners SS and FF after placement.

Cause
-----

Run 004 lost 0.64 ns at global route on the pass-through inputs. Their hold chains of five BUFx2 had been placed up to
52 um from the stage 1 flops, because the west column was full, and on that wire each buffer cost 75 to 110 ps at SS.
The same run overflowed 172 gcell edges in the pocket west of slice 0's SRAM. The scan enable tree was only built at
global route, because placement repair skips a net that case analysis holds constant.

Fix
---

The pass-through columns are now sized for 45% fill instead of 55%. The hold strips beside the SRAMs are 4.32 um wide
instead of 3.24 um, and slice 0's intake fence is sized for 50% instead of 60%, which spreads it further south. The
scan enable tree is built in placement, with the case lifted for that one ``repair_design``, and the global route stage
no longer builds it. The post-tree hold margin is 5 ps instead of 15 ps. The SDC already carries 8 ps of hold
uncertainty and 5% derates, and the margin only has to cover the 4 to 6 ps by which hold inside a block has read worse
in flat timing than in the block alone.

We found no simple lever that clocks the port registers nearer the mean arrival, so the tree builder was left as it was.
With fewer hold buffers the farthest port register came to 38.8 ps from the mean at SS, against 53.4 ps in run 003.

Result
------

Placement and the floorplan check pass. The placer raised its target density from 0.62 to 0.67 (GPL-0302), since the
larger fences leave less room to the free cells. The scan enable tree took 451 buffers in placement::

    WNS 193.2 ps, TNS 0.0 ps at SS
    cell area 9891.7 um2, utilization 48.57 % with the macros
    PASS density beside the macros at most 80 % (worst 72 %)
    12 passed, 0 failed

The clock tree stage (``4_cts.rpt``) inserted 6,563 hold buffers against 11,082 in run 003::

    after the tree: setup WNS 65.9 ps TNS 0.0 ps (SS), hold WNS -53.9 ps TNS -51803.9 ps (FF)
    after repair:   setup WNS 51.3 ps TNS 0.0 ps (SS), hold WNS -4.9 ps TNS -37.1 ps (FF)
    core_clk SS: mean latency 343.0 ps, 295.2 to 402.4 ps, farthest register 59.4 ps, farthest port register 38.8 ps

Legalizing the hold buffers cost about 10 ps of hold, so the 5 ps margin ends 4.9 ps short at FF (scan inputs in slice
0's intake). The global route overflow fell from 172 to 34 edges, 31 gcells, but setup on the routed estimates got
worse::

    M3 8  M4 2  M5 10  M6 4  M7 10   total overflow 34 (2 H / 4 V at most on one edge)
    after global route: setup WNS -1006.8 ps TNS -40917.9 ps (SS), hold WNS -19.6 ps TNS -737.4 ps (FF)
    [ERROR DPL-0017] cannot place instance g_slice\[0\].u_intake/_3106_.

The stage then stopped in the legalization after ``repair_design`` (264 buffers in 125 nets). It wrote
``legalize_failed.odb`` and no ``5_1_grt.odb``, so ``4_cts.odb`` is the current database.

A scratch route of the same clock tree database with three rounds instead of 30 read -96.3 ps. The worst paths there are
no longer the pass-through inputs but slice 0's intake itself, for example ``s2_hit`` through a NAND2x1 with 324 ps of
slew into ``u_ram.u_sram/wdata_in[4]`` (-96.3 ps) and the ``last_written`` registers (-87 ps). The 30-round figure is
most likely the same logic detoured around the remaining overflow, which the scratch route did not confirm. The lower
fill for slice 0's fence spreads that logic further from its SRAM, and that fence is also where legalization failed.

==================================  ==========  ==========  ==========
state                               run 003     run 004     run 005
==================================  ==========  ==========  ==========
placement setup WNS (SS)            +188 ps *   --          +193 ps
hold buffers after the tree         11,082      --          6,563
clock tree setup WNS (SS)           +4.5 ps     --          +51.3 ps
clock tree hold WNS (FF)            +6.0 ps     --          -4.9 ps
cell area after the tree, um2       11,311      --          11,150
farthest port register (SS)         53.4 ps     --          38.8 ps
global route overflow (edges)       --          172         34
global route setup WNS (SS)         --          -644 ps     -1007 ps
global route hold WNS (FF)          --          -22.0 ps    -19.6 ps
==================================  ==========  ==========  ==========

The placement figure marked * is that of run 002, on which run 003 was built.

Run times were 421 s for placement, 358 s for the clock tree stage, 474 s for the first global route and about 13
minutes for the global route stage up to its failure. Not done here: repair at global route, detailed route. Slice 0's
fence should probably go back to 60% and the pocket's logic should get room in another way.
