Whole sign-off run from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS="--record -j 12"`` was started in a fresh clone of commit ccb83eb with an empty build
folder. It rebuilt synthesis and every back-end stage, with the global-route slew margin, the scan port buffers and
the repair stage on the routed database of runs/010. While the detailed route ran, the clone was moved to 151d19f,
which changes only the repair stage's scripts (``repair.tcl``, ``routed.tcl``, the new ``route_details.tcl`` and the
repair stage's stamp in ``pnr.mk``). The stages before the repair read ``routed.tcl`` for its marker count alone,
which did not change. The make run passed our own scripts and then the sign-off command failed one check:

::

    FAIL  electrical   13 of 14 items passed, 709 s
            fail pending/*: nothing fails under the pending row clos_sch:electrical: remove the row

Every slew, capacitance and port-buffer item had passed, and only run 009's open-item row remained. The row was
removed (commit d6becd1), the clone moved to it, and ``signoff run signoff/clos_sch.toml --record -j 12`` ran again
on the same database, in 39 minutes::

    SIGNOFF PASS clos_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv, runs/layout.png and runs/units.png come from this run and its build.

Stages
------

=================  ======================================================================  ========
stage              report                                                                  time
=================  ======================================================================  ========
placement          WNS +171.2 ps at SS, utilization 48.89%                                 10 min
clock tree         setup +46.3 ps, hold +4.0 ps after repair                               6 min
global route       620 slew misses within the 25% margin, 1,161 buffers in 559 nets;       17 min
                   setup +16.5 ps, hold +4.4 ps, overflow 0
detailed route     0 violations after six rounds (21,016 in the first)                     43 min
routed repair      2 slew misses, setup +28.8 ps, hold -6.9 ps on the extracted            22 min
                   parasitics; 10 buffers, 41 hold cells, 2 resized; 103 nets rerouted
                   in one router session (361, 4, 1, 0 violations)
finish             setup +29.2 ps, hold +1.7 ps, no slew or capacitance miss               4 min
=================  ======================================================================  ========

Of the 80,989 nets that the routed and the repaired databases share, 80,936 kept every wire and via. Of the 53 that
changed, 52 were among the rerouted nets and one was a neighbour that the router moved, and 51 nets are new.

Slew classes
------------

The classes of runs/010, counted on the pins over 0.32 ns at SS:

=============================  =======  ==============================  ================
class                          run 009  run 011, routed, before repair  run 011, signed
=============================  =======  ==============================  ================
pass-through span              25       1 (``u_pass/_1824_/Y``)         0
repair buffer, wide fanout     97       1 (``place10018/A``)            0
flop output, wide fanout       66       0                               0
control net, wide fanout       20       0                               0
=============================  =======  ==============================  ================

The run 011 counts before repair are the flow's own, on the extracted parasitics of the route stage. The worst slew
of the signed database is 0.287 ns at SS (``place10260/A``).

Sign-off figures
----------------

=====  ======  ==============  ==============
mode   corner  setup WNS       hold WNS
=====  ======  ==============  ==============
func   SS      +0.030 ns       +0.0139 ns
func   TT      +0.183 ns       +0.0058 ns
func   FF      +0.267 ns       +0.0017 ns
shift  SS      +4.931 ns       +0.0139 ns
shift  TT      +5.230 ns       +0.0058 ns
shift  FF      +5.381 ns       +0.0002 ns
=====  ======  ==============  ==============

TNS is 0 everywhere. The worst setup path at SS runs from ``notice_class[113]`` to the enable of a notice-buffer
clock gate in slice 7's intake. The closest hold path is shift mode's reset pin into ``u_core_reset.first_stage``
at FF (+0.19 ps). The routed repair works on the func constraints and sees that path with its exception lifted, but
its 2 ps margin is taken at the flow's corners without the shift mode's input timing, so the path is left a fraction
of a picosecond above zero. The closest functional hold path is in slice 5's intake (+1.7 ps at FF).

Other figures: port registers within 45.2 ps of the mean clock arrival at SS (limit 55.6 ps), clock pin slew
38.1 ps at TT, IR drop 2.59% on VDD and 2.37% on VSS at slice 6's SRAM, 75.4 mW at TT on the workload (55.8 mW in
the SRAMs, 7.7 mW in the clock network, 1.3 mW leakage), 80,270 cells and 54.6% utilization, 633,579 um of wire and
892,898 vias. DRC ran 258 rules on 56 of the 280 windows and found no marker outside the 17 rules that the stock
blocks break (49,325 markers there, not judged). LVS found no short and no open.

Own scripts in the same make run: SCAN FLUSH PASS on the placed and on the final netlist (16 chains, and the cut copy
fails), XCHECK PASS (and the copy without one reset fails), every floorplan target (and the turned-macro copy fails),
0 banned cells on the synthesized and on the final netlist, and the kit-update comparison (the M6 copy fails).

Report excerpts
---------------

``timing/func/SS/max_slew.rpt``::

    Pin                                        Limit        Slew       Slack
    ------------------------------------------------------------------------
    place10260/A                            0.320000    0.287345    0.032655 (MET)

``timing/shift/FF/hold.rpt``, the closest hold path::

    Startpoint: core_rst_n (input port clocked by core_clk)
                                            0.0002   slack (MET)

The DRC markers, all in the 17 rules that the stock blocks break too (``drc/violations.txt``, counted by rule)::

    24150 V7.M8.AUX.2     7035 V4.M5.AUX.2     3533 V6.M7.AUX.2     3477 V2.M3.AUX.2
     3305 V5.M6.AUX.2     2657 M1.S.2          2355 LIG.S.4-5       1579 M4.S.5
      391 V1.S.4           312 LIG.LISD.S.7     230 V0.S.1           157 M5.S.5
      106 M1.S.6            19 GATE.ACTIVE.S.4   12 M4.S.3             6 M4.S.4
        1 M1.S.4-5
