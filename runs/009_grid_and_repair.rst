Power grid, port buffers, SRAM clock buffers and repair at global route
=======================================================================

Run 008's whole sign-off run left five open items. This run takes each of them to its cause and changes the flow
once for all of them.

IR drop
-------

The ir check writes each pin's voltage and each grid segment's current. Rebuilt node by node from those files, run
007's 37.3 mV at slice 6's SRAM on VDD splits into 21.9 mV along the M8 and M9 straps, 5.3 mV in M7, M6 and their
vias, 5.5 mV in the M5 strap and 4.6 mV in the M4-M5 vias and the macro's pins. Three faults showed:

- The extra M8 straps over the SRAM band were not in the database. pdngen drops, without a message, a strap that
  comes within about 2 um of a strap from another ``add_pdn_stripe`` call, and these stood 1.1 um from the main set.
- Each net had 1.6 um of M8 and M9 every 10.8 um, and each bump pad covered only one or two M9 straps.
- Over some SRAMs the nearest M7 stack stood 4 um from the SRAM's only M5 strap of that net, so M6 carried the
  current sideways.

M8 and M9 carry nothing but the supplies, so both are now filled with 2 um straps every 3.125 um, each layer in one
call whose net list sets the pattern. M9 is grouped into columns under the bump columns of each net, and over the
SRAM band two M8 straps in three are VDD. The M7 stacks stand on the M5 straps over every SRAM and on every second
strap pair elsewhere, with the same width and no more M7 than before. The bumps moved 5 um north, so that the VSS
row reaches into the SRAM band. Each grid was built on a copy of run 007's routed database and judged with
``signoff run --only ir``:

===  =================================================================  ========  ========
run  grid                                                               VDD       VSS
===  =================================================================  ========  ========
0    run 007's grid and bumps                                           5.32%     4.57%
1    M8 and M9 at 2 um every 3.125 um, bumps 5 um north                 3.49%     2.96%
2    M9 in columns under the bumps, two M8 straps in three VDD          3.24%     3.07%
3    M7 stacks onto the M5 straps over the SRAMs                        2.58%     2.56%
5a   VDD-heavy M8 pattern one strap further south (kept)                2.61%     2.38%
6    run 5a's M8 and M9 with run 007's M7                               3.24%     2.92%
===  =================================================================  ========  ========

Run 6 shows that M8 and M9 alone cannot reach the limit. The moved stacks no longer fit run 007's route, so the
whole layout is built again.

Port buffers
------------

149 ports met logic with no buffer between, because the flow buffered no port. Placement now runs ``buffer_ports``
first, which inserted 995 input and 1,443 output buffers (BUFx2, LVT). The pass-through's port buffers join the
column fences of their stages.

Clock slew at the SRAMs
-----------------------

The worst clock-pin slew, 87.9 ps at TT against 60 ps, was at a register on the leaf of slice 7's intake that also
carried that SRAM's two clock pins, 10 to 20 um away. Each SRAM now gets a clock buffer of its own, a twin of that
leaf's buffer on the same input net, placed beside its pins.

Hold and slew at global route
-----------------------------

Run 008 repaired nothing after the tree. Its sign-off misses were already in the global-route report: 404 slew
misses at SS (place6532/A at 360 ps at global route, 476 ps in sign-off) and hold of -7.9 ps at FF. The global-route
stage now runs ``repair_design``, then setup and hold repair, each followed by legalization and an incremental
route of the nets it touched. The functional SDC gives the reset pins no hold check, but the shift mode times them
(-66 ps in run 008), so their exception is lifted for this repair alone.

Stage results
-------------

========================================  ===========================  ===========================
figure                                    run 008                      run 009
========================================  ===========================  ===========================
placement: WNS at SS                      +186.8 ps                    +171.2 ps (with port buffers)
cell area after placement                 9,910.5 um2                  9,967.6 um2
after the tree: hold (FF)                 -44.9 ps                     -41.2 ps
after tree repair: setup / hold           +51.0 / +4.0 ps              +60.6 / +3.0 ps
hold cells after the tree                 3,023                        2,681
core_clk at SS: mean, spread              325.0 ps, 292.1-365.1        328.0 ps, 294.0-356.2
farthest port register from the mean      36.2 ps                      34.0 ps
global route overflow                     0                            0
after global route: setup / hold          +27.6 / -7.9 ps              +14.1 / -14.5 ps
repair at global route                    (none)                       90 buffers on 47 slew nets, 204 hold cells
after repair: setup / hold                (none)                       +14.1 / +3.4 ps
cell area after global route              11,002 um2                   11,067 um2
========================================  ===========================  ===========================

The hold repair reported ``RSZ-0064`` (not every endpoint within its 5 ps margin) and left the core reset pin's
path at +4.2 ps, inside the margin but met.

Detailed route converged again, in five rounds and 37 minutes (12 threads, with a clean-clone CI run beside it at
low priority)::

    round 0   20,140 violations
    round 1    2,402
    round 2    1,446
    round 3       18
    round 4        0

The finish stage's extracted timing read +42.5 ps of setup at SS and +0.7 ps of hold at FF.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on commit 2832787 (the layout of commit 31e0f63) renewed
runs/signoff.csv. Every check passes except electrical::

    PASS  lock size structure design placement grid crossings bench equiv coverage macros lvs parasitics rtl
          corners power gatesim routing drc mutants exceptions constrained sdc goals
    OPEN  electrical   6 of 13 items passed   slew/func/SS: 208 pins over; worst place10283/A 0.411 ns (at most 0.32)
                                              port_buffers: 15 ports meet logic with no buffer or pad between:
                                              scan_out[0], scan_out[10], ...

Slack, ir and clocks were reported as failed only because their open-item rows were still in place, and those rows
are now removed.

=============================  ===================================  ===================================
figure                         run 008                              run 009
=============================  ===================================  ===================================
setup WNS, func SS / TT / FF   +0.035 / +0.200 / +0.278 ns          +0.040 / +0.192 / +0.273 ns
setup WNS, shift SS            +4.99 ns                             +4.88 ns
hold WNS, func SS / TT / FF    -0.008 / -0.002 / -0.006 ns          +0.013 / +0.006 / +0.001 ns
hold WNS, shift SS / TT / FF   -0.066 / -0.051 / -0.043 ns          +0.013 / +0.006 / +0.001 ns
port registers from the mean   38.2 ps                              31.6 ps (limit 55.6 ps)
clock pin slew at TT           87.9 ps (54 pins over 60 ps)         40.8 ps
slew misses at SS              404 pins                             208 pins
ports without a buffer         149                                  15 (scan_out)
IR drop VDD / VSS              5.26% / 4.52%                        2.59% / 2.37% (limit 3%)
power (TT, workload)           75.1 mW                              75.4 mW (SRAMs 55.8, clock 7.7, leakage 1.3)
utilization                    53.5%                                53.8% (79,061 cells placed)
router violations, DRC, LVS    0; clean; clean                      0; clean; clean
wire length                    623,186 um                           630,950 um, 882,204 vias
=============================  ===================================  ===================================

The remaining slew misses are on nets that the global route's estimates did not flag: its repair_design cleared 47
nets, and the extracted parasitics find 208 pins over at SS. The 15 unbuffered ports are scan outputs, which the scan
stitching connects after placement has buffered the ports.
