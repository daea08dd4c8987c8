Floorplan and placement at 900 MHz
==================================

Run on the two-class netlist of commit 37bb740 with the floorplan and placement scripts of commit 95c2f11:
``make floorplan place floorplan-check congestion``, OpenROAD with 8 threads.

The core is sized from the synthesized cells at their scan size plus the eight SRAMs, at 47%. The first attempts at
fencing each whole slice made the global placer diverge (GPL-0304) wherever full-height fences left narrow channels, and
any placement blockage miscounted the area inside the fences. We therefore fence only the intakes (which sit beside
their SRAMs), the two pass-through columns, the ring node and a strip beside each SRAM's pins kept for hold buffers, and
start global placement with ``-skip_initial_place`` so that no cell is stranded inside another group's fence. The
dispatchers and central stages are free; 65% and 78% of their cells land inside their own slice column. One site of
padding on every cell brought the bins beside the macros from 81-95% down to 59-65%.

The ring node could not sit directly south of slice 7's SRAM, since slice 7's intake needs that pocket; it stands under
the intakes of slices 6 and 7, 60 to 90 um from its pins, which its 100 MHz clock and 4 ns budgets allow.

From ``build/clos_sch/2_floorplan.rpt`` and ``3_place.rpt``::

    die 196.020 x 130.680 um, core 191.700 x 126.360 um, 468 rows
    cell area 9482.7 um2 (scan size), macro area 1872.6 um2
    start utilization 46.88 %
    WNS 188.2 ps, TNS 0.0 ps at SS
    cell area 9724.7 um2, utilization 47.88 % with the macros

The worst paths are the notice buffer counters and the dispatcher pointers (slack 188 to 196 ps, ideal clocks,
placement parasitics, 5% derates and 33 ps uncertainty). Global routing of the placed design found no overflow on any
layer (``3_congestion.rpt``: M2 47.7%, M3 43.7%, M4 34.6% of resources used).

The floorplan check passes all twelve items. It was seen to fail on a copy of the database with slice 0's SRAM turned
to R0 (wrong orientation, 208 pins off the M4 tracks), and on this run's first database, in which 8,386 supply pins of
repair buffers were left unconnected; placement now ends with ``global_connect``.

Not run here: clock trees (the slack above has ideal clocks), hold repair, IR drop.
