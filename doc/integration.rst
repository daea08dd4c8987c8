==========================
clos_sch integration notes
==========================

clos_sch is a hard block with one copy per fabric plane. Its outline is a rectangle 3:2 wide, and it has pins on all
four edges. Signals use M1 to M7 inside the block and at its pins, and the supplies use M8 and M9. The block holds
eight SRAM macros flush with its north edge, since the core meets the die's north and south edges and leaves 0.216 um
free on the west and east. The chip sees the ports and registers described in the interface specification. These notes give what
the chip must provide and what it can rely on.


Hand-off views
==============

The chip uses the ECO database, the block as it stands after the kit update (section Kit update ECO below), and every
view is built from it. ``make views`` writes them into build/clos_sch/views from a clean checkout:

==========================  ==========================================================================================
view                        contents
==========================  ==========================================================================================
clos_sch.gds                layout of the ECO database. The SRAM cells are empty, since the kit has no SRAM layout
clos_sch.lef                abstract, with every pin and the M9 supply pins
clos_sch_SS.lib, _TT, _FF   timing models at the three corners, functional mode
clos_sch.v                  netlist of the ECO database
clos_sch.spef               parasitics of the ECO database, extracted with the updated kit's rules
clos_sch.odb                the ECO's routed database
clos_sch_func.sdc, _shift   constraints of the two modes
frozen/                     netlist, GDS and routed database of the frozen design, as signed off before the update
pin_order.rst               the published pin order, the same text as the pin order table in doc/
==========================  ==========================================================================================

Each Liberty model is written by OpenROAD's write_timing_model in a session that loads only that corner's libraries,
because a session with several corners loaded can give the fast model the slow clock-to-output, which would hide hold
misses at the chip. The model uses the ECO's SPEF and the func constraints after the clock tree, without the port
driving cell, so its arcs include neither a driver delay nor the on-chip-variation derates, and the chip applies both.
The models describe functional mode only, so scan_en and test_mode must be tied to 0 when the chip is timed with them.
The abstract blocks every metal layer over the whole outline, and the chip connects only at the edge pins and at the
M9 supply pins.

The kit has a timing model of the SRAM at the typical corner only, which the flow and sign-off use at every corner
with a 10% derate. Every SS or FF figure of a path through an SRAM (its clock-to-output into the dispatchers, and the
counter write-back into its data pins) is therefore an estimate. The block's ports start and end at registers, so
the boundary arcs of the models do not rest on the SRAM model, but the block's own internal slack does.

The die is 196.02 x 130.68 um, set by the first synthesis at 47% starting utilization, and the core 195.59 x 130.68 um
(specification, section Floorplan).


Pins
====

======  ====  ============  ===========================================================================================
edge    pins  layers        contents, in order
======  ====  ============  ===========================================================================================
north   769   M5, M7        slices 0 to 7 from west to east. Each slice carries ports 8k to 8k + 7, and per port its
                            notice pins and then its grant pins. notice_ready lies in slice 3
south   613   M5, M7        slices 0 to 3, a middle span, then slices 4 to 7. Each slice carries cfg_im of IM k,
                            cfg_cm and bp_link of CM k, entry by entry. The middle span holds core_clk, core_rst_n,
                            cfg_strobe, scan_en, test_mode, scan_in and scan_out
west    512   M4, M6        pt_in from bit 511 at the north to bit 0 at the south, below the SRAM band
east    580   M4, M6        the ring pins (ring_clk, ring_rst_n, ring_in_*, ring_out_*) at the north end, then pt_out
                            with bit b on the same row as pt_in[b]
======  ====  ============  ===========================================================================================

North and south edges run from west to east and west and east edges from north to south, and consecutive pins
alternate between the two layers of their edge. The pin order list (flow/clos_sch/pin_order.tsv) gives every pin
with its edge, layer and span. The pin placement reads it, and the published pin order table (doc/pin_order.rst,
generated from the list by scripts/pin_order_table.py) numbers every pin along its edge for both neighbours. The
exact coordinates are those of the LEF abstract. Because bit b of the pass-through sits on the same row at both
edges, the west and east neighbours can route it straight through the block's row.


Clocks
======

=========  ======================  ===========================================================================
clock      period                  rules
=========  ======================  ===========================================================================
core_clk   1.111 ns (900 MHz),     enters at the south middle. Times the notice, grant, configuration,
           1.000 ns in the 1 GHz   backpressure and pass-through ports
           grade
ring_clk   10 ns (100 MHz)         enters at the north end of the east edge. Times the ring ports and
                                   scan chain 15
=========  ======================  ===========================================================================

The two clocks need no phase or frequency relation. Each path between them inside the block goes through a
two-flop synchronizer or a held word, and the SDC bounds those paths without timing them as synchronous. No divided
or generated clock crosses the boundary. Each port is timed to the clock as it enters the block.

In shift mode both clocks run at 10 ns with scan_en and test_mode at 1. No chain crosses between the clock
domains (chains 0 to 14 on core_clk, chain 15 on ring_clk), and the two shift clocks need no relation either. In
functional mode scan_en and test_mode must be tied to 0.


Resets
======

core_rst_n and ring_rst_n are active low and may be asserted and released at any time, without relation to either
clock. Each is synchronized inside the block by two flops on its own clock, and all flops behind it have synchronous
resets. The chip must observe these rules:

- The clock of a domain must run while its reset is asserted, because the reset acts only on clock edges.
- core_rst_n must stay low for at least three ring_clk cycles (30 ns), so that the ring side sees the core reset and can
  end an outstanding counter read with the error flag.
- ring_rst_n must also stay low for at least three ring_clk cycles, so that its synchronizer cannot miss it.
- To return the enables to all enabled, as at power-up, both resets must be low together for at least four ring_clk
  cycles (40 ns). Each domain sees the other's reset through two synchronizers in series, which takes up to three
  ring cycles and three core cycles. Resets of both domains that overlap by less than four ring_clk cycles, or miss
  each other by less than three, either keep the enables or return them to all enabled, in both copies alike. A reset
  counts as alone only when the other pin is high from three ring_clk cycles before it to three after it.
- Either reset may be pulsed alone at any time in traffic. A core reset alone keeps the enables and the pass-through
  running, and a ring reset alone keeps scheduling. No order between the two resets is required.
- After a core reset is released, notice_ready stays 0 for at least 64 cycles (the counter sweep) and until the enables
  have been sent to the core again. While the ring side runs, notice_ready rises 80 cycles after the first phase-0
  cycle that follows the release. The sender of notices must watch notice_ready, because notices are ignored while it
  is 0.
- A counter read or clear, or an enable write, sent in the first ten ring_clk cycles after either reset pin rises may
  fall into the refresh and get the error flag.
- In test_mode the raw pins drive the internal resets directly, for scan test.

Responses to ring requests that were not yet sent when a ring reset is asserted are lost. The ring master must not
wait for them.


Port budgets
============

The limits give the delay outside the block relative to the clock at the block's port registers, whose arrival the
clock tree keeps within 5% of the period of the mean (55.6 ps at 900 MHz, 50 ps at 1 GHz). The block's share is what
is left of the period after that delay and the 33 ps setup uncertainty, before the 5% derates. The Liberty model
carries the block's clock insertion delay. The neighbours run on the same core clock as the block, and in the 1 GHz
grade each keeps its share of the period: half on the north edge, 40% on the south edge and 55% on the
pass-through. One file holds the budgets of both grades (constraints/clos_sch_budgets.tcl).

=====================================  =========  ==================  ==================  =========================
ports                                  clock      outside, 900 MHz    outside, 1 GHz      edge
                                                  (inside)            (inside)
=====================================  =========  ==================  ==================  =========================
notice_valid, notice_om, notice_class  core_clk   555 ps (523 ps)     500 ps (467 ps)     north
notice_ready, grant_*                  core_clk   555 ps (523 ps)     500 ps (467 ps)     north
bp_link                                core_clk   445 ps (633 ps)     400 ps (567 ps)     south
cfg_*                                  core_clk   445 ps (633 ps)     400 ps (567 ps)     south
pt_in, pt_out                          core_clk   610 ps (468 ps)     550 ps (417 ps)     west, east
ring_in_*, ring_out_*                  ring_clk   4 ns (5.967 ns)     4 ns (5.967 ns)     east
scan_in[14:0], scan_out[14:0]          core_clk   555 ps (523 ps)     500 ps (467 ps)     south (func mode, idle)
scan_in[15], scan_out[15]              ring_clk   4 ns (5.967 ns)     4 ns (5.967 ns)     south (func mode, idle)
all ports in shift mode                both       4 ns (5.967 ns)     4 ns (5.967 ns)
=====================================  =========  ==================  ==================  =========================

The raw reset pins core_rst_n and ring_rst_n have no budget of their own. The block bounds the wire from core_rst_n to
its first synchronizer stage at 555 ps in both grades, and from ring_rst_n at 4 ns, and the paths between the two clocks at one core period (1.111 ns
and 1.000 ns).

Inputs are driven by a BUFx4_ASAP7_75t_R and each output drives 5 fF. Hold is checked with no outside delay. The
pass-through has the smallest share, so its stage-1 flops sit at the west edge and its stage-2 flops at the east edge,
next to their pins, and the path between the stages has a full cycle to cross the core.


Power
=====

The supplies are VDD and VSS on the M8 and M9 mesh, with the block's supply pins on M9. The eight SRAMs draw 2 mW each
for the analysis, most of it in the north 28 um of the core, where the mesh is densest. The block draws about 75 mW
at TT on the bench's workload, 56 mW of it in the SRAMs and 8 mW in the clock network (runs/011).

The block's static drop limit is 3% of the supply per rail at the typical corner. Drops of a hierarchy add, so the
chip's own grid, bumps and package must be budgeted on top of the block's 3%, and the block's figure holds only for
the feed that the analysis assumed:

- VDD and VSS bumps lie over the whole block on a 50 um pitch in both directions.
- Each bump is modelled as several feed points on the block's M9 straps of its rail under the bump's pad, not as one
  point.
- The bump rows must include one over the SRAM band, within the north 28 um of the core.

If the chip's bump map over the block is sparser than this, or leaves out the row over the SRAM band, the block's IR
analysis must be rerun with the chip's own bump positions. The exact feed points of the sign-off analysis are listed
below.

Feed points used in the IR analysis
-----------------------------------

The sign-off configuration (``[power]`` in signoff/clos_sch.toml) feeds each rail on its M9 straps under the bumps
below, in die coordinates. Bumps of one rail are 50 um apart, and the two rails are offset by 25 um in x and y, so the
bump pitch over the block is about 35 um. Each bump has a 16 um pad, and each of the five M9 straps of its rail under
the pad (at the bump's x and 3.125 um and 6.25 um to either side) gets three feed points 6 um apart in y.

====  ========================  ==============
rail  bump centres x (um)       y (um)
====  ========================  ==============
VDD   48, 98, 148               21, 71, 121
VSS   23, 73, 123, 173          46, 96
====  ========================  ==============

The M9 straps are grouped in columns under the bump columns, nine VSS straps under each VSS column and seven VDD
straps under each VDD column, so the bumps and the grid must move together. The VDD row at y = 121 um lies over the
SRAM band, and the VSS row at y = 96 um lies 4.5 um south of it, with its pads reaching 3.5 um into the band. Over
the band two M8 straps in three are VDD. The sign-off figures at these positions are in runs/.


1 GHz speed grade
=================

The 1 GHz grade is the same block, from the same RTL, for a fabric whose neighbours and chip run core_clk at 1.000 ns.
It has the product's die, macros, pins and pin order, so it drops into the same place in the chip, and the chip's
routes to it, its bumps and the pin order table serve both grades. What differs for the chip:

- core_clk runs at 1.000 ns, and each neighbour's outside delay is its share of that period (section Port budgets).
  The ring clock, scan shift and the reset rules are the same.
- The grade is built on the updated kit from the start, so it has no ECO and no frozen design. Its views come from
  its own routed database and its SPEF, extracted with the updated kit's rules. ``make GRADE=1ghz views`` writes
  them into build/clos_sch_1ghz/views, with the same names as the product's, and its SDC files carry the grade's
  budgets written in place (they set ``grade`` to 1ghz at the top).
- Its netlist, SPEF, timing models and LEF abstract are its own, so the chip must be timed and checked with the
  grade's views. The LEF pins and outline are the product's.
- The block draws about 84 mW at TT on the bench's workload, against 75 mW, and the SRAMs are analysed at 2.22 mW each.
  The bump positions below still hold. On the product's grid the drop at 1 GHz is 2.87% on VDD and 2.63% on VSS
  (runs/016).


Kit update ECO
==============

After the block signed off, the kit update banned SLVT flip-flops and the smallest XOR2, XNOR2, majority and
full-adder cells, and raised wire capacitance on M2 to M5 by 10%. The block was then closed again by an ECO on its
routed database, at the same limits (specification, section Kit update ECO). The ECO may change at most 5% of the
frozen design's cells and leave no banned instance, and it moves no macro and no pin and keeps the outline, so the
LEF abstract, the pin order table and the chip's routes to the block stay valid. The frozen design held no banned
instance, and the update cost about 8 ps of setup at SS without failing any endpoint, so the ECO only restores the
flow's margins. On the signed-off database it added a few buffers and moved one reset input buffer to RVT (runs/012 to
runs/014). The timing models, the netlist and the SPEF do change, so the chip must be timed with the ECO's views,
which are the ones that ``make views`` delivers. The frozen design's netlist, GDS and database are delivered beside
them (views/frozen).


Spare cells and metal-only fixes
================================

From release 1.2 every configuration carries 37 spare-cell modules of 26 cells (specification, section Spare
cells). For the chip they are ordinary cells of the block, in its netlist, DEF, GDS and SPEF and under the LEF
abstract's obstructions. Their inputs are tied inside the block and their outputs are open, and the two flops of each
module are clocked from a tie cell, so they add no port, no chain length and no clock sink. The pins, the pin order,
the outline and the timing at the ports are what they were without spares.

A module holds four INVx2, one BUFx2, one BUFx4, four NAND2x1, four NOR2x1, two AOI21x1, two OAI21x1, one AOI22x1,
one OAI22x1, one XOR2x1, one XNOR2x1, two SDFHx1 scan flops and one tie-high and one tie-low cell, all LVT. Each slice
has four modules spread over its registers from the CM band to the intake pocket, each pass-through column two inside
its fence and the ring node one inside its fence. Every register of the block lies within 25 um (Manhattan) of a
module. The spare cells are FIRM in every delivered database, so a chip-level legalization must not move them.
``make spare-distance`` reports each module's place and every register's distance on the placed database, and
``make spare-distance-final`` on the final one.

A functional fix after tape-out is written as a change of the RTL, a patch, and applied by the metal-only ECO stage to
the released routed database (specification, section Metal-only ECO). The stage maps the changed logic onto the
nearest free spares, moves no cell and routes only the nets it changed, so every base layer stays as released and
only the metal and via masks change. The chip then receives a new netlist, SPEF, timing models and GDS from the same
targets as before. The LEF abstract, the pins and the pin order do not change. A fix that needs more of one spare
kind than lies within 25 um of its logic cannot be made in metal, and the stage stops and names the kind and the
place.
