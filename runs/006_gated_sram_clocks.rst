SRAM clocks on gated leaves, and the register bus
=================================================

Run from commit c7b40a4 on the RTL of run 005, every stage rebuilt from synthesis (``make place floorplan-check``,
``make congestion``, ``make cts grt``), OpenROAD with 8 threads. The one layout change against run 005 is slice 0's
intake fence, which is sized for 60% again like the other seven.

Layout
------

Placement met timing with less margin than in run 005, and the congestion map of the placed design had no overflow::

    WNS 146.3 ps, TNS 0.0 ps at SS
    cell area 9886.6 um2, utilization 48.55 % with the macros
    overflowing gcells 0

After the tree and its repair (5,824 hold buffers)::

    after repair: setup WNS 70.2 ps TNS 0.0 ps (SS), hold WNS -7.9 ps TNS -48.6 ps (FF)
    core_clk SS: mean latency 349.3 ps, 311.0 to 446.0 ps, farthest register 96.7 ps, farthest port register 31.6 ps

With slice 0's fence back at 60%, global route converged with no overflow on any layer, and the legalization that
stopped run 005 passed. Repair on the routed estimates did not close timing::

    after global route: setup WNS -138.3 ps TNS -919.9 ps (SS), hold WNS -16.7 ps TNS -322.4 ps (FF)
    after repair:       setup WNS -104.7 ps TNS -226.9 ps (SS), hold WNS -14.5 ps TNS -1220.3 ps (FF)
    overflowing gcells 0, antenna nets 0

Sign-off checks on the tree database
------------------------------------

While the global route ran, ``signoff run --only equiv,rtl,structure,gatesim`` was run on a copy of the configuration
that pointed ``files.odb`` at ``4_cts.odb``, and ``--only crossings`` on ``3_place.odb``. Structure and crossings passed
(crossings once the [[crossing]] entries were written). The others failed::

    fail macros: 6 of 1152 macro inputs differ from the synthesised netlist: g_slice[6].u_intake.u_ram.u_sram/rclk, ...
    fail final/test=workload: ... expected/seen differ in grant_class
    (all twelve bench runs failed on the tree netlist, and passed on the synthesized one)

The tree stage takes each SRAM's clock pins off the tree and hangs them on the leaf net of the nearest intake
register. It checked only that the leaf was driven by a buffer, and in slices 2, 4 and 6 that buffer stood below the
clock gate of ``last_written`` or of a bitmap word, so those SRAMs were clocked only while that gate was open. The
stage now follows each candidate leaf back to the clock port and takes it only if no clock gate lies on the way. The
earlier runs 003 to 005 had the same fault.

Register bus
------------

The worst setup path after repair ran from the ring node's bus address register, south of slice 7, across the core to
slice 1's saturation counter clock gate::

    u_ring/u_core.reg_addr[0]  ->  2 buffers (260 ps of wire)  ->  address compare in g_slice[1].u_intake
        ->  u_saturation_gate.u_icg/ENA                                      -104.7 ps

The bus is one cycle from the ring node's registers to the decode in every intake and in ``config_builder``, with the
whole core width between them. The RTL now registers the request at each receiver before the decode, and the ring node
registers the answers before it uses them (commit 78178fd, 170 flops). The bench passed unchanged, and coverage and
mutants were measured again (99.6% of lines, 98.3% of branches, the same three survivors as before).

The clock tree now also balances levels across the clock gates. The second path in the list above had a gated notice
register in slice 7 whose clock arrived 48 ps after the mean at FF, beyond the 30 ps that the plan gives port
registers, and the hold repair could not close it (``RSZ-0064``)::

    notice_om[189] -> hold buffers -> g_slice[7].u_intake/g_buffer[7].entry[0][5]   hold -14.5 ps (FF)
    clock network delay 246.3 ps at the register against 198.1 ps mean

==================================  ==========  ==========
state                               run 005     run 006
==================================  ==========  ==========
placement setup WNS (SS)            +193 ps     +146 ps
hold buffers after the tree         6,563       5,824
clock tree setup WNS (SS)           +51.3 ps    +70.2 ps
clock tree hold WNS (FF)            -4.9 ps     -7.9 ps
global route overflow (edges)       34          0
global route setup WNS (SS)         --          -104.7 ps
global route hold WNS (FF)          --          -14.5 ps
==================================  ==========  ==========

Run times were 884 s for placement, 1085 s for the tree and 1141 s for global route and repair. Not done here:
detailed route. The database of this run was dropped for the one built on the new RTL (run 007).
