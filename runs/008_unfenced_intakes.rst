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
