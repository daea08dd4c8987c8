First full pass to GDS
======================

Run on the frozen RTL (commit 78178fd) with the flow of commit bee08e4, every stage from synthesis, OpenROAD with 8
threads (the global route with 6, whose result was the same as a run with 8 in every figure below).

Synthesis and placement
-----------------------

The register bus stage added 170 flops. Synthesis gave 68,091 cells with 10,810 flops, and the floorplan kept the die
at 196.02 x 130.68 um with a starting utilization of 47.12%. Placement and the floorplan check::

    WNS 113.8 ps, TNS 0.0 ps at SS
    cell area 9933.9 um2, utilization 48.74 % with the macros
    12 passed, 0 failed

Clock tree
----------

The first attempt stopped in the legalization after hold repair::

    [ERROR DPL-0017] cannot place instance g_slice\[7\].u_intake/u_last_written_gate.u_icg.

The fences were 69% full on average, but the 6,602 hold buffers had piled up beside the port registers in slice 7's
pocket. With the legalizer allowed to search 150 x 60 um instead of 60 x 30 um, every cell was placed, the largest
move being 41.5 um, and HPWL rose by 14%. The ``-balance_levels`` option that this attempt also carried is ignored by
the tool (``CTS-0132``), so it was dropped again. The tree and its repair::

    after the tree: setup WNS 48.6 ps TNS 0.0 ps (SS), hold WNS -49.9 ps TNS -51728.3 ps (FF)
    after repair:   setup WNS 30.1 ps TNS 0.0 ps (SS), hold WNS -20.1 ps TNS -174.1 ps (FF)
    core_clk SS: mean latency 345.7 ps, 295.7 to 408.7 ps, farthest register 63.0 ps, farthest port register 34.7 ps
    core_clk FF: mean latency 201.3 ps, 172.0 to 233.2 ps, farthest register 31.9 ps, farthest port register 19.1 ps

The long legalization moves undid part of the hold repair (-20.1 ps after it, against -7.9 ps in run 006). On this
database, ``signoff run --only equiv,rtl,gatesim,crossings,structure`` (configuration copied with ``files.odb`` at the
tree database) passed every item: the SRAM clock fix of run 006 holds, and all twelve bench runs pass on the tree
netlist.

Global route
------------

Global route needed all 30 extra rounds and left 16 overflowing edges, again in the pocket west of slice 0's SRAM
(x 11 to 19 um, y 103 to 122 um)::

    M3 1  M4 6  M5 1  M6 6  M7 2   total overflow 16
    after global route: setup WNS -498.6 ps TNS -45921.4 ps (SS), hold WNS -139.3 ps TNS -5221.2 ps (FF)

The worst setup paths are inside slice 0's intake, whose short nets the router detoured around the pocket. One AND3
drives 51 fF with 834 ps of slew, although its two loads lie within 20 um::

    g_slice[0].u_intake/g_buffer[4].count[1] (QN, 53.0 fF)  ->  _2482_ AND3x1 (51.1 fF)  ->  ...  ->  s1_class[0]
        -498.6 ps

The overflow lists nets of the pass-through inputs, slice 0's intake, slice 2's dispatcher and slice 3's CM requests
at that corner, so the pocket carries through-traffic as well as its own. The repair that the stage then ran had
not finished its incremental reroute after 35 minutes, and it was stopped. The stage now routes and reports only, and
repair waits for the routed database.

Where the pocket's load comes from
----------------------------------

A count of the hold buffers in the tree database by place and by the unit that their chain ends in gives 1,931 west of
x = 12 um below the SRAM band, ending in the pass-through's stage 1 (about four for every pt_in bit), and 476 in slice
0's pocket (x < 20 um, y > 97 um). Every other intake has 200 to 270. The pass-through inputs have a minimum input
delay of 0 at the mean clock arrival, and the stage 1 flops at the west edge are clocked later than the mean, so
each bit needs a chain. These chains fill the west column, and the 60 um legalization search of this run carried
some of them up into the pocket, where the pass-through nets now show among the overflow sources.

Taking those chains away is the next step: hang the stage 1 flops' clock pins higher on the tree after it is built,
as is already done for the SRAMs, so that they are clocked before the mean and need no hold delay. Their setup budget
(1.111 ns less 0.610 ns of input delay) has room for it.

Detailed route
--------------

``make route`` (8 threads) ran for 97 minutes and was stopped after three rounds, because the count of violations
had stopped falling::

    round 0   67,767 violations   (35 minutes)
    round 1   30,376
    round 2   30,380

The violations of round 2 spread over M2 to M5 and are mostly end-of-line keep-outs, shorts and spacing::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1241      0   1039      0     80      0     29      0
    EOL                  0    886      0   1066      0    959      0    320      0     30      0      4
    Metal Spacing      208    547      0   2183      0    569      0    255      0     29      0      4
    Short                0   1876    169   1995     51   1504     45    384      6    101      6     15
    eolKeepOut           0   3987      0   3463      0   5167      0   1565      0    174      0     12

Global route had reported 52% to 59% use of M2 to M4 and overflow only beside slice 0's SRAM, so the detailed router
finds the lower layers fuller than the global router's 0.25 adjustment allowed for. The utilization also grew from
47% at the start to 54% after the tree and its 6,602 hold buffers. Both point to the same remedies: fewer hold
buffers (the pass-through chains above), and a global-route adjustment on M2 and M3 that reflects what the detailed
router can use, judged at global route before the next detailed route.

To test that reading, the tree database was routed globally once more with adjustments of 0.5, 0.45 and 0.4 on M2,
M3 and M4 (0.25 above), 10 rounds. The overflow then spreads over the whole core and every layer::

    M2 837  M3 1140  M4 905  M5 1084  M6 776  M7 649   total overflow 5391, use 58.7%

So the block as placed does not fit the routing that the detailed router can use. The next round must take cells out
of the growth after placement (hold chains first) and judge it at global route with these adjustments.

Whole sign-off run on the stopped route
---------------------------------------

To learn every open item before closure starts, the same global-route database was routed again in a scratch folder
with the detailed router limited to two rounds (``-droute_end_iter 1``, 7 threads, 30,376 violations left, the same
count as the full run's second round), then filled, extracted and streamed with ``finish.tcl`` and the GDS recipe of
``flow/pnr.mk``. The whole ``signoff run`` (14 cores, 42 minutes) read a copy of ``signoff/clos_sch.toml`` whose
``files.odb`` and ``files.gds`` named those results, without ``--record``, because the database is not one that
``make`` rebuilds. The layout picture in the README is of this database. The run's own lines::

    PASS lock design size structure bench crossings equiv coverage rtl gatesim mutants exceptions constrained sdc goals
    OPEN  lvs          6 of 7 items passed    fail shorts: 1159 shorts
    OPEN  electrical   0 of 13 items passed   fail slew/func/SS: 1175 pins over; worst hold11918/A 1.224 ns (at most 0.32)
    OPEN  slack        27 of 36 items passed  fail setup/func/SS: -0.5857 ns ... 436 of 22607 endpoints miss, by 74.78 ns in all
                                              fail hold/func/FF: -0.11279 ns ... 210 of 22548 endpoints miss, by 3.426 ns in all
    OPEN  drc          3 of 17 items passed   (56 of 280 windows) M4.S.2 556, M5.S.2 186, V4.S.1-2-3 156, M4.AUX.3 142, ...
    OPEN  ir           0 of 2 items passed    fail drop/VDD: 5.322 % (at most 3), 37.3 mV at g_slice[6].u_intake/u_ram.u_sram
                                              fail drop/VSS: 4.57 % (at most 3), 32 mV at g_slice[6].u_intake/u_ram.u_sram
    OPEN  routing      4 of 41 items passed
    OPEN  clocks       11 of 16 items passed  fail port_skew/func/SS/core_clk: 0.12974 ns (at most 0.05555); 51 of 2754 over
                                              fail slew/func/TT: 361.34 ps (at most 60) ... 86 of 10810 pins over

Placement, macros, grid, antenna (the kit has no antenna rules), power, corners and parasitics passed as well; they
show as failed in this run only because their open-item rows were still in place, and the rows are now removed.

=======================  ===========================================================================================
figure                   run 007, route stopped after two rounds
=======================  ===========================================================================================
setup WNS / TNS (SS)     -0.586 ns / -74.8 ns (func); TT -0.175 ns; FF -0.036 ns; shift +4.70 ns at SS
hold WNS / TNS (FF)      -0.113 ns / -3.43 ns (func and shift); SS -0.104 ns; TT -0.109 ns
utilization              54.4% (11,208 um2 of cells, 1,873 um2 of SRAM, core 24,223 um2)
power (TT, workload)     77.7 mW, of which 55.8 mW in the SRAMs and 8.3 mW in the clock network
static IR drop           VDD 5.32% (37.3 mV), VSS 4.57% (32.0 mV), both at slice 6's SRAM
router violations        29,893 in the database; DRC 1,234 markers in 14 rules beyond the stock blocks'
LVS                      1,159 shorts
=======================  ===========================================================================================

The timing and electrical misses come from the unrepaired route and the detours round slice 0's pocket. The IR drop
is a separate fault of the grid plan. Its worst point lies at slice 6's SRAM, 17 um east of the nearest VDD bump
column (x = 148 um) and 24 um north of the nearest VSS bump row (y = 91 um), which the bump plan and the M8 and M9 straps over
the SRAM band must fix.

One trial towards it was run on the placed database of this run, in a scratch copy of the flow: after the tree, the
clock pins of the 512 stage 1 flops were moved one level up, to the input net of their leaf buffer. Hold got worse,
not better::

    after the tree: hold WNS -68.0 ps TNS -55866.7 ps (FF), 6,935 hold buffers   (run 007: -49.9 ps, 6,602)

Clocking stage 1 earlier helps its pt_in inputs but costs the same amount on the stage 1 to stage 2 paths and on the
scan paths into its neighbours, so stage 2 has to move with it, or the input side needs another remedy. The change was
not kept.
