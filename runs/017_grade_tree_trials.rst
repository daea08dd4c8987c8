==========================================
Run 017: clock-tree trials for the 1 GHz grade
==========================================

The grade was synthesized on the updated kit (``make GRADE=1ghz place``, commit 3b368b4's flow with the settings
below) and placed once. Its netlist is the product's, byte for byte, because the product's dont-use list already kept
out every banned cell, and its floorplan report is the product's (die 196.02 x 130.68 um, 468 rows, 47.12% starting
utilization). Placement at 1.000 ns on the scaled RC estimates ended at +63.3 ps (the product's placement, timed the
same way in run 015, +60.2 ps).

The tree stage was then run seven times on that placement, each in a scratch folder with the stage script and the
grade's settings of its time, on 8 threads (the first on 4), and judged on its own report and on the path classes of
run 015 (placement estimates, propagated clocks, SS). Figures are in ps. The port-register column is the farthest
register on a port path from the mean clock arrival at SS, which sign-off holds to 50 ps.

=====  ===========================================  ==========  ===============  ========  =================================
trial  tree steps after the stock tree              after tree  after repair     port reg  worst classes after repair
                                                    (setup)     (setup / hold)
=====  ===========================================  ==========  ===============  ========  =================================
A      reset sync second stage 4 levels up          -27.0       +0.3 / +4.6      33.9      counter write-back +0.6,
                                                                                           notice port to gate +0.2
B      A, and every gate of up to 16 registers      -33.2       +0.4 / +3.1      60.3      (not classified)
       on the nearest register leaf
C      B, and the SRAM clock buffers 1 level up     -33.2       +18.1 / +3.5     59.6      counter write-back +18.1,
                                                                                           port to gate +88.4
D      as C, with the gates 1 level above the       -36.3       +0.8 / -5.9      76.6      (not classified)
       leaf
E      A, SRAM 1 level up, only the 64 notice       -33.2       +2.3 / +3.6      56.1      (not classified)
       entry gates on the leaf, as ICGx3
F      E, entry gates 1 level above the leaf of     -33.2       +6.2 / +3.2      52.9      port to entry-D +5.9, counter
       the nearest register                                                                write-back +9.7, port to gate
                                                                                           +53.7
G      E, entry gates on the net above the          -33.2       +10.1 / +2.1     45.7      (not classified)
       nearest leaf buffer
=====  ===========================================  ==========  ===============  ========  =================================

What the trials showed:

- The early clock of the reset synchronizer took the reset class from -67.2 ps (run 015, tree) to +172.6 ps, and
  it has held that in every trial. The tree report shows that flop at 233 ps against a mean of 350 ps.
- Moving every small gate onto the leaves (B to D) bought the enables their time but made about 3,500 registers late
  by a gate delay. The mean arrival moved by 20 ps, the gated port registers (notice entries, grants, crossbar
  selects) went 60 to 77 ps from it, and the hold repair needed several times the buffers. In D the gates also took
  long wires to nets above the leaves, and the registers came out later still (up to 547 ps). The gate step is
  therefore kept to the class that needs it, the 64 notice entry gates.
- Trial B and C also had a fault in the gate step, found by reading it before D: a gate could take its clock from a
  leaf of the other clock, and C's slice 5 dispatcher starve gate did (on ring_clk). The step now matches each gate to
  leaves of its own clock. B and C count only as a measure of the timing effect.
- The SRAM clock one level up (C against B) was worth 18 ps on the counter write-back. The macros' clock moved from
  389 to 405 ps (A) to 349 to 362 ps (C), and the delay cells at their data pins shrank.
- G is the setting taken into the grade's flow. E, F and G differ only in where the entry gates take their clock. On
  the leaf net (E) their registers stood up to 63 ps after the mean. One level up but at the leaf of the nearest
  register (F), the gate's wire ran 32 um to the driver of that net. Taking the net whose buffer is nearest (G) put
  the farthest port register 45.7 ps from the mean.

The first attempt at B stopped in the gate step on a buffer with no output net, a dummy load that the tree builder
adds for balance; such buffers are now removed with the others. A second attempt at B stopped because its script was
edited while it ran, and the first attempt at D was stopped when the clock fault above was found.

With margins of 15 ps at the tree and global route and 5 ps on the routed database, G is the grade's flow, and the
grade was then built from synthesis to GDS with make (the rest of this record).
