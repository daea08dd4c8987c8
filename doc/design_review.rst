======================
clos_sch design review
======================

The plan was reviewed against the requirements before design work began, from three sides: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding was shown with a concrete failing case, and the plan was then
fixed. Rows R1 to R11 come from that review. Rows C1 to C5 were found when the cycle-level rules of the specification
were worked through in the same way. Rows S1 to S5 come from the review of the plan for the 1 GHz speed grade, made
on the recorded runs of the product before the grade had a flow of its own. Rows M1 to M5 come from the review of
the plan for spare cells and the metal-only ECO stage, made against the released scripts and the sign-off command's
own help. Rows B1 to B3 are faults found in the released block after release 1.2, each shown with its
failing case and mended in release 1.3, row B4 is such a fault found after release 1.3 and mended in release 1.4, and
rows B5 to B7 are faults found after release 1.4, B5 and B6 mended in release 1.5, and row B8 is a fault found after
release 1.5. B7 and B8 are mended in release 1.6, and rows B9 and B10, found after release 1.6, in release 1.7.
Rows D1 to D8 come from the review of release 1.4's plan for B4, a bare rotation of the IM pointers, which led to
the home pairs of the specification's Pointers section, and rows E1 to E5 from a second review of the home pairs. A test named in the last column is a run of the top-level testbench. Other
entries name a flow stage or the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The write came one edge after the write-data register, so event n + 2 read a word on the edge where event n
       wrote it. An arrival to word 21 (3 to 4), an unrelated event and then a decrement of word 21 stored 2 in place
       of 3, stranding a cell.
     - serious
     - The modify logic drives the SRAM write pins, so a word is written at the edge ending its modify cycle, and a
       bypass from the word just written covers the next read. The SRAM model returns the old word on a same-edge read
       and write.
     - hazard, workload (every counter compared with the model)
   * - R2
     - A core reset held for 100 cycles put about 102 zero words on pt_out while the ingress neighbour kept sending,
       since pt_in has no ready.
     - serious
     - The pass-through stages have no reset and keep forwarding through a core reset.
     - core_reset
   * - R3
     - The latency sum stopped early. Grants waited for the next cell-time boundary (36 edges), and the last of eight
       notices of one IM arriving together took up to 43 edges against the limit of 37.
     - minor
     - Grants leave straight from the phase-14 registers, and V is loaded again at phases 4 and 8. The worst cases are
       now 25 and 32 edges.
     - latency
   * - R4
     - The cell limit of 100,000 lets synthesis reach 150,000 cells, three times the planned 50,000.
     - serious (as raised)
     - Not changed. The 50,000 is an estimate and synthesis settings alone move a count by half, so the locked figure
       is a ceiling at twice the estimate. CLASSES brings the size to the estimate at the first synthesis.
     - synthesis (cell count recorded in runs/ with its settings)
   * - R5
     - With the pass-through in the northern half, the pocket beside slice 0's SRAM had to hold the RMW logic, the SRAM
       hold buffers and about 265 stage-1 flops (57% full before growth). The east pocket also had the ring node.
     - serious
     - The pass-through pins and both stage columns lie below the SRAM band, and the ring node sits south of slice 7's
       SRAM with only its pins at the north end of the east edge.
     - floorplan check (bin density beside each macro after global placement), global-route congestion map. With the
       intakes fenced, the pockets filled to 70 to 80% and global route overflowed west of slice 0's SRAM (run 007);
       unfenced, they come to about 50% and global route has no overflow (run 008)
   * - R6
     - The eight SRAMs put 16 mW into the top 28 um. Scaled from the kit's 2.7% at 1.6 W/mm2 with one feed point per
       50 um bump, the band reaches 3 to 4.6% before logic current, against a limit of 3%.
     - serious
     - M8 and M9 straps are densest over the SRAM band, each bump is modelled as several feed points under its pad, and
       the integration notes state where the bumps must fall.
     - power grid stage (grid analysis at the floorplan with 2 mW per SRAM), sign-off IR check. Run 007's grid read
       5.32% on VDD; with M8 and M9 filled and M7 stacks over the SRAMs, run 009 reads 2.59% on VDD and 2.37% on VSS
   * - R7
     - A core reset during a ring read of a counter either tore the value (the holding register cleared just before
       the ring sampled it) or hung the read for the whole reset and then returned a value from after the reset.
     - serious
     - The core-side holding register and acknowledge are outside the core reset, the holding register loads only on a
       new request, the ring side ends an outstanding access with the error flag when it sees the core reset, and a
       core reset lasts at least three ring cycles.
     - core_reset (reset start swept over 50 offsets 0.4 ns apart across one read)
   * - R8
     - Port 9 and LO(3, 5) were fenced and the ring was reset alone. The reset values (all enabled) reached the core,
       and LO(3, 5) carried cells again at the next snapshot.
     - serious
     - The enables are held in both domains, and a reset of one domain alone reloads its copy from the other before
       that domain accepts a transfer.
     - core_reset, ring_reset
   * - R9
     - Flush with the north core edge in R0 or MY, the SRAM's M4 pins fall 2 to 22 nm off the M4 tracks for every core
       height.
     - minor
     - MX for slice 2m and R180 for slice 2m + 1, with the core height chosen so that the pins land on tracks.
     - floorplan check (orientation and pin alignment), first detailed route (access to all 208 signal pins)
   * - R10
     - The area estimate assumed plain flops. As scan flops they put the core at 47% near 175 x 117 um, not
       162 x 108 um.
     - minor
     - The estimate is corrected in the specification, and the first synthesis with scan flops sets the core.
     - synthesis (utilization from the scan-inserted netlist before the floorplan is fixed)
   * - R11
     - The IM grant and accept pointers moved only on accepts that the CM also granted. In a behavioural model, full
       backlog from reset settled at 13 grants per cell time, because the IMs kept naming OM 0 on link 0 in step.
       The locked figures would still have passed.
     - serious
     - The IM grant and accept pointers move on every first-iteration accept that they made (since release 1.4 a
       home pair leaves them), whether or not the CM grants it, and the pointer reset values and the OM choice are
       chosen on the cycle-level model over a stated set of loads. A throughput goal of 62 grants per cell time
       under full backlog was added to the limits.
     - backlog, pointer study on the reference model
   * - C1
     - A backlogged port can starve, because its link's grant pointer moves on even when the CM refuses it. With only
       LO(0, 0) free and ports 0 and 1 of IM 0 and port 0 of IM 1 backlogged for OM 0, the turns of port 1 at LI(0, 0)
       can fall, cell time after cell time, exactly when LO(0, 0) goes to IM 1.
     - serious
     - Starvation guard. After STARVE_LIMIT refused cell times, a port's refused first-iteration accept sets its
       link's grant pointer to the port and its accept pointer to the link, so the port keeps its link until the CM
       serves it.
     - starvation (case (a), exact comparison; the model fails the vectors' own wait bound of 8 cell times with the
       guard off), pointer study case (a)
   * - C2
     - A port that is matched only in later iterations never moves its OM pointer, so its queues for other OMs starve.
     - serious
     - The OM pointer also moves when a later iteration matches the port to the OM that its first-iteration accept
       named. The reference model did not reproduce the starvation from any of 256 sets of reset values, so the
       rule is kept without a case that shows its benefit.
     - starvation (case (b), exact comparison), pointer study case (b) with the rule on and off
   * - C3
     - A reset asserting asynchronously into flops with synchronous resets can catch an enable transfer mid-update and
       corrupt the enables.
     - serious
     - reset_sync asserts and releases the reset synchronously, two plain flops on the domain clock.
     - core_reset, ring_reset, sign-off crossings check
   * - C4
     - A ring reset soon after a core reset left no valid copy of the enables and could hang both domains.
     - serious
     - Each copy is kept through its own domain's reset and cleared only while both resets are asserted. The ring copy
       is the master and is sent again after either reset.
     - ring_reset (each reset during the other's refresh)
   * - C5
     - The ring port cannot refuse a write that arrives during the reload of the enables, and the outcome was
       undefined.
     - serious
     - Such a write gets the error flag and has no effect, and the node buffers two responses.
     - ring_reset (write in the first ring cycle after the reset, read back), ring
   * - S1
     - The grade's plan put each slice's intake beside its SRAM. Fenced intakes had already been tried in runs 007 and
       008 (pockets 70 to 80% full, placement WNS +114 ps against +187 ps unfenced, a detailed route that did not
       converge), and at 1.000 ns the product's worst path comes to about -34 ps and its register paths to about
       -65 ps.
     - serious
     - Each path class is budgeted first on the product's routed database timed at 1.000 ns with the scaled RC, and
       only what a class calls for is changed. The classes called for clock-tree steps, not placement guides, and a
       density bound on the pockets beside the macros joined the floorplan check.
     - runs/015 (budget by class), runs/017 (the grade's placed, tree and routed figures by class, slice shares,
       pocket densities)
   * - S2
     - The plan let an RTL change for the grade go into the product too, which would rebuild the product's frozen
       database from other RTL and leave its ECO without the database that signed off.
     - serious
     - The grade is built from the release 1.0 RTL, unchanged. A class that needs an RTL change stays a recorded miss
       with the change named.
     - the grade's synthesized netlist is the product's, byte for byte (runs/017); the product's sign-off runs of the
       next release
   * - S3
     - The grade has no ECO, so the step that moved the core_rst_n input buffer to RVT for shift-mode hold would not
       run, and scaling the reset pins' 555 ps bound to 500 ps would leave about -34 ps of setup.
     - serious
     - The reset pins' bound is the project's own and keeps 555 ps, the bound between the clocks becomes 1.000 ns, and
       the routed repair of the grade takes the reset-pin step. The step was not enough: at 1 GHz the hold repair put
       five buffers on core_rst_n and the bound was missed by 22.5 ps (runs/019). The synchronizer's first stage now
       takes the early clock of its second stage, four tree levels up; the pin needs no hold buffer and its bound
       has +135 ps on the routed database (runs/020), and the grade signed off with it (runs/021).
     - the grade's sign-off runs: shift hold at FF and func setup at SS on both reset pins (runs/019, runs/020,
       runs/021)
   * - S4
     - The limits analysed each SRAM at 2 mW, a 900 MHz figure, although it does a read-modify-write every cycle. At
       1 GHz the drop comes to about 2.87% of the 3% limit.
     - serious
     - The grade's limits analyse each SRAM at 2.22 mW.
     - runs/016 (IR at 1.000 ns on the product's layout, before the grade's floorplan), the grade's sign-off ir check
   * - S5
     - The plan said that neither neighbour changes, while the limits shorten the outside share of every core-clock
       port path by 45 to 60 ps.
     - minor
     - The neighbours run on the same faster clock and keep their share of the period. What stays is the outline, the
       macros, the pins and the pin order.
     - doc/integration.rst, section Port budgets (both grades)
   * - M1
     - The plan put 74 spare scan flops on no chain with their clocks tied low. The floorplan check counted every
       SDFH instance against the chains, and the scan flush failed with "some scan flops are on no chain", so neither
       CI nor sign-off would pass.
     - serious
     - Spares are created after the stitch. The stitch, the floorplan check and the scan flush leave out a flop named
       ``spare_`` whose clock is on a tie net and report their count apart. The floorplan check now follows every
       chain in the database, so a functional flop off its chain still fails.
     - floorplan check and scan flush on every configuration (runs/022, runs/024); the floorplan check's failing
       copy with one flop of chain 7 taken off its chain, and the flush's copy with chain 7 cut
   * - M2
     - Registers matched by name between the released and the changed synthesis would not match after a reset-value
       change, because the name carries the cell type (``global_en$_SDFF_PP1_`` becomes ``global_en$_SDFF_PP0_``).
       The stage would build a new register on a spare flop instead of rewiring one gate.
     - serious
     - Registers are matched with the suffix from ``$_`` on removed. The synthesis script stays as released.
     - the metal-only stage's planted change 1 maps to rewiring and no spare flop (runs/023, runs/024)
   * - M3
     - Judged on the logic group alone, the stage's test would fail rtl, which compares with the released RTL, and
       would pass an open, a short or hold lost on a rewired net unseen.
     - serious
     - The stage's configuration has its own design file with the changed RTL, and the test runs the logic, timing,
       layout and decks groups.
     - the sign-off runs of the planted changes (runs/023; both passed on the release database, runs/024)
   * - M4
     - One module beside each 62 um pass-through column leaves its end flops 31 to 39 um away, over the 25 um bound.
     - minor
     - Two modules inside each column's fence, at a quarter and three quarters of its height, 37 modules in all.
     - the distance report of each configuration, with its largest value and register (runs/022, runs/024)
   * - M5
     - "Stitch into the nearest chain" could put a core-clock spare flop onto the ring_clk chain or between a
       synchronizer's two stages, and the new hop from QN to SI has no delay where the closest hold paths at FF
       already end on scan inputs.
     - serious
     - A used spare flop joins the nearest chain on its own clock, never between a synchronizer's stages, with a
       up to three spare buffers ahead of its scan input where shift hold needs them.
     - the planted change that adds a register: its chain report, the scan flush and the sign-off run (runs/024)
   * - B1
     - At one notice per port per cell time every intake needs all 16 RMW cycles of a cell time, and a waiting ring
       read took one ahead of the decrements and arrivals. Each read left one arrival behind for good, so after
       eight reads the notice buffers were full, and 24 reads of one IM's counters, real classes or missing ones,
       dropped 16 notices whose cells were never granted.
     - serious
     - A read takes only a cycle that no event needs, or ends on an event of its word with that event's count, and
       gets the error flag after 32 cycles without either. A read of a missing class answers 0 at once.
     - ring (24 reads of words with traffic, of missing classes and of words without traffic at the full notice rate,
       drop counters 0 and 64 grants in every cell time)
   * - B2
     - The ring side wrote the master copy of the enables when a write started and answered reads from it, so a read
       in the next ring cycle returned the new word while a core reset then ended the write with the error flag and
       the old word was put back.
     - serious
     - A read of the word being written gets the held old word until the core's answer says the write succeeded, and
       an enable write waits for that answer through a core reset, since only the answer says whether the core took
       the word.
     - core_reset (an enable write and a read of it in the next ring cycle, with the core reset swept over 41
       points across the write)
   * - B3
     - The kit update scaled only the layer capacitances of M2 to M5, while the placement estimate of every signal
       net uses the averaged signal wire, so the ECO's and the grade's repairs closed against the old capacitance.
     - minor
     - The averaged signal and clock wire capacitances take the 10% too, and the derivation's comparison requires it.
     - make kit-update, with the comparison failing on a copy whose signal wire is the kit's
   * - B4
     - Each grant and accept pointer moved on its own, so traffic could leave all grant pointers of an IM at one port.
       After port 7 of an IM had sent one notice to each OM in turn, eight notices of that IM arriving together were
       matched three per cell time and the last grant left 52 edges after its notice, against the 37 of the latency
       requirement. The bench measured such groups only from reset, where the pointers are distinct.
     - serious
     - Home pairs. A rotation R per IM pairs link r with port R + r, and a requesting home pair comes before the
       round-robin pointers, so every requesting port of an uncontended IM is matched in its first iteration (32
       edges for the last of eight).
     - latency (eight-port groups of every IM after traffic as well as from reset), pointer study (52 edges with the
       pointers moving on their own)
   * - B5
     - At the full notice rate of one IM (every port one notice per cell time, all sampled at the edge ending phase 6,
       port h to OM h + s), the eight decrements of each match took phases 14 to 5 ahead of the arrivals, and the
       last notice of each group set its bitmap after the V load ending phase 8. It was granted 40 edges after its
       notice (39 at phase 7, 38 at phase 8), against the 37 of the latency requirement. Row D3 had listed this as an
       open limit, and the bench never sent this load.
     - serious
     - Arrivals go ahead of the decrements in phases 14, 15 and 0. The decrements still finish by the edge ending
       phase 10, three cycles before the class select.
     - latency (the full notice rate of one IM in every arrival phase), pointer study full-rate figure (37 edges, 40
       with decrements always first)
   * - B6
     - With the home pairs of release 1.4 the uniform load at 100% and the rotating load, sent from empty with every
       port in a phase of its own, gave 61.84 to 61.99 and 62.09 to 62.23 grants per cell time over eight sets of
       phases, below the 62.01 and 62.70 that release 1.3 gives and that the specification listed for these loads.
       A home pair left the pointers where they were, so they spread the matches less evenly.
     - serious
     - Every first-iteration accept moves the pointers, a home pair too, and STARVE_LIMIT is 2. The study gives
       62.82 to 62.88 and 63.32 to 64.00 on the same stimulus, with the eight-port groups still at 32 edges.
     - backlog (uniform and rotating loads from empty), pointer study throughput table
   * - B7
     - The home pairs added about 80 um2 to each dispatcher, and the fixed outline starts at 50.17% utilization
       against the 47% target. The 1 GHz grade's spare-cell search, measured from the placed cells before
       legalization, left one register 25.1 um from its module.
     - minor
     - The die stays as locked. The core meets its north and south edges and leaves 0.216 um free on the west and
       east, so the start is 47.91% (47.75% with release 1.7's RTL). The SRAMs get a supply grid of their own, because with the old grid the 1 GHz
       grade's VDD drop on such a core reached 3.26% (runs 028 and 029). The first row's VSS rail, half below the
       die, gets the vias that pdngen leaves out, in the finish stage, and the grade's pass-through columns are
       sized for 33% fill to hold their inputs' hold buffers (run 029). The spare search also keeps a move that
       holds the largest distance and lowers the distances beyond 20 um, and the spare cells are FIRM from the end
       of placement, so the grade's largest distance is 24.0 um on the placed and the final database (run 030).
     - floorplan check, spare-distance check, static IR in each configuration's sign-off
   * - B8
     - Release 1.5 moved the grant and accept pointers on every first-iteration accept, a home pair and a refused
       accept too, with STARVE_LIMIT at 2. With only LO(2, 5) and LO(5, 4) open (sparse-link load 72), port 7 of IM 0
       was granted for OM 5 every eighth cell time and never for OM 4, because its accepts of link 5 always met IM 2's
       turn at LO(5, 4) and each OM 5 grant cleared its counter. Over the study's 300 sparse-link loads 18 had a pair
       waiting 190 cell times or more (release 1.4: 10), and cases (a) and (f) waited 7 and 11 cell times against the
       5 and 9 given for them.
     - serious
     - Only accepts that the CM granted move the pointers. A home pair moves only its link's grant pointer, only when
       that pointer already names it and only in a calm match, and a refused starving port still claims its pair.
       Without that claim a pair of each random permutation was never served, and a home pair moving the pointer
       from further back left case (f), played from held-off links, at 15 cell times. The study gives 6 sparse-link
       loads at 190 cell times or more and 11 over 40, cases (a), (f) and (g) 5, 9 and 8 cell times, and 62.38 and
       62.79 grants per cell time at least on the uniform and rotating loads from empty. Loads 72, 204 and 277
       still hold a pair 171 to 200 cell times.
     - starvation (cases (a), (f) and (g) and sparse-link loads), pointer study
   * - B9
     - Ports of one IM that share a link were not served in turn. With every LO but LO(0, 0) held off and ports 0 to
       4 of IM 0 each keeping two cells for OM 0, ports 0, 1 and 2 got 500 grants in 2,000 cell times and ports 3 and
       4 got 250, because the home pairs took five matches of eight and the grant pointer, which a home pair moves
       only when it names the home port, stood at port 3 through the home turns of ports 0, 1 and 2. With port 0 of
       every other IM added, IM 0's ports got 31 to 63 grants and waited up to 96 cell times, and with all 64 ports
       on the LO a port waited up to 112.
     - serious
     - A port with V that ends a match unmatched while a link of its IM served another port counts towards
       starvation, STARVE_LIMIT is 3, and the home pairs count only while no port of the IM is starving, so the IM
       falls back to round robin on a shared link. The three loads give 400 grants each with gaps of 5, 50 each with
       gaps of 40, and gaps of 64, against max(k + 1, 8) x m cell times. Latency (32 and 37 edges) and the uniform
       and rotating loads (62.45 and 62.85 at least) hold, random permutations fall to 54.2 to 54.4, and sparse-link
       loads 39, 107 and 172 hold a pair of a port that is matched for another OM 183 to 200 cell times (row E4).
     - starvation (three loads on one open LO), pointer study (ports sharing one open LO)
   * - B10
     - The 1 GHz grade's port registers stood up to 52.6 ps after the mean clock arrival at SS, against 50 ps. The
       tree stage hung eleven notice entry gates of slices 5 and 6 (2.1 fF per clock pin) on one net above the
       register leaves, which already drove 21 leaf buffers. Its slew at SS reached 80.5 ps, and every register
       below it arrived 48 to 56 ps after the mean at the tree stage. Slice 0's grant registers stood 49 ps early.
     - serious
     - The entry gates on each net take their own copy of the net's driver, and in the grade the tree stage
       measures the port registers at SS, strengthens the two buffers above the leaf of any that stands more than
       40 ps after the mean and puts a delay buffer ahead of the leaf of any that stands more than 40 ps before it.
       On release 1.6's placement the farthest port register came to 39.3 ps at the tree stage.
     - the grade's tree stage report and the clocks check of its sign-off run
   * - D1
     - With the grant and accept pointers set by the rotation alone, and only LO(0, 0) and LO(5, 1) open with two ports
       of IM 0 on each, link 0 moved the rotation between two values at which link 5's pointer always named port 2.
       Port 3 was never offered a link, so its starvation counter never counted.
     - serious
     - Each link and port keeps its own round-robin pointer, and the home pair only comes first.
     - pointer study case (c), never served with the bare rotation and served every cell time now
   * - D2
     - The bare rotation held for the whole IM while a refused port was starving. With ports 4 and 5 of IM 0 starving
       in turn at CMs 4 and 5, it never moved again, and port 1 of IM 0, which shared link 0 with port 0, was never
       served.
     - serious
     - No IM-wide hold. A refused starving port sets its link's grant pointer to itself and its accept pointer to the
       link, and the two choose each other ahead of any home pair.
     - pointer study case (e), port 1 never served with the bare rotation and within 7 cell times now
   * - D3
     - When every port of an IM sends one notice per cell time, the eight decrements of each match go ahead of the
       arrivals. A notice sampled at the edge ending phase 6 is picked last, misses the V load at phase 8 and waits
       40 edges, over the 37 of the latency requirement.
     - serious
     - None in release 1.4, where it was listed as an open limit. Mended in release 1.5 (row B5).
     - pointer study, full-rate figure (40 edges in release 1.4, 37 now)
   * - D4
     - A rotation that moved at the edge ending phase 4 could give a port, seen at the phase-8 load, a home link that
       a port of an earlier iteration already held, so the port waited a cell time more (28 edges instead of 12).
     - minor
     - Without a CM refusal the rotation holds for the whole match and steps at the next load.
     - pointer study, notices of one IM on distinct cycles (0 of 2,033 late)
   * - D5
     - The OM pointer moves at the edges ending phases 8 and 12, while the requirements let pointers move only on
       first-iteration accepts.
     - minor
     - None. It moves only when a later iteration matches the port to the OM that its first-iteration accept named
       (row C2), so no pointer moves without a first-iteration accept. The specification says so.
     - starvation (case (b), exact comparison)
   * - D6
     - Flop counts, scan chain lengths and dispatcher sizes in the specification came from the release 1.3 netlist.
     - minor
     - Restated from this release's synthesis.
     - synthesis and scan reports of runs/026
   * - D7
     - The plan let the IM use a CM grant at the same edge at which CEN registers it, which needs a round trip from
       the IM to the CM and back in one cycle, although the exchange is registered at both ends.
     - minor
     - The specification states that the IM applies each CM grant, and the pointer updates, one edge after CEN.
     - the exact-comparison bench runs, whose vectors come from the reference model
   * - D8
     - The rotation's value without a first-iteration accept was not given, the phase table still named the old
       pointers and the package section counted four reset functions.
     - minor
     - The text says that the rotation steps only after a match with a first-iteration accept, and the tables name
       the rotation.
     - none (wording)
   * - E1
     - Ports of IM 0 that starve on OM 4 while every LO(r, 4) is held off keep their claims on links. Eight notices
       of IM 0 to other OMs then lose home links to the claims, and the last grant leaves 41 edges after the notices
       with the first form of the home pairs. The specification claimed 32 edges after any traffic.
     - minor
     - None in the RTL. Cells waiting in the IM are contention, and release 1.3's rules give 41 edges too. The
       specification states the conditions of the 32-edge bound (every named LO open, no other cell waiting in the
       IM). With the rules in use the case gives 36 edges.
     - pointer study, contended groups (held link 41 and claims 36 edges)
   * - E2
     - With LO(0, 0) held off, port 0 of a group sent port h to OM h takes no link in the first iteration, and only
       link 0 is left for the later ones. It waits 41 edges, as under release 1.3's rules.
     - minor
     - None. A held-off LO is contention, and the specification says so in its Pointers and Latency sections.
     - pointer study, contended groups
   * - E3
     - Every home-pair match moved the link's grant pointer past the home port. With only LO(5, 3) and LO(5, 6)
       open and ports 1, 2 and 7 of IM 0 on OM 3, the pointer kept naming port 1 or 7 ahead of port 2, whose only
       home turn went to port 1's claim. Port 2 got 4 grants in 1,200 cell times and waited up to 1,178, and it never
       had a first-iteration accept for the starvation guard to count.
     - serious
     - A home pair never moves its port's accept pointer and moves its link's grant pointer only when that pointer
       already names it, in a calm match, one with no starving port and no refused first-iteration accept in the IM
       (row B8). Port 2 is then served within 9 cell times, and within 5 since starving ports turn the home pairs
       off (row B9). Sparse open links stay an open limit.
     - pointer study case (f), starvation (five ports on one link), and the sparse-open-links table
   * - E4
     - The starvation guard counts per port and a match to any OM clears it. With only LO(5, 2) and LO(7, 5) open,
       port 3 of IM 0 is matched for OM 2 almost every cell time while CM 7 refuses its OM 5 cells, and the guard
       never holds a place for them. With the other LOs open in the first match, as the study first ran the case,
       release 1.3's rules never serve that pair.
     - minor
     - None in the guard. With the rules in use the pair is served within 8 cell times, but the guard
       itself still cannot protect a pair, and random loads on sparse open links still leave pairs unserved. Listed
       as an open limit.
     - pointer study case (g) and the sparse-open-links table
   * - E5
     - Text that still gave the bare rotation: the interface's Where requests meet, rows R11 and C1, update edges one
       phase early in the specification's pointer table and starvation guard, the README's latency figure, and a
       study comparison whose OM pointers did not start where release 1.3's did. The bench's latency run still
       measured eight-port groups only from reset.
     - minor
     - The documents give the home-pair rules and the RTL's update edges, the study compares with release 1.3's
       rules as released, and the latency run measures groups after traffic in every IM and phase.
     - latency (the model with release 1.3's rules gives 52 edges on its vectors and fails its check)
