=============================================================================
Run 027: release 1.5, full-rate latency and the throughput of the home pairs
=============================================================================

Release 1.4 left three faults. At the full notice rate of one IM (every port one notice per cell time, all in one
phase) the eight decrements of each match took the RMW port from phase 14 to phase 5, and a notice sampled in
phases 6 to 8 was granted 38 to 40 edges after it, against the 37 of requirement 2 (design review row B5). The home
pairs left the grant and accept pointers where they were, which cost about half a grant per cell time on the
uniform and rotating loads (row B6). And the larger dispatchers start the fixed outline at 50.17% utilization against
47%, with one register of the 1 GHz grade 25.1 um from its spare module (row B7). This run mends the first two in
the RTL, adds checks for both to the bench, and builds the three configurations again from one clean checkout.

The changes
===========

=========  ============================================================  ============================================
commit     change                                                        reason
=========  ============================================================  ============================================
3e68cfb    intake: arrivals go ahead of the decrements in phases 14,     B5: full-rate notices sampled in phases 6
           15 and 0                                                      to 8 waited 40, 39 and 38 edges
3e68cfb    dispatcher: every first-iteration accept moves the grant      B6: uniform 61.84 to 61.99 and rotating
           and accept pointers, a home pair too; STARVE_LIMIT 2          62.09 to 62.23 grants per cell time
=========  ============================================================  ============================================

The decrements now go first only from phase 1, so they finish by phase 8 and are written by the edge ending phase 10,
three cycles before the class select (six before). The pointer rule is the first form of release 1.4's home pairs.
With STARVE_LIMIT at 1 that form never served port 2 in the study's case (f) (row E3), and also left case (g)
unserved. With the guard starting after two refused cell times both are served, within 11 and 7 cell times. We
screened the rule on the reference model before the RTL.

On the model (model/study.txt, eight sets of random port phases, 2,400 cell times after 600):

==================  =====================  =====================  =====================
pointers            uniform 100%           rotating               full-rate latency
==================  =====================  =====================  =====================
release 1.5         62.82 to 62.88         63.32 to 64.00         37 edges
release 1.4         61.84 to 61.99         62.09 to 62.23         40 edges
release 1.3         62.12 to 62.80         62.51 to 63.48         62 edges
==================  =====================  =====================  =====================

Eight-port groups stay at 32 edges from reset and after traffic. On the sparse-open-links table the new rule does
worse than release 1.4's: 18 of 300 loads have a pair waiting 190 cell times or more (10 with release 1.4's rules,
33 with release 1.3's).

The bench
=========

The latency run now sends every port of one IM at the full notice rate for ten cell times in each of the 16 arrival
phases and fails when any notice waits more than 37 edges. The backlog run, after its full-backlog part and a core
reset, plays the uniform and rotating loads from empty for 3,000 cell times each, with every port in a random phase
of its own, and fails below 62.01 and 62.70 grants per cell time over cell times 600 to 2,999. Both checks were run
on release 1.4's RTL with vectors from release 1.4's model first, and failed::

   MISMATCH ... 54 notices, 54 at the full rate, waited more than 37 edges (the slowest 40, phase 6)
   FIGURE uniform_grants_per_cell_time 61.960   (below 62.01)
   FIGURE rotating_grants_per_cell_time 62.191  (below 62.70)

On release 1.5 the bench passes 16 of 16 items, with uncontended latency 37 edges (phase 9, no margin), uniform
62.805 and rotating 63.686 grants per cell time, and the full-backlog figure 64.000. The twelve runs take 32 s of
simulation together against the 40 s declared for the bench.

Size and starting utilization
=============================

Synthesis gives 75,208 cells and 10,971 flops (75,644 and 10,907 in release 1.4). STARVE_LIMIT at 2 widens each
starvation counter to two bits (64 flops), and dropping the comparisons of the home pair's pointer rule takes about
7 um2 from each dispatcher (4,636 to 4,666 cells, 550 to 554 um2, against 557 to 562). The floorplan starts at
50.01% against the 47% target (50.17% in release 1.4), still listed in signoff/pending. The die and the outline are
locked, so the remaining 2 points would need about 480 um2 less logic, about a sixth of the dispatchers.

The layout
==========

The three configurations were built from one clean checkout of 3e68cfb (`make gds eco` and `make GRADE=1ghz gds
views` side by side, 1 h 45 min to the ECO's database with a function check and the pointer study sharing the
machine). Stage reports:

==================================  =====================  =====================
stage, setup/hold WNS at SS/FF      product                1 GHz grade
==================================  =====================  =====================
placement (ideal clocks)            +213.2 ps              +60.6 ps
clock tree and repair               +64.6 / +2.7 ps        +18.4 / +4.2 ps
global route and repair             +18.7 / +4.8 ps        +24.0 / +4.8 ps
routed repair                       28 cells, 52 nets      206 cells, 408 nets
final (extracted)                   +29.8 / +2.0 ps        +56.2 / +4.9 ps
spare distance placed / final       23.0 / 23.3 um         22.6 / 22.4 um
hold cells                          3,561                  6,415
==================================  =====================  =====================

Both detailed routes ended with 0 violations, so the route fix stage had nothing to do. The product's worst path after
global route and at the final stage was the core_rst_n input to the first stage of the reset synchronizer (+18.7
and +29.8 ps, in its max_delay group), and the worst core_clk path at the final stage was a notice input to an entry
clock gate of slice 1's intake (+55.0 ps). The grade's worst final path runs into the grant OM register of slice 2
(+56.2 ps). The grade's spare distance now meets the 25 um bound
without the change to the spare search that run 026 proposed: the new netlist places the modules differently. The
search still measures from the placed cells before legalization, so a later netlist can miss again.

The kit-update ECO added 9 cells (0.01%) and rerouted 16 nets, with no banned cell before or after; its own timing
gives +23.3 ps setup at SS and +2.0 ps hold at FF with the scaled extraction rules.

Sign-off
========

The recorded runs (`signoff run signoff/NAME.toml --record -j 8`) were made on this build from a checkout of 6b6f483,
which has the same RTL and the final bench. A first recorded run of the frozen design from the build's own checkout
(3e68cfb) passed too, but with the bench before its full-rate and throughput checks, so it was not kept.

==========================  ===============  ===============  ===============
figure                      frozen design    ECO              1 GHz grade
==========================  ===============  ===============  ===============
verdict                     PASS, 29         PASS, 30         PASS, 30
setup WNS at SS             +30.4 ps         +23.3 ps         +56.2 ps
hold WNS at FF              +2.0 ps          +2.0 ps          +4.9 ps
clock pin slew at TT        37.6 ps          40.3 ps          33.8 ps
IR drop VDD / VSS           2.58 / 2.37%     2.58 / 2.37%     2.86 / 2.63%
power at TT (workload)      75.8 mW          76.1 mW          85.1 mW
bench latency               37 edges         37 edges         37 edges
uniform / rotating          62.805 / 63.686  62.805 / 63.686  62.805 / 63.686
==========================  ===============  ===============  ===============

The release runs (`--release -j 8`, each comparing its record) give SIGNOFF PASS for all three: the frozen design
30 passed (at 66f19fa), the ECO 31 passed and the grade 31 passed (both at 08af464, on the same build). The ECO's
run gives setup +23.3 ps and hold +2.0 ps, the grade's +56.2 ps and +4.9 ps, as their recorded runs.

The metal-only ECO test (`make metal-eco-test`) first failed on this release's ECO database. Its first change (spare
gates only) was patched, routed and passed its sign-off groups (logic, timing, layout, decks: 22 passed). The second
change stopped in the stage::

   metal eco: shift hold at spare_s5r2_sdfh_1/SI -14.0 ps at FF (estimated)
   Error: metal_eco.tcl, 568 metal eco: shift hold at spare_s5r2_sdfh_1/SI is -1.4 ps at FF even behind spare spare_s5r2_buf_0

The spare flop of module s5r2 joins chain 9, and its scan input missed shift hold by 1.4 ps at FF even with a spare
buffer in front. The stage now puts up to three spare buffers in series ahead of such an input, one at a time,
until the estimated hold reaches its 10 ps margin (a1dd4d2). On the same database (checkout of 68a1eb0) the whole
test passes::

   metal eco: shift hold spare_s5r2_sdfh_1/SI -14.0 ps, 13.6 ps behind spare_s5r2_buf_0, spare_s5r2_buf_1
   metal eco: shift hold g_slice\[5\].u_intake/g_bitmap\[50\].plural_bits\[0\]$_DFF_P_/SI -4.2 ps, 27.3 ps behind spare_s4r2_buf_0
   metal eco test: pass

Both changes pass their sign-off groups (22 passed each), the register change's scan flush passes with the new flop
on chain 9 (712 flops, 10,972 on the chains), and the third change stops as it must, on a gate with no free XNOR2
spare within 25 um.
