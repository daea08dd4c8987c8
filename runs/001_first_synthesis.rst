First synthesis and the class count
===================================

Run on commit 0cec6d9 (four classes) and 37bb740 (two classes), ``make synth kit-report sdc-check``, Yosys 0.69 with
read_slang, the flow's ABC speed script, slow-corner Liberty with LVT first, then RVT and SLVT. Flops map to DFFHQNx1
(LVT), which has the scan twin SDFHx1. No full adder (FAx1), no MAJx2 and no DFFHQx4. The units stay modules so that the
floorplan can find each slice's cells.

The first count came out well above the planned 50,000 cells, so CLASSES was brought down within its range of two to
four. Two classes come nearest. The rest of the excess is in the dispatchers (about 3,900 cells each against the plan's
3,000) and in the flop count, and no class count removes it. We neither pad nor cut, so the design stands at about
68,000 cells, 36% above the plan and inside the locked ceiling of 100,000.

=========  =========  ========  ======  ======  ======  =============  ==================
CLASSES    cells      flops     LVT     RVT     SLVT    area um2 (1)   banned cells
=========  =========  ========  ======  ======  ======  =============  ==================
4          78,413     13,244    21.5%   54.3%   24.2%   12,052         0
3          73,938     --        --      --      --      --             not counted
2          67,961     10,636    20.5%   56.9%   22.7%   10,542         0
=========  =========  ========  ======  ======  ======  =============  ==================

(1) Including the eight SRAMs (1,835 um2). The three-class row is a scratch run that counted cells only.

About a tenth of the cells are inverters on the outputs of QN-only flops (7,616 INVx1 with four classes). They stay,
since the scan flop SDFHx1 also has only QN.

Timing of the two-class netlist at SS with ideal clocks and no wires, from ``build/clos_sch/synth/sdc_check_func.rpt``::

    as synthesized                     setup WNS  -8218.4 TNS -28524180.0   hold WNS   -14.5 TNS    -8815.1
    after pre-placement buffering      setup WNS    233.6 TNS         0.0   hold WNS   -14.5 TNS    -8815.1
    check_setup: clean

The unbuffered figure is set by high-fanout nets (the resets, the phase strobes) that synthesis does not buffer across
unit boundaries; after buffering the worst path is the counter read-modify-write from the SRAM output to its write pins.
The hold misses are port inputs straight into flops, for the placement repair.
