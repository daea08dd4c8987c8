Unfenced intakes, hold delay cells and a realistic global route
===============================================================

Run 007's detailed route stalled at about 30,000 violations. Counted in 20 x 13 um windows, most of them lay
in the top band of the core, beside the SRAMs, with up to 3,400 in one window against 30 to 250 in the lower half.
A density map of run 007's placed database in 10 um bins showed why::

    y (um)   x = 0    10    20    30    40    50    60    70    80    90   100 ...
     110       64    15     .     6    80    74     2     .    21    76    64
     100       50    18     .     6    71    60     5     .    23    65    55
      80       40     7    13    13    30     8    11    15    14    36    18
      70       42    15    13    17    17    12    17    19    21    14    13

The pockets beside the macros (x 40 to 60 and 90 to 110 above) were 70 to 80% full before the tree, while the
intake fences below them held 10 to 20%. Global placement fills each fence with filler cells at the target
density, and its account of a fence's free area is wrong here: every region is charged with 829.6 um2 of fixed
cells, the same figure for a 415 um2 pass-through column as for an intake, and intake 0's fence of 1,079 um2 is
reported as 1,997 um2. The picture of the placement shows an empty diamond in the middle of each fence, which we
read as the fillers taking the middle and pushing the intake logic to the ends, into the pockets and against the
dispatchers.

Three ways to relieve the pockets inside the fences failed in placement and were not kept::

    routability-driven placement   [INFO GPL-0053] Target density 1.4250 exceeds the maximum allowed 0.9900.
                                   (inflation reverted, the result is the plain timing-driven placement)
    partial blockages at 50%       [ERROR GPL-0301] Utilization 104.057 % exceeds 100%.   (region intake1)
    intake padding of 3 sites      [ERROR DPL-0017] cannot place instance g_slice\[1\].u_intake/last_written\[22\]$_DFF_P_.

The intakes are now placed without fences. The pass-through columns, the hold strips and the ring node keep
theirs. In the same 10 um bins the pockets come to 42 to 53% and the rest of the core to 45 to 56%.

The hold buffers of the tree stage were BUFx2 chains, because the platform bars every ``*xp*`` cell and so its
hold cells too. Hold repair now may use the RVT HB cells, and takes HB4xp67 throughout.

Global routing now holds back half of M2, 45% of M3, 40% of M4 and a quarter of M5 to M7, near what the detailed
router can use. On run 007's placement these figures had overflowed 5,391 edges across the core.

The three changes together, stage by stage (OpenROAD with 8 threads, same netlist and floorplan as run 007):

========================================  =======================  =======================
figure                                    run 007                  run 008
========================================  =======================  =======================
placement: WNS at SS                      +113.8 ps                +186.8 ps
hold cells after the tree                 6,602 BUFx2              3,023 HB4xp67
after tree repair: setup (SS) / hold (FF)  +30.1 ps / -20.1 ps      +51.0 ps / +4.0 ps
core_clk at SS: mean, spread              345.7 ps, 295.7-408.7    325.0 ps, 292.1-365.1
farthest port register from the mean      34.7 ps                  36.2 ps
cell area after the tree                  11,208 um2               11,002 um2
clock tree stage                          889 s                    428 s
global route overflow (0.5/0.45/0.4)      5,391 edges              0
global route wirelength                   1,200,310 um             773,676 um
global route: setup (SS) / hold (FF)      (not run at these)       +27.6 ps / -7.9 ps
global route stage                        (about 25 min)           257 s
========================================  =======================  =======================

The run 007 clock-tree column used the fenced placement with BUFx2 hold chains. A clock tree on run 007's fenced
placement with HB cells alone gave 3,260 hold cells and -4.6 ps of hold after repair, so the delay cells halve the
hold cells and the unfenced placement does the rest.

Global route in OpenROAD's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              391267        224038           57.26%             0 /  0 /  0
    M3              558972        285421           51.06%             0 /  0 /  0
    M4              491152        234129           47.67%             0 /  0 /  0
    M5              627072        147936           23.59%             0 /  0 /  0
    M6              417062        171411           41.10%             0 /  0 /  0
    M7              421317          9308            2.21%             0 /  0 /  0

Detailed route
--------------

``make route`` with 12 threads converged in five rounds and 33 minutes, against run 007's 30,000 violations left
after three rounds and 97 minutes::

    round 0   19,857 violations   (11 minutes)
    round 1    2,479
    round 2    1,419
    round 3       11
    round 4        0

The finish stage's own extracted timing read +35.1 ps of setup at SS and -5.9 ps of hold at FF (TNS -0.196 ns).
A first attempt at the GDS stopped, because KLayout chose the output format from the file name and the stage wrote
``6_final.gds.new``. It now writes ``6_final.new.gds`` and moves it into place.

One repair stage after routing was tried in a scratch copy and not kept. It inserted 12 hold cells into the routed
database, locked every other cell, took the wires off the 536 nets that the change touched and ran the detailed
router again. That router counted 1,016,906 violations at 30% of its first round, and it was stopped. Repair is
moving to the global-route stage instead, where the incremental route has only guides to update.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on commit 7f5a4e0 (the layout of commit 8c4e6e4, which the later
commits do not change) wrote runs/signoff.csv. Routing, DRC and LVS pass for the first time::

    PASS  placement  crossings  bench  equiv  coverage  grid  macros  parasitics  corners  power  rtl  gatesim
          mutants  exceptions  constrained  sdc  goals  size  structure  design  lock
    OPEN  electrical   6 of 13 items passed   slew/func/SS: 404 pins over; worst place6532/A 0.4757 ns (at most 0.32)
                                              port_buffers: 149 ports meet logic with no buffer or pad between
    OPEN  slack        30 of 36 items passed  hold/func/FF: -0.005858 ns ... 95 of 22548 endpoints miss
                                              hold/shift/SS: -0.066057 ns, core_rst_n to u_core_reset.first_stage/D
    OPEN  ir           0 of 2 items passed    drop/VDD: 5.2606 %, drop/VSS: 4.5233 % (at most 3), at slice 6's SRAM
    OPEN  clocks       14 of 16 items passed  slew/func/TT: 87.912 ps (at most 60) ... 54 of 10810 pins over

Routing, DRC, LVS and the record failed only because their open-item rows were still in place, and those rows are
now removed. The DRC deck ran on 56 of the 280 windows with no marker in any rule beyond the stock blocks' (35,594
markers lie in the 16 rules that stock blocks break too). LVS traced the GDS's metal and vias to the cells' pins
with no short and no open, since the kit has no LVS deck. The kit states no antenna rules.

=============================  ==========================================  =========================================
figure                         run 007 (route stopped after two rounds)    run 008
=============================  ==========================================  =========================================
setup WNS, func SS / TT / FF   -0.586 / -0.175 / -0.036 ns                 +0.035 / +0.200 / +0.278 ns
setup WNS, shift SS            +4.70 ns                                    +4.99 ns
hold WNS, func SS / TT / FF    -0.104 / -0.109 / -0.113 ns                 -0.008 / -0.002 / -0.006 ns (95 at FF)
hold WNS, shift SS / TT / FF   -0.104 / -0.109 / -0.113 ns                 -0.066 / -0.051 / -0.043 ns
port registers from the mean   129.7 ps (51 over)                          38.2 ps (none over 55.6 ps)
clock pin slew at TT           361 ps (86 pins)                            87.9 ps (54 pins)
slew misses at SS              1,175 pins                                  404 pins
router violations              29,893                                      0
DRC, LVS                       1,234 markers in 14 rules; 1,159 shorts     clean; clean
IR drop VDD / VSS              5.32% / 4.57%                               5.26% / 4.52%
power (TT, workload)           77.7 mW                                     75.1 mW (SRAMs 55.8, clock 7.6)
utilization                    54.4%                                       53.5%
wire length                    (not measured)                              623,186 um, 869,650 vias
=============================  ==========================================  =========================================

What is left and why: the hold misses sit on the pass-through's stage 1 and on scan paths into the ring port, a few
picoseconds each, and the shift-mode misses are the two reset pins, whose hold the functional SDC excludes, so the
flow never repaired them. The slew misses were already in the global-route report (place6532/A at 360 ps there),
and no stage after the tree repairs slew. 149 ports have no buffer because the flow buffers no ports. The IR drop is
the grid plan's fault and is unchanged by the layout.
