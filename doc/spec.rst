======================
clos_sch specification
======================

clos_sch is the scheduler of one fabric plane of the Rosehip switch. The switch stripes 64 ports of 800G over eight
planes, and each plane is a memory-space-memory Clos network with eight input modules (IM), eight central modules (CM)
and eight output modules (OM) of eight ports each. Each plane has a copy of this block. Once per cell time of 16 core
cycles the block matches the 64 input ports to the 64 central links and emits the crossbar configuration of the plane
and one grant per matched port. It is built in ASAP7 and runs at 900 MHz on core_clk, with a register ring on its own
100 MHz ring_clk.

We use the index names of An Asynchronous Routing Algorithm for Clos Networks (section 2): IM i, port h of an IM,
CM r, OM j, the link LI(i, r) from IM i to CM r and the link LO(r, j) from CM r to OM j. A port has the block-wide
number p = 8i + h, and LO(r, j) has the index 8r + j. In a bus with w bits per entry, entry k is bits w*k + w - 1
down to w*k (so grant_om of port 10 is grant_om[32:30]).

The package clos_pkg holds the parameters that the modules share: CLASSES = 2 (2 to 4 allowed), COUNT_BITS = 14,
STARVE_LIMIT and the three pointer reset functions. The ports and registers that the rest of the chip sees are given
in the interface specification, and the chip-level rules in the integration notes.


Units
=====

We implement the block flat, in one level, and keep the module hierarchy through synthesis so that the floorplan can
find the cells of each slice by instance path.

===================  ======  ===============================================================
module               copies  contents
===================  ======  ===============================================================
``notice_intake``    8       notice buffers, event arbiter, RMW pipeline with bypass,
                             counter SRAM, nonempty and plural bitmaps, pending decrements
``im_dispatcher``    8       V snapshot, requests with OM choice, 8 grant and 8 accept
                             arbiters, pointers, starvation counters, match state
``cm_stage``         8       8 LO arbiters with pointers, central-link state, grants back
``config_builder``   1       grant and crossbar-select output registers, grant counter
``pass_pipe``        1       two 512-bit register stages
``ring_node``        1       ring port on ring_clk, enables, crossings to the core
``cell_timer``       1       phase counter, phase strobes, notice_ready
===================  ======  ===============================================================

The leaf modules are ``rr_arbiter`` (first request at or after a pointer), ``counter_ram`` (wraps the SRAM
``fakeregfile_64x64``), ``clock_gate`` (wraps ICGx1_ASAP7_75t_L), ``sync_cell`` (two-flop synchronizer) and
``reset_sync``.

Planned size
------------

The block is planned at about 68,000 cells, under a ceiling of 100,000. The table gives the cells of each unit in the
synthesized netlist of the frozen RTL at CLASSES = 2, next to the estimates of the first plan, which were made for
CLASSES = 4. Each copy is synthesized as a module of its own, so the copies of a unit differ a little. The counts
leave out the eight SRAMs, one in each intake.

===================  ======  ==================  ===================  ===================
module               copies  first plan, each    synthesis, each      synthesis, all
===================  ======  ==================  ===================  ===================
``notice_intake``    8       3,000               2,707 to 2,867       22,254
``im_dispatcher``    8       3,000               3,893 to 3,900       30,193
``cm_stage``         8       1,000               897 to 910           7,189
``config_builder``   1       3,000               3,299                3,299
``pass_pipe``        1       1,100               2,048                2,048
``ring_node``        1       2,000               1,963                1,963
``cell_timer``       1       200                 54                   54
top level            1                           80                   80
total                        62,300                                   68,080
===================  ======  ==================  ===================  ===================

The first plan put the block at 50,000 cells. Its estimates summed to about 62,000 for four classes, and CLASSES was
to be set within its range to come nearest 50,000. The first synthesis (runs/001) counted 78,413 cells with four
classes, 73,938 with three and 67,961 with two. Two classes came nearest and are the value in clos_pkg, but the count
stayed 36% above the plan, and no class count in the range removes the excess. Most of it is in the dispatchers
(about 3,900 cells each against 3,000) and in the inverters on the outputs of the QN-only flops, which make up about a
tenth of all cells (half of ``pass_pipe``, for example). We neither pad the plan nor cut the design to fit it, so the
synthesized size is now the plan. The ceiling of 100,000 cells is unchanged and lies 47% above it, which leaves room
for the port buffers, clock trees and repair buffers of the back end (79,061 cells after routing in runs/009).

The home pairs (see Pointers) add about 800 cells to each dispatcher. With the release 1.3 changes to the intakes
and the ring node and release 1.7's pointer rule, the synthesized netlist has 74,883 standard cells (runs/031).


Notice intake and occupancy counters
====================================

Counters
--------

Each IM keeps one occupancy counter per (port h, OM j, class c) in its own 64x64 two-port SRAM. Word 8h + j holds the
four 14-bit counters of that pair, class c in bits 14c + 13 down to 14c, and bits 63 to 56 are written as zero. A
counter saturates at 16383. The intake also holds two bitmaps in flops, ``nonempty`` (count >= 1) and ``plural``
(count >= 2), with one bit per counter.

Notice buffer
-------------

Each port has a two-entry FIFO of (OM, class). A notice is offered to its port's FIFO at edge E when notice_valid[p]
is 1 and notice_ready was 1 in the cycle before that edge. It is written if the FIFO holds fewer than two entries
after the pop at edge E, if there is one. Otherwise it is dropped and the IM's drop counter counts it. A notice whose
class is CLASSES or more is dropped and counted in the same way.

Event selection
---------------

Each IM does exactly one read-modify-write per cycle. In cycle E the arbiter picks one event, in this order:

1. a pending decrement that has not been issued yet, lowest port number first,
2. else an arrival from the first port at or after the arrival pointer whose FIFO is not empty. That FIFO's head pops
   at edge E + 1 and the arrival pointer moves to one past the port,
3. else a ring read of one of its counters, if one is waiting (a READ, which changes nothing).

In the cycles of phases 14, 15 and 0 the first two swap, and a waiting arrival goes ahead of the decrements. The
arrival pointer resets to port 0. Nothing is picked while the clear sweep runs. A waiting read never takes a cycle that a decrement or an arrival needs,
so reads cannot delay a notice. It also ends when an event of its counter word leaves S2 (a snoop), and is then
answered with the count of its class that this event wrote. A read that gets neither within 32 cycles of the end of
the sweep is answered with the error flag. A read of a class that the block does not have (c of CLASSES or more) does
not wait and is answered 0 at once.

RMW pipeline
------------

An event takes three edges from selection to write-back:

=============  ==============================================================================================
when           what happens
=============  ==============================================================================================
cycle E        the arbiter picks the event
edge E + 1     stage S1 holds the event (kind, port, OM, class), and its word address 8h + j drives raddr_in
edge E + 2     the SRAM samples the read address, and S1 moves to S2
cycle E + 2    modify: rdata_out or the bypass word, one field updated, result on the SRAM write pins
edge E + 3     the SRAM writes the word, both bitmap bits of the field are updated from the new count, and a
               decrement clears its port's pending decrement
=============  ==============================================================================================

The modify step adds 1 for an arrival and subtracts 1 for a decrement. An arrival to a counter at 16383 leaves it at
16383 and counts a saturation event. A decrement of a counter at 0 leaves it at 0 and also counts a saturation event,
though it is not expected. A READ writes nothing. The modify logic drives waddr_in, wdata_in, wmask_in (all ones)
and wen_in directly, with no register in between.

The two SRAM ports do not forward, and a read on the edge of a write to the same word returns the old word. Events on
one word in consecutive cycles therefore need a bypass. For example, an arrival to word 21 is picked in cycle 100 and
takes the count from 3 to 4 at edge 103. A decrement of the same word picked in cycle 101 reads at that same edge 103
and gets the old 3 from the SRAM. Register ``last_written`` (valid, address, word), loaded at every write edge, holds
the 4, and the modify logic uses it in place of rdata_out when its address matches. The decrement then stores 3.
Events two or more cycles apart read the new word from the SRAM and need no bypass. The behavioural SRAM model returns
the old word on a same-edge read and write, or the testbench could not see this hazard.

Clear sweep
-----------

After a core reset the intake writes zero to words 0 to 63, one per cycle, which takes 64 cycles. The bitmaps are
cleared by the reset itself.

Pending decrements and the effective bitmap
-------------------------------------------

The match reads the bitmaps while the decrements of the previous match are still on their way to the SRAM. Each port
therefore holds one pending decrement (valid, OM, class). It is set at the edge ending phase 13 for each matched port
and cleared at its write-back edge. Wherever the match reads the bitmaps, a counter with a pending decrement counts as
nonempty only if its plural bit is set::

   eff_nonempty(h, j, c) = nonempty(h, j, c) and not (pending(h) and pend_om = j and pend_class = c and not
   plural(h, j, c))

For example, port 3 is granted the only cell of (OM 5, class 1). Until the decrement is written, the counter still
reads 1 but its plural bit is 0, and the port does not ask for OM 5 again on the strength of that cell. Had it held
two cells, the plural bit would keep the second one visible.

V_raw(h, j) is the OR over c of eff_nonempty(h, j, c). The class of a matched port h with OM j is the smallest c with
eff_nonempty(h, j, c), which is strict priority with class 0 highest.


Match
=====

The match is a three-iteration request-grant-accept between the ports and the links LI(i, r) inside each IM, followed
in each iteration by a round-robin choice in each CM among the IMs that ask for one LO(r, j). It follows concurrent
round-robin dispatching (An Asynchronous Routing Algorithm for Clos Networks, section 3.2) inside the IMs. As in the
asynchronous dispatching of the same paper (section 3.3), the CMs feed their link state back to the IMs, so that a
request that loses in a CM can try a free link in the next iteration. The crossbar setting is internally conflict-free
in the sense of Parallel Routing Algorithms in Benes-Clos Networks (section 3.4), in which no LI and no LO carries two
cells.

Phase timetable
---------------

``cell_timer`` counts the phase from 0 to 15 and wraps. Phase 0 is the first cycle after the core reset is released
(the first cycle whose synchronized reset is low). "The edge ending phase k" is the edge at the end of the cycle in
which phase = k. Each step below is registered at the edge ending its phase.

=====  ============  =============================================================================================
phase  step          registered at the edge ending the phase
=====  ============  =============================================================================================
0      load          A(r, j), the match state cleared, V for iteration 0
1      REQ 0         requests of unmatched ports to unmatched links
2      GNT 0         one grant per link LI(i, r)
3      ACC 0         one accept per port, sent to the CM as (valid, j)
4      CEN 0         one IM per LO(r, j), the match recorded, the pointers and the rotation, V for iteration 1
5-8    iteration 1   REQ 1, GNT 1, ACC 1 and CEN 1, with V for iteration 2 at the edge ending phase 8
9-12   iteration 2   REQ 2, GNT 2, ACC 2 and CEN 2, with the starvation counters at the edge ending phase 12
13     class         class of each matched port chosen, pending decrements set
14     output        grant and crossbar-select registers loaded
15     (visible)     grant_valid and cfg_strobe are 1 in this cycle, and bp_link sampled here is used at the next load
=====  ============  =============================================================================================

Loads
-----

bp_link is registered at every edge as bp_q. At the edge ending phase 0 each CM loads A(r, j) = not bp_q[8r + j] and
link_en[8r + j] and global_en, where bp_q holds the bp_link sampled at the edge ending phase 15. The match state of
ports and links is cleared at the same edge. At the edges ending phases 0, 4 and 8 each IM loads V(h, j) = V_raw(h, j)
and port_en[8i + h] and global_en, so that work which arrives during a match can join its later iterations through
ports that are still unmatched.

Iteration
---------

Iteration n (n = 0, 1, 2) has the base phase b = 1 + 4n.

=========  =====  ===================================================================================================
step       phase  rule
=========  =====  ===================================================================================================
REQ        b      every unmatched port h requests every unmatched link r for which some j has V(h, j) and A(r, j),
                  and names j(h, r), the first such j at or after the port's OM pointer (wrapping)
GNT        b + 1  the arbiter of LI(i, r) grants the first requesting port at or after its grant pointer
ACC        b + 2  port h accepts the first granting link at or after its accept pointer and sends (valid, j) to CM r
CEN        b + 3  the arbiter of LO(r, j) picks the first requesting IM at or after its pointer, only if A(r, j) = 1.
                  At the edge ending b + 3, A(r, j) is cleared for every granted LO, and the IM marks port h and link
                  r matched and records (h, r, j)
=========  =====  ===================================================================================================

A request that the CM refuses leaves its port and link unmatched, and the next iteration sees the cleared A. An
iteration takes four registered cycles from request to updated central-link state. The signals between the IMs and the
CMs (requests at ACC, grants and A at CEN) are registered at both ends.

Pointers
--------

Each link LI(i, r) has a grant pointer and each port h an accept pointer, as in round-robin request-grant-accept.
Each IM also has a rotation R, which pairs link r with the home port (R + r) mod 8, so the home link of port h is
(h - R) mod 8. While no port of the IM is starving (see Starvation guard), a home pair comes before the pointers:

- GNT: link r grants its home port if that port requests it. Otherwise it grants the first requesting port at or
  after its grant pointer.
- ACC: port h accepts its home link if that link grants it. Otherwise it accepts the first granting link at or after
  its accept pointer.

While a port of the IM is starving, no pair is a home pair, and every link and port picks from its pointer alone.

All pointers are flops. "One past x" means (x + 1) mod 8.

================================  ======================  ===================================================================
pointer                           updated at              rule
================================  ======================  ===================================================================
grant pointer of LI(i, r)         edge ending phase 5     on a first-iteration accept (h, r) that the CM granted, to one past h,
                                                          but a home pair only in a calm match and only if the pointer names h.
                                                          If port h is starving and the CM refused it, to h
accept pointer of port h          edge ending phase 5     on a first-iteration accept (h, r) that the CM granted and that is not
                                                          a home pair, to one past r. If port h is starving and the CM refused
                                                          it, to r
rotation R of IM i                edge ending phase 5     one step if the CM refused any first-iteration accept of the IM
                                  edge ending phase 0     one step if the match that just ended had a first-iteration accept
OM pointer of port h              edge ending phase 5, 9  to one past j when port h is matched to OM j at that edge and its
                                  or 13                   first-iteration accept named the same j
CM pointer of LO(r, j)            edge ending phase 4     to one past the granted IM, on a first-iteration CM grant
================================  ======================  ===================================================================

A match is calm for an IM when none of its ports is starving and the CMs granted every first-iteration accept of the
IM. In any other case a pointer that the table does not move keeps its value. The IM registers the CM grants of each
iteration and applies them one edge after CEN (the edges ending phases 5, 9 and 13), before the next GNT, so its
pointer and rotation updates sit at those edges. The first GNT that sees the first iteration's updates is GNT 1.

The home pairs bound the latency of a full IM. Without contention, that is with every LO(r, j) that the notices name
open and no other cell waiting in the IM, no CM refuses an accept and no port is starving, so R holds for the whole
match. A port that requests in an iteration then requests its home link, which is unmatched because every port
matched so far in the match sits on its own home link, and which has a free LO(r, j) for its OM. The link grants the
port and the port accepts the link. So every port is matched in the first iteration that sees its notice, whatever
the earlier traffic, and eight notices of one IM arriving together are granted within 32 edges (see Latency). With
the grant and accept pointers alone, one port that had used every link in turn would leave all grant pointers of its
IM at the same port, and eight notices arriving together would be matched three per cell time, the last after 52
edges. Contention can still delay a group. With LO(0, 0) held off, port 0 of a group sent port h to OM h waits a cell
time more (41 edges), and ports of the IM that starve on an OM that the OMs hold off can claim other ports' home
links (35 edges in the case of design review row E1).

Without refusals R steps once per match, so each port is the home port of every link once in eight matches. Under
load the CMs refuse some first-iteration accepts, and the extra step moves the IM's later iterations onto other
CMs, which keeps the eight IMs from repeating the same conflict, but R can then skip values, and a port can miss its
home turns on a link for a long time. The starvation guard covers such a port (see Starvation guard).

Ports that share a link take turns. When more ports of an IM request a link than it can serve, the ports that it
leaves out start to starve, the home pairs step aside, and the link grants its requesting ports in round-robin order
from its grant pointer, which moves one past each port that the CM grants. So the k ports of an IM that share one
open LO get equal shares of their IM's grants, and their counts differ by at most 2 over 400 or more cell times. A
port waits at most max(k + 1, 8) x m cell times between grants, where m is the number of IMs with ports on the LO.
That allows one turn of slack, or one turn of all eight ports while the home pairs still count. For example, five
ports of IM 0 alone on LO(0, 0) get one grant each in five cell times, and with port 0 of each other IM added, one
grant each in 40 cell times (see Pointer study).

Only pairs that the CM granted move the grant and accept pointers, so a port that the CM refused keeps its place and
is the link's first round-robin choice again whenever the home port does not request. A pair off the rotation moves
both pointers one past itself, as round-robin matching does. After a home pair the link's grant pointer names the
port that the next rotation makes its home port, which spreads the round-robin picks of the IM's links across the
ports under load and is worth about half a grant per cell time on the uniform and rotating loads. A move from
further back would pass over ports that may wait for the link, so a home pair moves the pointer only when it already
names the home port, and only in a calm match. On sparse open links ports starve, so the home pairs step aside and
the pointers move round robin. A home pair never moves its port's accept pointer (see Pointer study for both).

The OM pointer rule lets a grant in a later iteration count, so that a port matched only in iterations 1 and 2 still
moves on to its other OMs. It follows a first-iteration accept that named the same OM, so no pointer moves without
one.

Starvation guard
----------------

Each port has a saturating counter of cell times that it ended unmatched while left out. A port is left out when the
CM refused its first-iteration accept, or when it had V for some OM while a link of its IM served another port. A
port that only bp_link holds, while no link of its IM is matched, is not left out. At the edge ending phase 13 the
counter counts up in such a cell time, clears if the port is matched, and holds otherwise. A port is starving while
its counter is at least STARVE_LIMIT, and while any port of the IM is starving the home pairs do not count (see
Pointers). When a starving port's first-iteration accept is refused, its link's grant pointer is set to the port and
the port's accept pointer to the link, so the two choose each other again until the CM serves the port.

The guard counts per port, and a match to any OM clears it, so it cannot hold a place for one (port, OM) pair while
the port is matched for another OM. Case (g) of the pointer study is such a load.

Pointer reset values
--------------------

The reset values are functions of their indices in clos_pkg (``rotation_reset(i)``, ``om_ptr_reset(i, h)``,
``cm_ptr_reset(r, j)``), and STARVE_LIMIT is a parameter there. The grant pointer of LI(i, r) resets to its home port
and the accept pointer of port h to its home link. They are chosen on the reference model over the loads of the
pointer study below.

.. list-table:: Pointer reset values and starvation limit
   :header-rows: 1

   * - item
     - value
   * - rotation_reset(i)
     - 0
   * - om_ptr_reset(i, h)
     - 0
   * - cm_ptr_reset(r, j)
     - 0
   * - STARVE_LIMIT
     - 3

Class select and outputs
------------------------

At the edge ending phase 13 the intake chooses the class of each matched port (strict priority, as above) and sets
its pending decrement. ``config_builder`` loads the grant and crossbar-select registers at the edge ending phase 14,
and they leave the block straight from those registers. The output timing is given in the interface specification.


Pass-through
============

The 512-bit bus from the ingress neighbour (west) to the egress neighbour (east) passes through two register stages
that the block owns and places. pt_out in cycle t equals pt_in in cycle t - 2. The stages have no reset and no enable.
A core reset does not stop them, because the ingress neighbour cannot be held off (pt_in has no ready) and the egress
neighbour keeps running.


Register ring
=============

``ring_node`` connects the block to the chip's register ring on ring_clk. It holds the master copy of the enables
(global, 64 port enables, 64 link enables) and answers reads of them itself. Enable writes go to the core copy, and
reads of the event and occupancy counters go to the core, through a request and acknowledge handshake. Each control
bit crosses in a two-flop ``sync_cell``, and data cross as held words sampled under a synchronized control. The
core-side holding register for read data and its acknowledge are outside the core reset, and the holding register
loads only on a new request. The register map, the word formats and the error rules are in the interface
specification.

An enable write lands in the master copy when it starts, because the enables channel carries only that copy, and
the write is answered when the core has taken the word or refused it. Until then a read of that register is answered
with the word held from before the write, and a write that the core refused puts that word back, so a refused write
is never seen. A write waits for the core's answer even when the ring side sees a core reset begin, since the core
may have taken the word just before its reset, and only the answer tells.

In the core, the ring node's side drives a register bus to the eight intakes and to ``config_builder``. The bus runs
across the whole core width, so each receiver registers the request before it decodes the address, and the ring
node registers the OR of the answers (acknowledge, error flag and data) before it uses them. A counter access therefore takes two core cycles more
than its decode alone, which is still a small part of one ring cycle.


Clocks and modes
================

=========  ======================  ==================================================================================
clock      period                  domain
=========  ======================  ==================================================================================
core_clk   1.111 ns (900 MHz)      everything but the ring side of ``ring_node``
ring_clk   10 ns (100 MHz)         ring side of ``ring_node``, asynchronous to core_clk
=========  ======================  ==================================================================================

The sign-off modes are func and shift. In shift both clocks run at 10 ns, scan_en and test_mode are 1, and the reset
synchronizers pass the raw pins. In func both are held at 0. Registers with a common enable are clock-gated through
``clock_gate``, whose test enable is scan_en.


Resets
======

Each domain has an active-low reset pin, core_rst_n and ring_rst_n. A ``reset_sync`` per domain samples its pin with
two plain flops on the domain clock, and the inverted output of the second flop is the domain's synchronous reset.
Both assertion and release are synchronous, because the flops behind it have synchronous resets and an asynchronous
assertion could catch them mid-update. No flop in the design has an asynchronous reset (ASAP7 scan flops have none).
In test_mode the synchronizers pass the raw pin.

The enables are held in both domains. Each copy is kept through a reset of its own domain alone. Each domain sees the
other's reset through a two-flop synchronizer, and a copy returns to its reset value (everything enabled) only while
both resets are asserted. The ring copy is the master. After either reset alone ends, the ring node sends its whole
enable set to the core again (a refresh), which also mends a transfer that the reset cut.

============================  ==========================================================================================
reset                         effect
============================  ==========================================================================================
core reset alone              clears the phase, the pointers, the match state, the notice buffers, the pending
                              decrements, the bitmaps, the starvation and event counters and the output valids, then
                              sweeps the counter SRAMs (64 cycles). The pass-through keeps forwarding. The core copy of
                              the enables is kept, and a refresh follows. The ring side ends an outstanding counter access
                              with the error flag, and an outstanding enable write with the core's answer.
ring reset alone              clears the ring-side control and its response buffer. The ring copy of the enables is
                              kept. The core keeps scheduling, and a refresh follows.
both resets                   as above, and both copies of the enables return to all enabled
============================  ==========================================================================================

notice_ready rises only when the sweep has finished and the core copy of the enables has been refreshed after the core
reset. It rises into a phase-0 cycle, and the first notice lands at a cell-time boundary. The shortest resets that the
chip may apply, alone and together, are given in the integration notes.


Sizes and margins
=================

Latency
-------

Latency is counted in core edges, from the edge that samples a notice (T) to the edge that launches its grant. With no
other traffic the notice is picked in cycle T, and its bitmap bit is set at edge T + 3. The worst case just misses the
V load at the edge ending phase 8 and waits 8 edges for the load at the edge ending phase 0. The grant register is
loaded 14 edges after that, at the edge ending phase 14. The worst uncontended latency is therefore
3 + 8 + 14 = 25 edges. The best case sets the bitmap at the edge ending phase 7, joins iteration 2 one edge later and
leaves 6 edges after that, 10 edges in all.

When all eight ports of one IM send a notice in the same cycle, the notices take turns in the RMW pipeline, and the
last one sets its bitmap 7 cycles after the first. Each port is matched in the first iteration that sees its bitmap
(see Pointers), so the last grant leaves at most 3 + 7 + 8 + 14 = 32 edges after the notices, after any earlier
traffic. The requirement is at most 37, which leaves 12 edges of margin for one notice and 5 for a full IM. The
bound needs the IM without contention, with every LO that the notices name open and no other cell waiting in the
IM. A held-off LO or a starving port's claim can cost a port one cell time (41 edges, see Pointers).

At the full notice rate of one IM, every port sending one notice per cell time in a phase of its own, the eight
decrements of each match share the RMW pipeline with the eight arrivals. Decrements go first from phase 1 to phase 13
and arrivals in phases 14, 15 and 0 (see Event selection). Take a notice sampled at the edge ending phase s. For s of
8 or less, the 21 - s cycles up to phase 5 of the next cell time hold at most 8 - s decrements of the last match and 5
of the new one, which leaves 8 cycles for arrivals. The notice is then seen by the V load ending phase 8 and leaves at
most 30 - s edges after it. For s of 9 or more, the decrements of phases 1 to 8 can hold it past phase 5, and it
leaves in the match after that, at most 46 - s edges after the notice. The worst case is 37 edges, at s = 9, which
meets the requirement with no margin. With decrements always first, a notice sampled in phase 6 would wait 40 edges
(see Pointer study).

Throughput
----------

One match of up to 64 grants completes every cell time, with three iterations in phases 1 to 12. Each iteration takes
four cycles from request to updated central-link state, which is the requirement's bound.

SRAM bandwidth
--------------

Per cell time an IM sees at most 8 arrivals (one per port) and 8 decrements (one per matched port). These 16 events
use all 16 RMW slots of the cell time. The arbiter must not idle while work waits. A ring read of an occupancy counter
therefore gets only a slot that no event needs, and at the full notice rate there is none. Such a read is served by the
next event of its counter word (the snoop), or gets the error flag after its 32-cycle wait. For example, with every
port sending one notice per cell time for OM h and every port granted in each cell time, a read of (port h, OM h) is
answered within a cell time with a count, a read of (port h, OM j) for j other than h gets the error flag, and no
notice is lost in either case. Software that polls occupancy counters at full load retries on the error flag.

The 8 decrements of a match are picked from phase 14 on. Arrivals can take the cycles of phases 14, 15 and 0, and
from phase 1 the decrements go first, so the last is picked by phase 8 and written by the edge ending phase 10 of
the next cell time. The next class select at phase 13 therefore finds all pending decrements free, with 3 cycles of
margin. This is why one pending decrement per port is enough.

Modify cycle
------------

The SRAM's clock-to-output is 218 ps in its Liberty view, 240 ps with the 10% derate that we apply to this
typical-only model, and its setup is 50 ps. Of the 1,111 ps period, after 33 ps of setup uncertainty, about 790 ps are
left for the bypass multiplexer, the 14-bit increment or decrement of one field and the wires to the write pins and
the bitmap flops, before the 5% derate on the logic. The field select and the bypass compare can be computed a cycle
early from S1. The slack of this path and of the whole design after each flow stage is recorded in runs/.

Registers and area
------------------

The register count follows from the rules above. The first plan counted it for CLASSES = 4.

=========================================================================  ==========
group                                                                      first plan
=========================================================================  ==========
nonempty and plural bitmaps (8 IMs x 64 words x 4 classes x 2)             4,096
pass-through (2 x 512)                                                     1,024
notice FIFOs and arrival pointers (64 ports x 2 entries x 5 bits, fill)    790
pending decrements (64 x 6)                                                384
RMW stages and bypass word (8 x about 85)                                  680
V snapshots (8 x 64)                                                       512
pointers (4 kinds x 64 x 3 bits)                                           768
starvation counters (64 x about 3 bits)                                    190
dispatcher step registers and A copies (8 x about 320)                     2,560
CM stages (8 x about 80)                                                   640
grant and crossbar-select outputs, chosen classes                          1,030
ring node, enable copies, event counters                                   800
bp register, phase counter, synchronizers                                  90
total                                                                      13,600
=========================================================================  ==========

The synthesized netlist of the frozen RTL at CLASSES = 2 has 10,810 flops (10,971 in release 1.5). Two classes take
2,048 registers out of the bitmaps, and the first synthesis counted 13,244 flops at four classes against the 13,600
above.

The outline was sized from the first synthesis. As scan flops (SDFHx1, 0.3645 um2) its 10,810 flops took 3,940 um2,
and the other 57,270 cells added 5,602 um2 (about 0.098 um2 each), for 9,542 um2 of cells. The eight SRAMs are
8.36 x 28 um each, 1,873 um2 in all. At the starting utilization of 47% the core needed (9,542 + 1,873) / 0.47 =
24,290 um2, which on the row and site grid gave a die of 196.02 x 130.68 um (3,630 sites by 484 rows, 3:2) around a
core with a 2.16 um margin. The outline was fixed at RTL freeze, because the bump map and the pin order are built
around it, and the die lies within 84 um2 of the 25,700 um2 limit.

The netlist took 10,320 um2 at scan size when the core was sized, which that core would start at 50.4%. The core therefore fills the
die from its south to its north edge and leaves 0.216 um free on the west and east. The rows must stay on the M2 grid,
so a south margin is a whole number of rows. The mirrored macros' pins must land on M4 tracks, so a north margin is a
multiple of 2.16 um, and 2.16 um there would leave the start at 48.2% even with no other margin. The west edge stays
on the 0.108 um step at which the sites meet the M1 and M3 tracks. The core is 195.59 x 130.68 um (25,559 um2, 484
rows) and starts at 47.75% with 10,331 um2 of cells at scan size. Each of the eight slices is 24.45 um wide.
By the first plan's rule of about 0.08 um2 for each cell that is not a flop, its 62,000 cells would have needed a
core of about 22,800 um2 (185 x 123 um).

Pins
----

========  ====  =====================================================================================================
edge      pins  ports
========  ====  =====================================================================================================
north     769   notice_valid, notice_om, notice_class, notice_ready, grant_valid, grant_om, grant_class
south     613   cfg_strobe, cfg_im_valid, cfg_im_port, cfg_cm_valid, cfg_cm_im, bp_link, core_clk, core_rst_n,
                scan_en, test_mode, scan_in, scan_out
west      512   pt_in
east      580   pt_out, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, ring_clk, ring_rst_n
total     2474
========  ====  =====================================================================================================

Each slice carries 96 north pins (8 ports x 12 bits), about one per 240 nm of a 23 um slice, against the 48 nm pitch
of M5. The 512 pass-through pins on each side share M4 and M6 between 36 and 97 um above the die's south edge, about
one per 240 nm on each layer.

Scan
----

The 10,971 flops of release 1.5's netlist form 16 chains: 15 on core_clk of 710 or 711 flops and one of 307 on
ring_clk. One load takes about 7.1 us at the 100 MHz shift clock.


Floorplan
=========

The block is a 3:2 rectangle, and we cut its core into eight vertical slices, numbered 0 to 7 from west to east. The
slices set the order of the pins and the SRAMs. Slice k carries the north pins of ports 8k to 8k + 7 and the south pins
of IM k and CM k, and it holds the SRAM of IM k. Only the two pass-through columns, the ring node and a hold strip
beside each SRAM are fenced. The intakes, dispatchers and CM stages are left to the timing-driven global placer, and
many of them spread beyond their own slice.

.. figure:: ../runs/units.png

   Cells of the routed design by unit, with the placement fences outlined in black and the slice boundaries in grey.

The dispatchers and CM stages have had no fence since run 002, in which fences around whole slices made the global
placer diverge (GPL-0304) wherever the full-height fences left narrow channels. The intakes had fences beside their
SRAMs until run 008. With them the pockets beside the macros were 70 to 80% full before the tree and held most of the
detailed router's violations, while the lower parts of the fences held 10 to 20%. Without them the pockets come to 42
to 53% in 10 um bins and the rest of the core to 45 to 56% (run 008).

The placed units fall into three bands, which the figure labels Ik, Dk and Ck (run 029, the product's routed
database):

- The intakes fill the north part of the core, beside and below the SRAMs, most of each in its own slice (51 to 92%
  of its cells).
- The dispatchers fill the middle of the core. D2 and D6 lie under the intakes, D1, D4 and D5 across the middle,
  D0 in the south-west, and D3 and D7 in the south-middle, beside the CM stages.
- The CM stages lie along the south edge, C2, C1, C3, C4, C5 and C7 from west to east, with C0 above C2 and C6
  above C4 and C5.

Between 12 and 62% of the cells of a dispatcher lie in its own slice, and 0 to 97% of a CM stage's (C0 and C1 lie in
slice 2 and C6 across slices 4 and 5; scripts/slice_shares.py). The config builder's crossbar-select
registers stand along the south edge above the cfg pins, and its grant
registers along the north edge below the grant pins.

The exchange between the IMs and the CMs needs 104 wires per IM (32 request wires, 8 grant wires and the 64 A bits),
832 in all. No band is set aside for it. The dispatchers sit directly on the CM row, and the exchange wires span at
most the core width. Global route found no overflow in runs 008 and 009.

Each SRAM has its pins on one long side, on M4. The eight macros touch the north core edge and stand in four
back-to-back pairs, one pair on each boundary between slice 2m and slice 2m + 1. The macro of slice 2m is placed MX,
with its pins facing west into slice 2m, and the macro of slice 2m + 1 is placed R180, with its pins facing east into
slice 2m + 1. This leaves no thin channel between two macros, and each macro looks at its own intake logic. Rows are
cut 1.08 um from each macro's pin and south edges. Beyond that, a strip 4.32 um wide runs along the pin edge up to the
core top, and rows 1.08 um deep run under the macro. Both are fenced for the tie cells of the macro's write mask alone,
which keeps them free for the hold buffers on the SRAM inputs (the macro asks for 50 ps of hold). Run 005 widened the
strip from 3.24 um to keep those buffers out of the crowded pocket beside slice 0's SRAM.

The macro pins set where the core top may lie. In both MX and R180 the pin centres lie 0.108 + 0.096n um below the
core's top edge, and the M4 tracks lie at 0.012 + 0.048m um from the die origin. The pins land on tracks when the core
top is at 0.024 um modulo 0.048 um. The die's north edge, at 130.68 um, is on that residue, and the rows stay on the
M2 grid only if the core top moves by whole rows, so the core top can meet the die edge or lie 2.16 um (eight rows)
below it. Placed R0 or MY, the macro would need the top at 0.016 um modulo 0.048 um, which is off the 6 nm grid, and
its pins would miss the tracks by 2 to 22 nm whatever the height.

The pass-through runs across the core below the SRAM band. Stage 1 is a column of flops along the west core edge and
stage 2 a column along the east edge, and bit b uses the same row at both edges. Each column is fenced together with
the port buffers of its stage (run 009) and sized for 45% fill, which leaves room for the hold chains on the
pass-through inputs beside their flops (run 005). The 1 GHz grade sizes them for 33% fill (see Speed grade at 1 GHz). The ring node is fenced in the south of slices 6 and 7, just above
C7 and clear of the stage 2 column, and only its pins go to the north end of the east edge, above the
pass-through pins. It could not stand directly south of slice 7's SRAM, because slice 7's intake needs that pocket.
Its 100 MHz clock and 4 ns budgets allow the distance to its pins (run 002). The top of its fence still lies below the
depth that the intakes of slices 6 and 7 would fill at 60%, although the intakes themselves are no longer fenced.

==============  ==================================  ====  ==================================================
fence           contents                            fill  extent (um)
==============  ==================================  ====  ==================================================
pass_west       stage 1 flops, pt_in port buffers   45%   x 0.22 to 7.94, y 35.37 to 99.63
pass_east       stage 2 flops, pt_out port buffers  45%   x 188.08 to 195.80, y 35.37 to 99.63
ring_node       ring node                           50%   x 148.01 to 185.92, y 17.28 to 34.56
hold0 to hold7  tie cells of the SRAM's write mask        4.32 beside the pin edge, 1.08 under the macro
==============  ==================================  ====  ==================================================


Power, clock tree and scan
==========================

M1 to M7 carry signals and M8 and M9 the supplies. Followpin rails on M1 and M2 connect to straps on M5 and M6, which
connect through via stacks to a mesh on M8 and M9. The M5 straps also cross the SRAMs' M4 supply stripes and feed
them. The SRAMs draw 16 mW together (2 mW each for the analysis) in the top 28 um of the core, about 2.9 W/mm2 over a
195 um width. At the core's 5.4 um pitch only one or two strap pairs would cross an SRAM's pins, and where the SRAM
stands against that pattern decides which. So the SRAMs have a grid of their own, with three M5 pairs at half the
pitch centred on each macro and M7 via stacks over them at the core's pitch. The core's straps end below the macro's
halo and the macro's start inside it, so the two patterns need not line up. Elsewhere the stacks stand on every
second strap pair and in each SRAM's column. M8 and M9 carry nothing else, so both are filled with 2 um straps at a
3.125 um pitch. The M9 straps are grouped in columns under the bump columns of their rail, and over the SRAM band
three M8 straps in four are VDD, because VDD has a bump row over the band and VSS only one just south of it. With one
pair of each net over an SRAM and two M8 straps in three for VDD, the 1 GHz grade's routed database of run 028 showed
3.26% VDD drop at slice 1's SRAM, and the same database with this grid shows 2.29% on VDD and 2.11% on VSS (run 029).
The core meets the die's south edge, so the first row's VSS followpin rail lies half below the die, and pdngen
places none of its vias. The finish stage copies onto it every via of the next VSS rail, 0.54 um above: the M1-M2
array and the stack up to each M5 strap (run 029). The static drop limit is 3% per rail
at the typical corner, which is 21 mV of 0.7 V. The analysis feeds each rail under the chip's bumps, which are on a
50 um pitch, with several feed points under each pad. The integration notes give the bump positions that the block
needs.

The core_clk tree starts at the south middle of the core and uses LVT buffers. The SRAM clock pins are balanced with
the intake registers. The tree aims the port registers at 30 ps of the mean clock arrival, inside the 55.6 ps
limit. The core reset synchronizer's first stage takes its clock two tree levels above its leaf. Its D input is the
raw core_rst_n pin, which in shift mode is a tester input whose hold at FF is the closest in the design, while the
pin's 555 ps bound ignores the first stage's clock latency. With the stage on its leaf, release 1.2's first build
needed a delay buffer on the pin for that hold, which left the bound 9 ps at SS, less than the kit update takes
there (runs/022). One level up, the net drives 17 loads and its slew at the stage was higher; two levels up, its
buffer drives two tree buffers and the stage (runs/024). The scan path from the first stage to the second then takes
hold buffers from the repairs. ring_clk enters at the
north end of the east edge, and its small tree stands in the south-east of the core, inside the ring node's fence
with the registers it clocks.

There are 16 scan chains. Chains 0 to 14 are on core_clk and are stitched by location, and chain 15 holds the ring_clk
flops. No chain mixes the two domains, and no chain ends on the first stage of a synchronizer. A scan-shift simulation
flushes each chain.


Kit update ECO
==============

Once the design has signed off, a script derives the updated kit from the installed one. The update bans the SLVT
flip-flops (scan or not) and, in every Vt, the smallest XOR2, XNOR2, majority and full-adder cells. It also adds 10%
to the M2 to M5 wire capacitance, both in the RC estimates of the flow and in the extraction rules. The ECO starts
from the routed database of the frozen design. It replaces or remaps each banned instance, repairs timing and reroutes
the changed nets, touching at most 5% of the instances. Macros and pins stay where they are.

We prepare for this from the first synthesis on. Flops and clock buffers are LVT, SLVT is kept to the data path and to
25% of the cells at most, and adders are mapped without the full-adder cell. The synthesis report counts the cells
that the update will ban.

The cost of the update was first measured on run 009's routed database before the design was signed off (runs/010).
With the scaled extraction rules the worst setup slack at SS fell from +40 to +14 ps, hold got no worse, and the slew
misses at SS rose from 208 to 792 pins just over the limit. The global-route repair of the frozen flow therefore
keeps a 25% slew and 20% capacitance margin, and its routed repair a 10% margin on both, so that the signed-off
database has room for the update (runs/010).

The ECO (``make eco``) runs in stages on the frozen routed database, each in a session of its own:

1. extraction of the frozen database with the scaled rules;
2. the ECO proper: timing on those parasitics with the scaled RC estimates, a swap of every banned instance for an
   allowed cell of the same function (the LVT twin of an SLVT flop, the smallest allowed size of a banned XOR2 or
   XNOR2), repair of slew, capacitance, setup and hold with the margins of the routed repair, legalization of the new
   and resized cells with every other cell locked, and detailed route of the changed nets only;
3. fill, and the ECO's database, DEF and netlist;
4. extraction of the ECO database with the scaled rules, its GDS, and the count of banned cells in its netlist.

A majority or full-adder instance has no allowed cell of the same size family and would stop the ECO, but synthesis
maps none. The raw reset pins get their own hold step: in shift mode they are timed as synchronous inputs, and their
hold at FF is the closest in the design, but a hold buffer costs more setup at SS than their 555 ps bound leaves. The
ECO moves the LVT cells between each pin and its first synchronizer stage to RVT, one at a time, until hold meets the
2 ps margin with setup still met. The ECO is judged by its own sign-off configuration (signoff/clos_sch_eco.toml), with
the same limits as the frozen design, the scaled extraction rules at every corner, and a comparison with the frozen
database that keeps the ports, logic, clock tree, pins, pin order and outline.

On the signed-off database the update cost 8 ps of setup at SS and failed no endpoint, because the frozen flow had
kept its slew margins for it. The ECO added six slew buffers and two hold buffers and moved the core_rst_n input
buffer to RVT, 9 of 80,270 cells, and routed 18 nets again (runs/012 to runs/014).


Speed grade at 1 GHz
====================

The 1 GHz grade is the same block for a fabric with more speed-up, a 16 ns cell time in place of 17.8 ns. It comes
from the same RTL, so it behaves the same cycle for cycle, and it stands in the product's place in the chip with the
same die, macros, pins and pin order. The neighbours run on the same faster clock, so each port keeps its share of the
period (the integration notes give both grades' budgets). The grade is built with ``make GRADE=1ghz`` in
build/clos_sch_1ghz and signed off by signoff/clos_sch_1ghz.toml, which takes the grade's period and budgets from the
same constraints as the product (constraints/clos_sch_budgets.tcl).

The grade is built on the updated kit from its first synthesis. Its dont-use list holds the banned cells, its RC
estimates and extraction rules carry the 10% on M2 to M5, and it needs no ECO. The product's synthesis settings already
kept every banned cell out, so the grade's synthesized netlist is the product's, byte for byte, and the grade differs
from the product from placement on.

The grade was budgeted by path class on the product's databases timed at 1.000 ns with the scaled RC (runs/015). At
placement every class had at least 60 ps to spare. The clock tree took it away in two ways. A clock gate is clocked
about 140 ps ahead of the registers, by the delay of the gate and of the buffers that the tree builder puts under it,
and the path into its enable loses that time. The hold repair puts delay cells sized for FF on paths into the SRAMs and
from the notice pins, and at SS they cost 110 to 180 ps each. The grade's flow answers each class with a step of its
own, set in flow/clos_sch/grade_1ghz.tcl:

==================================  ===============================================================================
class                               step
==================================  ===============================================================================
reset tree (the core reset          The second stage of the core reset synchronizer takes its clock five tree levels
synchronizer to about 2,900         above its leaf, on the first net below the register tree's root buffer. Its
endpoints, bitmap gate enables)     inputs are the first stage and the scan chain, both with most of a cycle to
                                    spare. Releases 1.0 and 1.1 took four levels, about 180 ps early; with the spares
                                    that net's driver stood 88 um from the stages and their clock pins had 60.5 ps
                                    of slew at TT, over the 60 ps limit (runs/022, runs/024).
notice port to entry-gate enable    The 64 notice entry gates lose the buffers under them and drive their eight
                                    registers themselves as ICGx3. Each is clocked at the level of the net one
                                    level above the register leaves whose buffer stands nearest, so the gate sees
                                    the edge about one leaf buffer before the registers, and its own registers see
                                    it with them. The gates on each such net take a twin of the net's driver,
                                    because their clock pins (2.1 fF each) would load the net far beyond what the
                                    tree builder balanced.
port registers                      After the tree, a port register more than 40 ps after the mean arrival at SS
                                    has the two tree buffers above its leaf swapped for BUFx24, and one more than
                                    40 ps before it gets a delay buffer ahead of its leaf buffer. This keeps the
                                    port registers inside the 50 ps allowed, with 10 ps left to routing.
counter read-modify-write           Each SRAM's clock buffer is fed one tree level higher, so the macro sees the edge
                                    about 40 ps earlier than in the product, about with its registers. Its inputs
                                    need less hold delay, and its read data gets more time.
slow flops                          Scan flops may take a stronger LVT size (SDFHx2 to SDFHx4) in every repair.
all classes                         The repairs at the tree and global route aim 15 ps above zero and the routed
                                    repair 5 ps, since the product lost 17 ps between the tree and the routed
                                    database.
hold at the routed repair           The routed repair aims 6 ps above zero for hold, against the product's 2 ps,
                                    since its estimates lost up to 2.9 ps once the changed nets were routed again.
raw reset pins                      The core reset synchronizer's first stage takes the same early clock as its
                                    second stage, so the core_rst_n pin's shift-mode hold at FF needs no delay, and
                                    the routed repair moves the cells between each reset pin and its first
                                    synchronizer stage to RVT while that hold is short of its margin, as the
                                    product's ECO did.
pass-through inputs' hold           The pass-through columns are sized for 33% fill, against the product's 45%.
                                    The plain-buffer hold repair puts several buffers on each pt_in bit, inside the
                                    west column. At 37.5% that column is 77% full after the tree, and global
                                    route's hold repair then leaves about 570 cells outside it, whose overflow the
                                    route can't clear (run 029).
==================================  ===============================================================================

No other guide or fence was added for the grade. The exchange, the pass-through and the register bus kept 80 ps or more at
1 GHz on the product's routed database, and the classes that fell short did so at the clock tree, not at placement.
Seven trials of the tree stage chose these steps (runs/017). Moving every small clock gate onto the leaves made about
3,500 registers late by a gate delay and pushed the gated port registers 60 to 77 ps from the mean, so only the
entry gates, whose enables come straight from the pins, are moved.

Built this way, the grade's core clock closes at 1.000 ns with about 50 ps to spare at SS on the routed database
(runs/019). The hold repair uses plain BUFx2 cells and keeps a setup margin, because the kit's HB4xp67 delay cells
cost about 3.2 times their FF delay at SS and had stacked up on notice paths at global route. That costs about 4,000
more hold cells than the product (6,499 in run 019 and 6,581 in run 021, against 2,447). Those counts took only the
hold cells at the top level of the netlist. Counted with those inside the units, release 1.1 has 7,563 in the grade and
2,978 in the product, and about half of the grade's serve port inputs (runs/022, make hold-cells).

In run 019 one path missed. The raw core_rst_n pin is bounded at 555 ps from the mean clock arrival to its first
synchronizer stage, and in shift mode the same pin is a tester input whose hold at FF needed about 60 ps of delay with
the first stage at its leaf. At 1 GHz the repairs put five buffers on it for that hold, and the bound was missed by
22.5 ps. Because the bound ignores the clock latency at the first stage, the first stage now takes the early clock of
the second stage, four tree levels above its leaf: the pin needs no hold buffer, and the bound has +135 ps on the
routed database (runs/020). One level up was tried first and still took four buffers. Release 1.2 moves both stages
one level further up, for the clock pin slew given in the table above (runs/024). In the functional mode the
first stage is no port register (the pin is asynchronous), so the 50 ps bound on port registers' clock arrival does
not hold it; in shift mode it is one, under that mode's bound of 500 ps.

Built from a clean checkout with that change (runs/020), the grade's sign-off had one miss left: a scan path's hold at
FF, -0.87 ps, which the routed repair had fixed to the product's 2 ps margin on estimates and which came out 2.9 ps
short once the repaired nets were routed again and extracted. The grade's routed repair now aims 6 ps above zero for
hold. It added 195 hold buffers over run 020 (6,581 in all), the rerouted and extracted database kept +4.3 ps at
FF, and the grade signed off from a clean checkout (runs/021).

The floorplan check holds every pocket between the macros to half full as a whole, since pockets filled to 70 to 80%
in runs 007 and 008 did not route.


Spare cells
===========

From release 1.2 every configuration carries spare cells, so that a functional fix after tape-out costs only metal
masks. The spares come in 37 identical modules of 26 cells, about 3 um2 each. Every spare instance is named
``spare_<module>_<kind>_<n>`` (``spare_s3r2_nand2_1``), and the flow's and our own scripts find the spares by that
prefix.

===========  ====================  =====  =======================================================================
kind         master                count  why
===========  ====================  =====  =======================================================================
inv          INVx2_ASAP7_75t_L     4      a polarity fix is the most common patch, and the QN-only flops put an
                                          inverter behind most registers already; x2 drives a group of about
                                          eight register inputs across the module's reach
buf          BUFx2_ASAP7_75t_L     1      the grade's hold cell, and the delay ahead of a used spare flop's scan
                                          input where shift hold at FF needs it
buf          BUFx4_ASAP7_75t_L     1      a rerouted net of up to two reaches, or a register group's enable
nand2        NAND2x1_ASAP7_75t_L   4      any function decomposes into NAND2, NOR2 and inverters; x1 is the
nor2         NOR2x1_ASAP7_75t_L    4      smallest size that the flow uses (the xp sizes are kept out)
aoi21        AOI21x1_ASAP7_75t_L   2      the enable and reset forms that synthesis makes of next-state logic
oai21        OAI21x1_ASAP7_75t_L   2      (D = reset ? value : enable ? data : Q)
aoi22        AOI22x1_ASAP7_75t_L   1      a two-way select
oai22        OAI22x1_ASAP7_75t_L   1
xor2         XOR2x1_ASAP7_75t_L    1      a counter or compare bit; the kit update bans the xp5 size
xnor2        XNOR2x1_ASAP7_75t_L   1
sdfh         SDFHx1_ASAP7_75t_L    2      a fix that adds a state bit; the design's scan flop, LVT since the
                                          kit update bans SLVT flops
tiehi        TIEHIx1_ASAP7_75t_L   1      the module's inputs
tielo        TIELOx1_ASAP7_75t_L   1
===========  ====================  =====  =======================================================================

Every master is LVT, since a fix will most often land on a path that already has little slack, and none is a cell
that the kit update bans, so the kit-update ECO swaps no spare. The NAND2 and AOI inputs sit on the module's tie-high
net (``spare_<module>_hi``) and all other inputs on its tie-low net (``spare_<module>_lo``), the flops' clock, scan
enable, scan input and data pins among them. Every output is open. Gates and tie cells are dont_touch, so that no
repair takes or resizes them. The flops are not, since a dont_touch flop stops the tree builder. Their clock on the
tie net keeps them out of the tree, so the tree, its skew and the clock power are those of a design without spares.

Placement
---------

A module goes where a fix would need it, near registers. The placement stage creates the modules after global
placement, the scan stitch and the repairs, and before legalization, so they are legalized with the design
(flow/clos_sch/spares.tcl). The well taps are placed with the floorplan, before any cell, and the fill comes last, so
the spares take free sites between the taps and before the fill.

- Each pass-through column holds two modules inside its fence, at a quarter and three quarters of its height.
- The ring node's fence holds one module, which starts at the middle of the ring registers.
- Each slice holds four. Its registers (those outside the fences), sorted south to north, are cut into four bands of
  equal count, which are in most slices the CM band, the two dispatcher rows and the intake pocket. Each band's module
  starts at the centre of the band's registers.

Since units drift across the slice edges, the slice modules then follow the registers for 20 rounds. In each round
every register goes to its nearest module, and each slice module moves to the centre of the registers it holds (the
ring module too, within its fence). The centre is taken in Manhattan distance: the middle of the registers' spread
along both diagonals, which is the point whose farthest register is nearest. A short local search follows. Each
step takes one of the five registers farthest from their modules and moves one of the four free modules nearest to it
0.5 or 1 um towards it. The move is kept if it lowers the largest distance, or keeps it and lowers the sum of squares
of the distances beyond 20 um. The second rule matters where a module sits midway between two registers on opposite
sides: no small move of it helps, but a neighbour can come closer and take one of them over. A module's cells stand in
rows of about 3 um around its point, moved clear of the macros and of every fence but its own, because cells left in
a hold strip join that fence at legalization and are spread along it. Legalization moves registers by a few um, so the
modules are placed once more from the legal register places and legalized again. From then on every spare cell is
FIRM. The later stages legalize around their new buffers, and in the pass-through columns the hold buffers would
otherwise push a module's cells several um along the fence.

In runs/031 the distance check gives 23.5 um in the product and 23.6 um in the grade, the same on the placed and on
the final database.

The distance check (scripts/spare_distance.tcl) gives every register's Manhattan distance to the nearest module,
whose place is the mean of its cells, and fails above 25 um. It runs on the placed database in CI and on every final
database, and it fails on a copy of the placed database without the modules of slices 3 and 4.

The stitch, the floorplan check and the scan flush leave out a flop named ``spare_`` whose clock is on a tie net,
and report the count apart (74). A functional flop off its chain still fails: the floorplan check follows every chain
in the database from its scan_in pin to its scan_out pin and fails on a copy with one flop of chain 7 taken off, and
the scan flush fails on a copy with chain 7's scan input cut.

The starting utilization is measured on the floorplan, before spares and placement. It is 47.75% (runs/031, see
Registers and area).



Metal-only ECO
--------------

A functional fix after tape-out is made in metal alone by ``make metal-eco CHANGE=tests/cases/NAME.patch``, on the
released ECO database (flow/metal_eco.mk). The patch applies to a copy of rtl/, and the stage writes a design file
that lists the changed copies, so that sign-off compares the result with the changed RTL.

1. The changed RTL is synthesized with the released synthesis script, unchanged.
2. scripts/metal_eco.py compares the released and the new netlist cone by cone. Registers are matched by name with
   the type suffix removed (everything from ``$_`` on), because the suffix carries the reset value
   (``global_en$_SDFF_PP1_`` becomes ``global_en$_SDFF_PP0_``). Synthesis maps a changed unit again as a whole, so a
   cone that looks different but has the same inputs and the same function is taken as unchanged: exhaustively up to
   28 inputs, otherwise on 4,096 random patterns that are not nearly constant. For the enable change below, a
   structural comparison alone found 263 changed cones and asked for 1,984 spare gates, and this one finds one cone
   and two gates. Equivalence at sign-off proves the result.
3. Each new gate goes onto the nearest free spare of its kind within 25 um of the mean place of its neighbours. A
   gate of a kind that no module holds is decomposed into NAND2, NOR2 and inverters. Its inputs read released nets
   found by their driver instance and pin, since repair buffered many nets after synthesis. The stage clears
   dont_touch on the spares that it takes and leaves the replaced gates in place with unused outputs.
4. A new register takes a spare flop. Its clock comes from the nearest leaf net below the clock gate or port that
   clocks its group, and it joins the nearest chain on its own clock, never after a synchronizer's first stage. Where
   the shift hold at FF into the next scan input is estimated under 10 ps, spare buffers go ahead of that input, one
   at a time up to three, until it reaches 10 ps. The stage stops if the hold is still negative behind three.
   The stage writes a new chain report.
5. Only the changed nets are routed again (global route incremental, the nets' wires destroyed, detailed route). No
   cell is added, removed, moved or resized, and the fill stays as it is.
6. The result is extracted with the kit update's rules, written as database, DEF, netlist and GDS, and timed at every
   corner in both modes. A negative slack stops the stage, since no spare rewiring repairs it there.

The stage stops when a change needs more of one spare kind than lies within reach, and names the kind, the gate and
its place and nearest module. A patch is judged by signoff/clos_sch_metal.toml (``-D change=NAME``), which holds the
product's locked limits, the changed design file, the new synthesis as files.synth, and [frozen] on the released
ECO database with base layers, pins, pin order and outline kept. It runs the logic, timing, layout and decks groups,
since an open, a short or hold lost on a rerouted net shows only there.

The three planted changes are in tests/cases (``make metal-eco-test``, runs/023 and runs/024):

=========================  ==================================================================  =====================
patch                      change                                                              expected
=========================  ==================================================================  =====================
metal_change_enable        global_en resets to 0, and loads only while the ring is out of      rewiring and spare
                           reset                                                               gates, no spare flop
metal_change_register      the cell timer registers sweep_done_all once before notice_ready    a spare flop clocked,
                                                                                               stitched and timed
metal_change_parity        notice_ready also waits for even parity of the phase strobes        the stage stops for
                                                                                               want of XNOR2 spares
=========================  ==================================================================  =====================

Each planted change keeps the bench passing on its RTL, because the power and ir checks run the workload bench on the
final netlist.


Verification
============

A cycle-level reference model in Python (model/) implements the intake, the match and the outputs exactly as above and
writes the vectors of the deterministic bench runs to tests/cases/. The self-checking testbench drives the top from
those vectors and compares all grants and crossbar selects of each cell time and the listed counters. The register
ring and the resets are outside the model, and the bench checks them as properties of the interface specification.

=============  ====================================================================================================
bench run      checks
=============  ====================================================================================================
workload       saturating random traffic with light backpressure (exact), match interval and peak grants
latency        single notices over all 16 phases, eight ports of one IM together from reset and after traffic
               (one port through every OM, then light traffic) in every IM and phase, every port of one IM at the
               full notice rate for ten cell times in each of the 16 arrival phases, worst uncontended latency
backlog        full backlog, then one notice per port per cell time, grants per cell time over the last 64; after a
               core reset, uniform and rotating loads from empty (each port in a random phase of its own, 3,000
               cell times each), at least 62.01 and 62.70 grants per cell time over cell times 600 to 2,999
permutation    fixed permutations held until a cell time gives 64 grants
priority_bp    strict class priority, bp_link changing in the middle of a match
saturation     a counter driven to 16383, third notices dropped, drop and saturation counters
hazard         events on one counter word 1, 2 and 3 cycles apart, arrival and decrement meeting in the pipeline
starvation     three ports on one open LO(0, 0), a second OM's cell behind a backlog, and five ports on one link;
               after a core reset each, cases (a), (f) and (g) and five sparse-open-link loads of the pointer study
               (load 51 with its pairs moved six IMs on, so that IM 6's guard starves),
               longest wait of a (port, OM) pair, and three loads of ports that share LO(0, 0), their grant counts
               and longest gaps between grants
ring           each register of the map, error responses, one response per request, occupancy reads at the full
               notice rate (no drop, error flag only on words without traffic)
core_reset     core reset alone in mid-traffic, the pass-through, a ring read cut by the reset, fenced enables kept,
               an enable write and a read of it in the next ring cycle with the core reset swept across the write
ring_reset     ring reset alone in mid-traffic, fenced enables kept, resets close after one another
enables        port, link and global enables changed in the middle of matches
=============  ====================================================================================================

The limits hold ``match_interval_cycles`` to 16, ``peak_grants`` to at least 64, ``uncontended_latency_cycles`` to at
most 37 and ``backlog_grants_per_cell_time`` to at least 62. The backlog run's own checks hold
``uniform_grants_per_cell_time`` and ``rotating_grants_per_cell_time`` to the release 1.3 figures of 62.01 and 62.70,
and the latency run fails when any of its notices waits more than 37 edges. The measured figures are recorded in runs/ and in the
README once the runs exist.

The starvation run plays cases (a), (f) and (g) of the pointer study for 60 matches each and the sparse-open-link
loads of seeds 10, 55, 92 and 227 and load 51 moved to IM 6 for 100 matches each, every load from a core reset. Each
(port, OM) pair of a load gets four class-0 cells while bp_link holds every LO off, so nothing requests and no pointer
moves, then only the load's LOs open, and a granted cell comes back in the next cell time, so every pair holds two
cells or more throughout. The bench counts a pair's wait in matches without a grant from the first match after the LOs open, and
fails when a pair of case (a), (f) or (g) waits more than 5, 9 or 15 cell times, or a pair of a sparse load more than
40. The study's loads start with their cells already counted rather than sent, so the bench's figures can differ
from the study's.

The run ends with three loads of ports that share LO(0, 0), each from a core reset: ports 0 to 4 of IM 0, the same
five with port 0 of IMs 1 to 7, and all 64 ports. bp_link holds every other LO from the first line. From cell time 1
on, each port of the load that has fewer than two cells waiting sends one class-0 notice for OM 0 in phase 7, and a
cell waits from its notice to its grant, so the vectors follow the model's grants. The bench checks that rule
against the grants it sees, then counts each port's grants over cell times 40 to 539 and its longest gap between
grants, the first gap counted from cell time 40 and the last to cell time 540. The run fails when a load breaks the
share or the longest wait that the Pointers section gives, 8 cell times for the first load, 64 for the second and 72
for the third. The loads are those of the pointer study's share check, started one cell time later, because the
vectors keep cell time 0 free of notices.


Pointer study
=============

The pointer reset values and STARVE_LIMIT are chosen on the reference model over these loads: full backlog from reset,
a rotating load (port p to OM (p + t) mod 8 at cell time t), uniform random load at 90% and 100%, and at least four
fixed permutations, among them every IM sending port h to OM h. Seven further cases check starvation: (a) a single
free link LO(0, 0) shared by three backlogged ports, (b) a port served only in later iterations that also holds a
cell for a second OM, (c) only LO(0, 0) and LO(5, 1) free, each wanted by two ports of IM 0, (d) only CMs 0 and 5
free, with four backlogged ports of IM 0, (e) two ports of IM 0 that starve in turn at CMs 4 and 5 while two
others share link 0, (f) only LO(5, 3) and LO(5, 6) free, with five ports on link 5 of IMs 0 and 7, and (g) only
LO(5, 2) and LO(7, 5) free, where port 3 of IM 0 holds cells for both OMs. A table of 300 random loads on sparse
open links and eight-port groups under contention follow. Each rule is also run switched off, to show its effect.

Study results
-------------

The study is ``model/study.py``, and its full output is ``model/study.txt``. Every load ran 1200 cell times from reset
and was measured over the last 600. The LOs that a load closes are closed from the first match on, as when bp_link
held them while the load's cells arrived. The study compares the rules in use with two other forms that were tried
for them, and with those of release 1.6 (home pairs in every match unless a starving port holds the pointer, only
refused ports starve, STARVE_LIMIT = 2), release 1.5 (every first-iteration accept moves both pointers, a home pair
too), release 1.4 (a home pair leaves the pointers, decrements always ahead of arrivals, STARVE_LIMIT = 1) and
release 1.3 (no home pairs, OM pointers reset to h).

We first screened 60 sets of reset functions (rotation, OM and CM pointers) with STARVE_LIMIT = 3. A set had to
grant eight notices of one IM arriving together within 32 edges, from reset and after other traffic, and give at
least 62 grants per cell time under full backlog. Every set passes the latency test, because the bound comes from
the home pairs and not from the reset values. The set in use (all zero) gives 62.55 grants per cell time on its
weakest load, and 25 sets give 64.00 on a 200-cell-time window (rotation i or 3i, for example). We kept the set in
use, with which the RTL was built, because the screen's loads run from reset and its advantage does not show on the
loads below.

With those reset values and STARVE_LIMIT = 3, next to the rules of releases 1.6, 1.5, 1.4 and 1.3 (mean grants per
cell time for the loads, longest wait for the cases):

==================================  ============  ===================  ===========  ============  ============  ============  ============
load                                mean grants   backlog growth (1)   longest      release 1.6   release 1.5   release 1.4   release 1.3
                                                                       wait
==================================  ============  ===================  ===========  ============  ============  ============  ============
full backlog                        64.00         0                    13           64.00         64.00         64.00         64.00
rotating                            62.74         754                  21           62.78         63.11         62.09         62.33
uniform 90%                         57.59         3                    17           57.58         57.65         57.58         57.58
uniform 100%                        62.39         967                  20           62.25         62.62         61.69         62.27
port h to OM h in every IM          64.00         0                    4            64.00         64.00         64.00         62.00
IM i to OM i                        64.00         0                    1            64.00         64.00         64.00         64.00
port h of IM i to OM (h + i)        64.00         0                    1            64.00         64.00         64.00         64.00
port h of IM i to OM (h + 3i)       64.00         0                    1            64.00         64.00         64.00         64.00
port h of IM i to OM (7 - h)        64.00         0                    4            64.00         64.00         64.00         62.00
three random permutations           54.2 to 54.4  5,736 to 5,870       9            55.4 to 56.0  55.7 to 57.1  54.2 to 54.5  54.3 to 54.5
cases (b) to (e)                    1 to 3        (2)                  at most 7    at most 7     at most 7     at most 7     at most 7
case (a)                            1.00          (2)                  5            5             7             5             5
case (f)                            1.50          (3)                  5            9             11            9             8
case (g)                            2.00          (3)                  8            8             7             11            5
==================================  ============  ===================  ===========  ============  ============  ============  ============

(1) Cells added to the counters over the 600 measured cell times. The uniform 90% load offers 57.6 cells per cell
time, so its mean is the offered load. (2) The cases offer more cells than their open links carry, so their counters
grow, but every port is served. (3) Cases (f) and (g) start with 2,000 cells per pair and get no notices.

The loads above start every port in the phase of a fixed pattern. The study also runs the uniform load at 100% and
the rotating load from empty with every port in a random phase of its own, for eight sets of phases, measured over
2,400 cell times after 600. The rules in use give 62.45 to 62.56 (mean 62.49) and 62.85 to 63.50 (mean 62.95)
grants per cell time, release 1.6's 62.38 to 62.49 and 62.79 to 63.48, release 1.5's 62.82 to 62.88 and 63.32 to
64.00, release 1.4's 61.84 to 61.99 and 62.09 to 62.23, and release 1.3's 62.12 to 62.80 and 62.51 to 63.48. The
floors are 62.01 and 62.70, and the bench's backlog run measures one such set of phases on the RTL.

Eight notices of one IM arriving together take at most 32 edges from reset and after traffic with the home pairs of
any of the rule sets. Under release 1.3's rules the same traffic gives 52 edges, and 13 of 56 groups exceed 37. In
400 groups of two to eight notices of one IM on distinct cycles after light traffic, no notice with the home pairs
waited longer than a lone notice of its phase, against 61 of 2,033 under release 1.3's rules. When every port of IM 0
sends one notice per cell time in one phase, the worst wait over the 16 phases is 37 edges, 40 with decrements always
first (release 1.4's rules) and 62 under release 1.3's. Under contention a group waits 41 edges with LO(0, 0) held off
under every rule set, and the claims of starving ports cost 36 edges with the rules in use (see Pointers), 35, 32, 38
and 41 with those of releases 1.6, 1.5, 1.4 and 1.3.

Ports that share one open LO are the loads that set the rules in use. With every LO but LO(0, 0) held off, each port
of the load keeps two class-0 cells for OM 0 waiting. Over 2,000 cell times from cell time 40 the rules in use give:

=====================================  ==============================  ===========  =============  ===================
ports on LO(0, 0)                      grants of IM 0's ports          longest gap  allowed gap    release 1.6
=====================================  ==============================  ===========  =============  ===================
ports 0 to 4 of IM 0                   400 each                        5            8              500, 500, 500,
                                                                                                   250, 250; gap 8
the same, and port 0 of IMs 1 to 7     50 each                         40           64             31 to 63; gap 96
all 64 ports                           31 or 32                        64           72             gap 112
=====================================  ==============================  ===========  =============  ===================

Release 1.6's home pairs went ahead of the pointers in every match. Alone on the LO, every match of IM 0 is calm, so
R steps once per match and link 0's home port runs through ports 0 to 7. The link grants its home port in five
matches of eight and round robin in the other three, and since a home pair moves the grant pointer only when it
names the home port, the pointer waits at port 3 through the home turns of ports 0, 1 and 2, and the three
round-robin picks always fall on those ports. Under contention at the CM a port reached the link only through its
claim or through the home turns that R's double steps handed out unevenly. The rules in use count a port as left out
when it had V while another port of its IM was served, and let the home pairs count only while no port of the IM is
starving, so ports that lose a link start to starve after three cell times and the IM falls back to round robin
until they are served. Two other forms give the same shares. Home pairs only after a match that left no port with V
unmatched fall back to round robin in most matches under load, and give 56.5 to 57.0 grants per cell time on the
uniform and rotating loads from empty. The rules in use with STARVE_LIMIT = 2 give 62.29 and 62.62 at least, below
the rotating floor. STARVE_LIMIT = 1 costs five grants per cell time on those loads, 4 changes little and 8 leaves
case (f) at 9, and with the guard switched off the random permutations leave pairs never served, so the limit is 3.

Home pairs that never move the pointers (release 1.4) cost about half a grant per cell time on the rotating and the
uniform loads. Moving both pointers on every first-iteration accept, a refused one or a home pair too (release 1.5),
gives that back and more, but it passes over ports that the CM has just refused, so case (a) waits 7 cell times and
case (f) 11, and home pairs move pointers away from waiting ports on sparse open links (below). The rules in use keep
release 1.6's pointer moves, so a refused starving port claims its pair, and a home pair moves the grant pointer only
when it names the home port and only in a calm match. Case (b) did not starve with the OM-pointer rule on or off, so
the rule is kept as the plan's second review asked but its benefit is not shown. The random permutations fall from
55.4 to 56.0 grants per cell time under release 1.6's rules to 54.2 to 54.4, the level of releases 1.3 and 1.4.

On sparse open links no rule set serves every pair. In 300 random loads with 1 to 11 open LOs and preloaded pairs,
run 200 cell times, some pair waited 190 cell times or more in 2 loads with the rules in use, 6 with release 1.6's,
19 with release 1.5's, 5 with release 1.4's and 33 with release 1.3's (3, 11, 24, 17 and 38 loads over 40 cell
times). The starvation guard counts per port and cannot hold a place for one pair, and this is listed as an open
limit.

The loads that stay below 62 grants per cell time are the known limits of the scheme: random permutations (54.2 to
54.4, with the backlog growing about 10 cells per cell time). The uniform load at 100% reaches 62.4 and the rotating
load 62.7 with every port in a fixed phase pattern, with their backlogs still growing by about 1.6 and 1.3 cells per
cell time.

RTL freeze
==========

The RTL is frozen at commit 78178fd, which registered the register bus at each end after the global-route timing of
the first full layout run. Every change to rtl/ after it must give its reason in its commit message: a timing or
sign-off report, a review finding or a failing test. The sign-off checks rtl and equiv compare the final netlist with
this RTL and with its synthesized netlist.

Release 1.3 changes two units, with the reasons in commits 57d6c35 and ca615ae: the intake's event selection
(occupancy reads no longer take a cycle from a waiting event) and the ring side's enable writes (a written word is
seen only once the core has taken it). The register bus gains an error flag from the intakes. Every configuration is
built again from this RTL.

Release 1.4 changes the dispatcher's pointers (commits eb76bb7, 1b53cb3 and 0e0a6e8): home pairs from a rotation per
IM come before the round-robin pointers, so that eight notices of one IM meet the latency requirement after any
traffic, and a home pair leaves the pointers where they are. Every configuration is built again from this RTL.

Release 1.5 changes the intake's event selection and the dispatcher's pointers, with the reasons in their commit:
arrivals go ahead of the decrements in phases 14, 15 and 0, so that the full notice rate of one IM meets the latency
requirement, and every first-iteration accept moves the pointers, a home pair too, with STARVE_LIMIT at 2, which
restores the throughput of the rotating and uniform loads. Every configuration is built again from this RTL.

Release 1.6 changes the dispatcher's pointer update (commits 89749c4, 51da817 and 7074b84): only a first-iteration
accept that the CM granted moves the pointers, a home pair only its grant pointer and only in a calm match, and a
refused starving port claims its pair, so that the listed starvation limits are no worse than before release 1.5.
Every configuration is built again from this RTL.

Release 1.7 changes the dispatcher's starvation guard and home pairs: a port with V that ends a match unmatched while
a link of its IM served another port counts towards starvation, STARVE_LIMIT is 3, and the home pairs count only
while no port of the IM is starving, so that ports that share a link take turns (design review row B9). Every
configuration is built again from this RTL.


References
==========

- W. Song and D. Edwards, An Asynchronous Routing Algorithm for Clos Networks. Section 2 (terminology), section 3.2
  (concurrent round-robin dispatching) and section 3.3 (asynchronous dispatching with state feedback from the CMs).
- S. Liew, Parallel Routing Algorithms in Benes-Clos Networks. Section 3.4 (routing constraints of a three-stage Clos
  network).
