==============================================================================
Run 021: the grade's routed hold margin, and release 1.1 from a clean checkout
==============================================================================

Run 020 left the grade with one miss: a scan path's hold at FF, -0.87 ps, which the routed repair had fixed to its
2 ps margin on estimates and which came out 2.9 ps shorter once the repaired nets were routed again and extracted.
This run raises the grade's routed hold margin to 6 ps (``routed_hold_margin`` in flow/clos_sch/grade_1ghz.tcl; the
product keeps 2 ps) and builds and signs off all three configurations from a clean checkout.

The checkout
============

A clone of commit fd54e18 in a new folder, with an empty build folder, at 13:32; the machine was a new one, with no
build of any earlier run. ``make -j3 -k signoff SIGNOFF_FLAGS="--record -j 8"`` built the product, its ECO and the
grade side by side. At 15:16, before the sign-off run of the grade had started, the clone was moved to
59d2da7, which only empties signoff/pending (run 020's two hold rows), after the flow's extracted timing of the grade
showed +4.3 ps of hold at FF. No build stage reads that file.

Stage times in seconds, product / grade, with the other's build and later the sign-off runs beside them: floorplan
60 / 61, placement 464 / 747, clock tree 278 / 322, global route 753 / 1,182, detailed route 2,197 / 2,221, routed
repair 965 / 893, finish 228 / 284; ECO 1,039, its finish 36 and extraction 54.

The grade's stages
==================

Setup at SS and hold at FF, in ps. Up to the routed database the figures equal run 020's, as the change acts in the
routed repair alone:

=====================  =====================================================================================
stage                  figures
=====================  =====================================================================================
clock tree             after the tree -33.4 / -54.5, after repair +27.7 / +2.8
global route           -22.0 / -17.3, after repair +16.2 / +3.6
detailed route         0 violations
routed repair          extracted +36.2 / -10.6 (235 hold endpoints below the 6 ps margin), repair to +6.0 on
                       estimates; 229 cells new or resized; 456 nets routed again in one round, 0 violations
finish (extracted)     +36.2 / +4.3; core_rst_n bound +135.5; no slew or capacitance pin over; cell area
                       11,445 um2
=====================  =====================================================================================

From the routed repair's log (build/clos_sch_1ghz/5_3_repair.log)::

    routed: setup WNS 36.2 ps TNS 0.0 ps (SS), hold WNS -10.6 ps TNS -15.0 ps (FF), slew 2 pins, capacitance 0 pins
    [INFO RSZ-0046] Found 235 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -10.569 | -15.023 | u_cfg/g_slice[0].cm_valid_q[1]$_SDFF_PP0_/SI
        final |       0 |       0 |            0 |    +0.1% |   6.002 |   0.000 | g_slice[5].u_disp/offer_q[42]$_DFF_P_/SI
    reroute:  456 nets in 1 rounds, router violations 0

The estimate of +6.0 ps came out at +4.3 ps once the nets were routed again and extracted, a loss of 1.7 ps against
run 020's 2.9 ps. The margin cost 195 hold buffers: the final netlist has 6,581 BUFx2 hold cells against run 020's
6,386, and 84,244 cells against 84,027. Setup at SS did not move (+36.2 ps).

The closest hold paths at FF after the change (sign-off's slack check), in both modes::

    FF  +4.3 ps  u_cfg/g_slice[3].om_q[23] to the scan input of g_slice[0].u_intake/reg_rdata[6]
    TT  +10.2 ps g_slice[7].u_intake/last_written[22] to the scan input of u_cfg/g_slice[7].om_q[15]
    SS  +13.8 ps g_slice[5].u_disp/accept_port_link[1] to the scan input of u_ring/u_core.bus_rdata[0]

All three end on a scan input.

By path class
=============

The routed databases at 1.000 ns with the scaled rules (flow/clos_sch/path_classes.tcl at SS in func mode, 4
threads, on build/clos_sch_1ghz/6_final.odb and its SPEF), worst slack in ps; the product's column is run 015's:

=========================================  =====================  ===============
class                                      product (run 015)      grade (run 021)
=========================================  =====================  ===============
reset tree                                 -56.1                  +167.0
counter read-modify-write                  -57.7                  +84.5
notice port to clock-gate enable           -31.4                  +126.5
other port paths                           +18.2                  +80.0
config_builder                             +8.8                   +88.4
all-to-all exchange                        +83.1                  +109.2
other clock-gate enables                   +50.2                  +134.0
intake, dispatcher, CM inside the unit     +72.4                  +36.2 (intake; dispatcher +161.5, CM +189.6)
pass-through                               +163.5                 +126.7
register bus                               +266.8                 +248.8
reset pins (555 ps bound)                  +21.7                  +135.1
all endpoints                              -57.7 (61 failing)     +36.2 (0 failing)
=========================================  =====================  ===============

The worst path of the grade lies inside an intake, from s2_hit to a nonempty bit of its bitmap.

Sign-off runs
=============

All in the clone, on its build, with ``-j 8``. The release runs were started by hand once the recorded run of their
configuration had ended, with ``--out build/release/NAME`` so that the recorded run's report stayed in place.

============================================================================  ===============  ==========================
run                                                                           ended            verdict
============================================================================  ===============  ==========================
``signoff run signoff/clos_sch.toml --record -j 8``                           15:42            SIGNOFF PASS, 29 passed
``signoff run signoff/clos_sch_1ghz.toml --record -j 8``                      16:05            SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch_eco.toml --record -j 8``                       16:27            SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch.toml --release -j 8 --out build/release/...``  16:58            SIGNOFF PASS, 30 passed
``signoff run signoff/clos_sch_1ghz.toml --release -j 8 --out ...``           17:17            SIGNOFF PASS, 31 passed
``signoff run signoff/clos_sch_eco.toml --release -j 8 --out ...``            17:34            SIGNOFF PASS, 31 passed
============================================================================  ===============  ==========================

Each release run passed its record check: 19 of 19 figures within the record for the frozen design and the grade,
20 of 20 for the ECO. The release runs were kept to two at
a time, since three sign-off runs at once ran out of memory in run 020; each run's own process held about 10 GB.

A CI dry run (a clean clone of fd54e18, an empty HOME, ``.ci/run`` under ``env -i``) passed in 48 minutes, beside
the build, and a second one, of 33e6c8b, passed in 40 minutes beside the ECO's release run. The commits after
33e6c8b change only the README and the records.

The grade's recorded run (build/signoff/clos_sch_1ghz/report.json)::

    PASS  slack        36 of 36 items passed, 698 s
    PASS  clocks       16 of 16 items passed, 2380 s
    PASS  frozen       6 of 6 items passed, 500 s
    PASS  ir           2 of 2 items passed, 2036 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clos_sch_1ghz: 30 passed; not applicable: antenna, levels, faults, record

=====================================  ===========================  ===========================
figure                                 run 020                      run 021
=====================================  ===========================  ===========================
setup WNS, func, SS / TT / FF (ns)     +0.0362 / +0.2130 / +0.2740  +0.0362 / +0.2130 / +0.2740
setup WNS, shift, SS / TT / FF (ns)    +5.105 / +5.369 / +5.509     +5.105 / +5.369 / +5.509
hold WNS, FF / TT / SS (ns)            -0.0009 / +0.0079 / +0.0138  +0.0043 / +0.0102 / +0.0138
IR drop VDD / VSS                      2.87% / 2.63%                2.87% / 2.63%
power at TT                            84.8 mW                      84.8 mW
placed cells (hold buffers)            84,027 (6,386)               84,244 (6,581)
SLVT share, banned cells               18.1%, 0                     18.1%, 0
utilization                            55.3%                        55.4%
port registers from the mean, func SS  48.5 ps                      48.6 ps
clock pin slew at TT                   49.2 ps                      49.2 ps
wire length                            642,821 um                   643,361 um
=====================================  ===========================  ===========================

TNS is 0 in every mode and corner, as no endpoint fails. The share of each unit's cells inside its own slice
(scripts/slice_shares.py on the unit box files) is run 019's within one point, since placement did not change.

The product from the same checkout
==================================

Our own checks of all three configurations ran in the same make run and passed, their bad copies failing as they must
(the kit update's comparison on a copy with one M6 value scaled; the four-state reset check on its bad netlist; the
floorplan check on a turned macro and a pocket 64% full against 50%; the pin order table script on its four bad
tables). The ECO's report::

    frozen:   setup WNS 21.3 ps TNS 0.0 ps (SS), hold WNS 1.3 ps TNS 0.0 ps (FF) (scaled RC)
    banned:   0 instances, 0 swapped, 0 left
    repaired: setup WNS 11.3 ps TNS 0.0 ps (SS), hold WNS 2.2 ps TNS 0.0 ps (FF) (changed nets estimated)
    changed:  8 added, 0 removed, 1 resized, 0 moved, 9 of 80270 frozen logic cells (0.01%)
    reroute:  18 nets in 1 rounds, router violations 0
    kept:     macros moved 0, pins moved 0

The recorded runs of the frozen design and of the ECO left their rows of runs/signoff.csv unchanged. Their slack,
hold, IR drop, power, clock slew, cell and utilization figures (build/signoff/NAME/report.json) equal release 1.0's
in the README's table, and the port registers' distance from the mean clock arrival is 45.2 ps (frozen) and 45.6 ps
(ECO) at SS, release 1.0's figures. Run 020 read 49.2 and 49.7 ps there, on databases whose stage reports equalled
release 1.0's; that did not come back in this run, and its cause was not found.

Open
====

- The grade's hold at FF has +4.3 ps, its port registers lie 48.6 ps from the mean clock arrival against 50 ps, and
  its IR drop is 2.87% of 3%: little room for a change of its tree or grid.
- The estimate of the routed repair lost 1.7 ps of hold to rerouting here and 2.9 ps in run 020; the 6 ps margin is
  set from those two runs alone.
- Run 020's port-register figures for the product (49.2 and 49.7 ps) were not explained (above).
- Three mutants still survive the bench (runs/bench_mutants.rst), in all three configurations.
