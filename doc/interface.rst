==================
clos_sch interface
==================

The block has four interfaces. Notices come in and grants go out on the north edge, the crossbar configuration goes
out and backpressure comes in on the south edge, the pass-through crosses from west to east, and the register ring
enters at the north end of the east edge. Each input is registered with at most a small multiplexer in front of the
flop, and each output is driven straight from a flop. Core-domain ports are sampled and launched at rising edges of
core_clk, and ring ports at rising edges of ring_clk.

We count time as in the specification. Edge E is a rising core_clk edge, and cycle E is the time from edge E to the
next edge. A register loaded at edge E shows its new value during cycle E, and a value that an input holds during
cycle E is sampled at the edge that ends it. The phase of each cycle (0 to 15) is not an output, but cfg_strobe marks
every phase-15 cycle and notice_ready first rises into a phase-0 cycle.


Ports
=====

Port p = 8i + h is port h of IM i. Entry k of a bus with w bits per entry is bits w*k + w - 1 down to w*k.

==============  ===  =====  =========  =================================================================================
port            dir  width  clock      meaning
==============  ===  =====  =========  =================================================================================
core_clk        in   1                 core clock, 900 MHz
core_rst_n      in   1      async      core reset, active low
ring_clk        in   1                 ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n      in   1      async      ring reset, active low
scan_en         in   1                 scan shift enable and clock-gate test enable
test_mode       in   1                 passes the raw reset pins around the reset synchronizers
scan_in         in   16                scan chain inputs (chain 15 on ring_clk)
scan_out        out  16                scan chain outputs, tied low in RTL and driven after stitching
notice_valid    in   64     core       entry p: a notice for port p
notice_om       in   192    core       entry p: OM of the cell
notice_class    in   128    core       entry p: class of the cell
notice_ready    out  1      core       notices are taken while this is 1
grant_valid     out  64     core       entry p: port p is granted (one-cycle pulse)
grant_om        out  192    core       entry p: OM of the granted cell
grant_class     out  128    core       entry p: class of the granted cell
cfg_strobe      out  1      core       first cycle of a new configuration
cfg_im_valid    out  64     core       entry 8i + r: LI(i, r) carries a cell
cfg_im_port     out  192    core       entry 8i + r: port h connected to LI(i, r)
cfg_cm_valid    out  64     core       entry 8r + j: LO(r, j) carries a cell
cfg_cm_im       out  192    core       entry 8r + j: IM i connected to LO(r, j)
bp_link         in   64     core       entry 8r + j: LO(r, j) is backpressured
pt_in           in   512    core       pass-through from the west neighbour
pt_out          out  512    core       pass-through to the east neighbour
ring_in_valid   in   1      ring       request word valid
ring_in_data    in   32     ring       request word
ring_out_valid  out  1      ring       response word valid
ring_out_data   out  32     ring       response word
==============  ===  =====  =========  =================================================================================

In functional mode scan_en and test_mode must be held at 0, and scan_in is not used.


Notices
=======

A notice tells the block that port p holds one more cell for OM j in class c. It is presented as notice_valid[p] = 1
with j in entry p of notice_om and c in entry p of notice_class, and it is taken at the edge ending a cycle in which
notice_ready is 1. Notices of all 64 ports can come in the same cycle. Each port may send one notice per cell time on
average, which is what the counter bandwidth is sized for.

The block has two classes, 0 and 1. A notice of class 2 or 3 is dropped and counted.

An accepted notice adds one to the occupancy counter of (IM i, port h, OM j, class c). A notice is dropped, and
counted by the drop counter of its IM, when its port's two-entry buffer is full after the buffer's pop at that edge,
or when its class is CLASSES or more. While notice_ready is 0, notice_valid is ignored and nothing is counted.

notice_ready is 0 from a core reset until the counter sweep has finished and the core has received the enables
again. It then rises into a phase-0 cycle and stays 1 until the next core
reset. A notice presented in the first cycle with notice_ready = 1 is taken.


Backpressure and enables
========================

bp_link[8r + j] = 1 keeps LO(r, j) out of a match. Only the value held in a phase-15 cycle counts, and it applies to
the match of the next cell time, whose configuration appears 16 cycles later. For example, bp_link[29] = 1 in the
phase-15 cycle of cell time m means that cfg_cm_valid[29] (LO(3, 5)) is 0 in the configuration that cfg_strobe marks
at the end of cell time m + 1. Changes of bp_link in other cycles have no effect.

The enables are ring registers (below). A port whose enable is 0 is not granted, and a link whose enable is 0 is not
used, in any match whose phase-0 cycle begins after the response to the write that cleared the enable. The global
enable at 0 stops all grants in the same way. A match that is already running when the write's response leaves may
still use the port or link. After an enable is set again, the port or link can be used from the next match on.


Grants and crossbar configuration
=================================

The grant and configuration registers are loaded once per cell time, at the edge ending phase 14, and are visible from
the phase-15 cycle on. In the phase-15 cycle, cfg_strobe = 1 and grant_valid shows the grants of this match. Both are
0 in the other 15 cycles of the cell time. grant_om, grant_class, cfg_im_valid, cfg_im_port, cfg_cm_valid and
cfg_cm_im hold their values for 16 cycles, until the next load. The data fields of an entry whose valid bit is 0 in
the phase-15 cycle are zero for the whole cell time.

A grant to port p = 8i + h means that the port sends one cell of (grant_om, grant_class) in the configuration just
emitted. The class is the highest-priority class (lowest number) in which the port still holds a cell for that OM. The
block decrements the cell's counter itself. The outputs of each cell time satisfy these rules:

- Each port has at most one grant, and each granted cell exists (its counter was not zero).
- For each granted port with OM j there is exactly one r with cfg_im_valid[8i + r] = 1 and cfg_im_port entry
  8i + r = h, and for that r, cfg_cm_valid[8r + j] = 1 with cfg_cm_im entry 8r + j = i.
- Each valid cfg_im and cfg_cm entry belongs to exactly one grant, and the three valid counts are equal.
- No grant uses a link with bp_link set at the cell time's load, or a disabled port or link.

From the release of a core reset, cfg_strobe pulses in every phase-15 cycle, with all valid bits 0 until notices have
been granted. The grant and configuration data fields are undefined until the first load, which is visible in the
first phase-15 cycle after the release. The grant counter (address 0x0020) adds the number of grant_valid bits of each
cell time.


Pass-through
============

pt_out in cycle t equals pt_in in cycle t - 2, in all cycles. This holds during a core reset and in the cycles after
it, and neither reset nor any enable affects it. In the first two cycles after core_clk starts, pt_out is undefined.


Register ring
=============

Words
-----

A request is one ring cycle with ring_in_valid = 1. Requests can be sent in consecutive ring cycles.

=======  ================================================================
bits     request word (ring_in_data)
=======  ================================================================
31       1 for a write, 0 for a read
30:16    register address
15:0     write data (ignored for a read)
=======  ================================================================

Every request gets exactly one response, which is one ring cycle with ring_out_valid = 1.

=======  ========================================================================================
bits     response word (ring_out_data)
=======  ========================================================================================
31       error flag: the request had no effect
30:16    the request's address, echoed
15:0     read data for a read (0 with the error flag), the write data echoed for a write
=======  ========================================================================================

Responses can leave out of request order, and the echoed address tells apart requests of different addresses.
Responses to two requests of one address can leave in either order. The node buffers up to two responses. Reads of the
enables are answered by the ring node itself, while counter reads and clears and enable writes wait for the core
through the crossing. The response time is therefore not fixed. An enable write is answered only after the core copy
holds the new value, or with the error flag if the core refused it.

Register map
------------

=============================================  =========  ==============  ======================================================
address                                        access     reset           contents
=============================================  =========  ==============  ======================================================
0x0000                                         rw         0x0001          bit 0: global enable. Bits 15:1 read as 0
0x0001 + k (k = 0 to 3)                        rw         0xFFFF          bit b: enable of port 16k + b
0x0005 + k (k = 0 to 3)                        rw         0xFFFF          bit b: enable of LO(r, j) with 8r + j = 16k + b
0x0010 + i                                     r, w0      0x0000          notices dropped by IM i (buffer full or bad class)
0x0018 + i                                     r, w0      0x0000          counter saturation events of IM i
0x0020                                         r, w0      0x0000          grants issued
0x4000 + (i << 8) + (h << 5) + (j << 2) + c    r          0 (by sweep)    occupancy counter of IM i, port h, OM j, class c
=============================================  =========  ==============  ======================================================

Access "r, w0" means that a read returns the count and a write of any data clears it. The event counters count up to
0xFFFF and stay there. An occupancy read returns the 14-bit count in bits 13:0 with bits 15:14 at 0. With CLASSES
below 4 the addresses with c of CLASSES or more are mapped and read as 0 without waiting for the counter pipeline,
and are otherwise counter reads. An event is in its counter within three core cycles, and a cell time's grants within
three cycles of their phase-15 cycle. All other addresses in 0x0000 to 0x7FFF are
unmapped. A request to an unmapped address, or a write to a read-only one, gets the error flag.

For example, fencing port 9 clears bit 9 of 0x0001, and fencing LO(3, 5) (index 29) clears bit 13 of 0x0006. The
counter of IM 2, port 5, OM 7, class 1 is at 0x42BD.

An occupancy read waits in the counter pipeline of its IM for a cycle in which no notice or grant decrement waits, and
is served there as a READ event, whose value includes all events picked before it. If an event of the same counter
word (any class) is written first, the read ends with the count of its class after that event. A read that finds
neither within 32 core cycles gets the error flag. Reads therefore never delay or drop a notice, and at the full
notice rate, where no cycle is free, a read returns a count only if its counter word sees an event. Reads of the
event counters do not wait. The event counters are cleared by a core reset, and the enables return to their reset values only when both
resets are asserted together.

Error responses
---------------

A request that gets the error flag has no effect. These cases give it:

- The address is unmapped, or the request writes a read-only register.
- A counter read or clear, or an enable write, arrives while another one is still waiting for the core.
- A counter read or clear, or an enable write, arrives while the ring side sees the core in reset, or during a
  refresh.
- A counter read is outstanding when the ring side sees a core reset begin. This response is the error and not a value
  from after the reset.
- An occupancy read finds no free pipeline cycle and no event of its counter word within 32 core cycles.
- An enable write reaches the core while the core is in reset. A write that the core took before its reset is
  answered without the flag and keeps its value.

Enable reads are answered from the ring copy in all of these states. While an enable write waits for the core, a
read of the same register returns the value from before the write, so a write that gets the error flag is never seen
by a read.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or resource. "The order is free" means that
either outcome is correct and the testbench must accept both.

=====================================================  ===========================================================================
case                                                   outcome
=====================================================  ===========================================================================
several ports of an IM request one LI(i, r)            while no port of the IM is starving, the link grants its home port
                                                       (R + r) mod 8, where R is the IM's rotation, if it requests. Otherwise
                                                       it grants the first requesting port at or after its grant pointer, so
                                                       ports that share a link take turns
several links grant one port                           while no port of the IM is starving, the port accepts its home link
                                                       (h - R) mod 8 if it grants. Otherwise it accepts the first at or after
                                                       its accept pointer. The other links stay free for the next iteration
two or more IMs ask for one LO(r, j)                   the CM grants the first IM at or after the LO's pointer. The others' ports
                                                       and links stay unmatched, and their next iteration sees A(r, j) = 0
a decrement and an arrival wait in one IM              the decrement goes first (lowest port first among decrements), except in
                                                       the cycles of phases 14, 15 and 0, where a waiting arrival goes first
an arrival and a decrement on one counter word         both apply in the order picked, one cycle apart or more. The final count is
                                                       exact, and the bitmaps follow each write. Consecutive events on one word
                                                       meet through the bypass
a ring read and an event on one counter word           the event goes first. The read returns the count after all events picked
                                                       before its READ, or the count written by an event of its word while it
                                                       waits, or the error flag after 32 core cycles without either
notices of several ports of an IM in one cycle         all are buffered and written to the SRAM one per cycle, round robin from
                                                       the arrival pointer
a second notice for a port in one cell time            accepted if the buffer holds fewer than two entries after that edge's pop
a third notice in a full buffer                        dropped and counted. Drops of several ports in one cycle all count
a clear of an event counter and an event in one cycle  the order is free, and the counter ends at 0 or at that cycle's events
bp_link changed during a cell time                     only the value in the phase-15 cycle counts
an enable write while a match runs                     takes effect from the next match (see Backpressure and enables)
a ring request during a ring reset                     ignored, with no response. Responses not yet sent are lost
                                                       A counter clear sent in the last ring cycles before the reset, whose
                                                       response is lost, may or may not take effect
a counter read, clear or enable write in a core reset  error flag, no effect. Enable reads are answered
an enable write whose transfer meets a core reset      the order is free. Either the core took the word (no error flag, the
                                                       value is kept) or it did not (error flag, no effect)
an enable read while a write of that register waits    the value from before the write. A read after the write's response
                                                       returns the written value, or the old one if the write got the error
                                                       flag
a ring request during a refresh                        error flag for counter reads and clears and enable writes, enable reads
                                                       answered
a request while a core access is outstanding           error flag, no effect, for counter reads and clears and enable writes
two requests of one address                            the responses can leave in either order, and the echoed address does not
                                                       tell them apart
a core reset during a counter read                     the response carries the value from before the reset or the error flag
                                                       (the order is free), not a later value, and is always sent
a ring reset during the refresh after a core reset,    the enables stay as they were. A refresh follows the later reset, and
or a core reset during the refresh after a ring reset  neither side hangs
resets of both domains close together                  resets that overlap by less than four ring_clk cycles, or miss each
                                                       other by less than three. No access is replayed and neither side hangs.
                                                       The enables are either kept or returned to all enabled, in both copies
                                                       alike. A reset counts as alone only when the other pin is high from
                                                       three ring_clk cycles before it to three after it
=====================================================  ===========================================================================


Resets at the ports
===================

Each reset pin may be asserted and released asynchronously. Both the assertion and the release take effect two to
three cycles of the domain's own clock after the pin changes.

===========================  ====================================================  ========================================
port                         core reset alone                                      ring reset alone
===========================  ====================================================  ========================================
notice_ready                 0 from the reset until the sweep and the refresh      unchanged
                             are done, then 1 from a phase-0 cycle
notice_* inputs              ignored while notice_ready is 0                       taken as usual
grant_valid, cfg_strobe      0 during the reset. cfg_strobe pulses again from      unchanged, scheduling continues
                             the first cell time after the release
cfg_* valids, grant data     valids 0 during the reset                             unchanged
bp_link                      no effect during the reset                            taken as usual
pt_in, pt_out                forwarded as usual                                    forwarded as usual
ring_in, ring_out            counter reads and clears and enable writes get the    ring_in ignored, ring_out_valid = 0
                             error flag
enables                      kept, sent again to the core after the release        kept, sent again after the release
counters                     occupancy swept to 0, event counters cleared          kept
===========================  ====================================================  ========================================

Only a reset of both domains together returns the enables to all enabled. The first access after a reset ends is
served normally, with two exceptions. notice_ready stays 0 until the sweep and refresh are done, and while the ring
side runs it rises 80 cycles after the first phase-0 cycle that follows the release. A counter read or clear, or an
enable write, sent in the first ten ring_clk cycles after either reset pin rises may fall into the refresh and get the
error flag. An enable read in the first ring
cycle after a ring reset returns the kept values.
