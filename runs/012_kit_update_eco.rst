==================================================
Run 012: the kit-update ECO on the signed database
==================================================

The ECO stage (``make eco``) was run on the signed-off database of run 011 in a scratch build folder, with the router
on 12 threads, and the result was judged with ``signoff run signoff/clos_sch_eco.toml``. A second ECO run (router on
8 threads) checked the reset-pin step that the first sign-off led to. Both ran on an earlier state of the ECO scripts
whose commits (2f982f4 and 6991451) were not kept in the history, since the machine that held them was replaced before
they were pushed. The scripts stand in the history from 9c4cf45, with the reset-pin step.

Effect of the update
====================

The frozen database was extracted again with the scaled rules (10% more capacitance on M2 to M5) and timed in one
session per corner and mode (``make eco-timing``, build/clos_sch/eco/eco_timing.rpt). Slack is in ps, setup WNS
and hold WNS, with the failing endpoints and the pins over their slew or capacitance limit in brackets.

======  =====  =====================  =====================  =====================
corner  mode   frozen, kit rules      frozen, scaled rules   ECO, scaled rules
======  =====  =====================  =====================  =====================
SS      func   +30.0 / +13.9 (0, 0)   +21.7 / +13.2 (0, 0)   +21.6 / +13.2 (0, 0)
TT      func   +183.4 / +5.8 (0, 0)   +176.9 / +6.1 (0, 0)   +177.4 / +6.2 (0, 0)
FF      func   +266.6 / +1.7 (0, 0)   +261.4 / +1.3 (0, 0)   +261.2 / +2.2 (0, 0)
SS      shift  +4917 / +20.1 (0, 0)   +4891 / +22.3 (0, 0)   +4891 / +22.3 (0, 0)
TT      shift  +5220 / +10.2 (0, 0)   +5203 / +10.3 (0, 0)   +5203 / +10.3 (0, 0)
FF      shift  +5372 / +2.9 (0, 0)    +5358 / +3.6 (0, 0)    +5358 / +3.6 (0, 0)
======  =====  =====================  =====================  =====================

The update costs 8.3 ps of setup at SS, 6.5 at TT and 5.2 at FF, and no endpoint fails at any corner in either mode.
No pin goes over its slew or capacitance limit, because the frozen flow keeps 25% and 10% slew margins in its two
repair stages for this update (runs/010). The frozen database holds no banned instance.

These sessions read the SDC as written, which leaves the raw reset pins without a hold check in func mode and
references the port budgets to the register that the constraints pick in the session. Sign-off references them in
its own way, and its figures below differ from these by up to 4 ps on the reset pins.

The ECO
=======

From the stage's log (build/clos_sch/eco/7_eco.log)::

    banned: 0 instances, 0 swapped
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    legalize: 2 new cells joined fences, 0 found theirs full
    max displacement            1.0 u
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    reroute: 16 nets in 1 rounds, 0 router violations

The slew buffers went on six nets within 10% of their limit with the scaled estimates, and the hold buffers on two of
the three endpoints under the 2 ps margin at FF. The ECO added 8 cells and resized, moved or removed none: 8 of the
80,270 frozen logic cells (0.01%, budget 5%), no macro or pin moved. The router ran once, on the 16 nets of the new
cells, in about 17 of the stage's 23 minutes. The third endpoint, the core_rst_n pin, was the one that the resizer gave up on.

Sign-off of the first ECO database
==================================

``signoff run signoff/clos_sch_eco.toml -j 8`` on that database (57 minutes, beside other runs) failed two checks::

    PASS  frozen       6 of 6 items passed
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.000194 ns (at least 0), core_rst_n to u_core_reset.first_stage$_DFF_P_/D
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for clos_sch_eco: run once with --record, and commit it
    figures: ... setup_slack_ns=0.021559 hold_slack_ns=-0.000194 ... eco_changed_pct=0.0099664
    SIGNOFF FAIL clos_sch_eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels, faults

The record item only wants a first recorded run. Every other check passed, among them DRC (no rule beyond the stock
blocks' on 56 windows), LVS, IR drop, the clocks, the electrical limits, equivalence and the gate-level bench, and the
frozen table (ports, logic, clock tree, pins, pin order and outline unchanged, 0.01% of the cells changed).

In shift mode the raw reset pins are synchronous inputs, and this path (pin, a hold buffer HB4xp67 from the frozen
flow, the pin's input buffer BUFx2, the first synchronizer stage) was the closest hold path of the frozen design
(+0.2 ps in run 011). The scaled capacitance took 0.4 ps from it. The resizer's hold repair works only with buffers,
and it found none that fitted: the pin's setup is bounded by a 555 ps maximum delay, which left 21 ps at SS. The ECO now handles the reset pins in a step of its own. It moves the LVT
cells of the path to RVT one at a time from the pin, until hold at FF meets the 2 ps margin, and keeps a swap only if
setup at SS is still met. In the second ECO run the step swapped one cell::

    reset pin: core_rst_n input944 -> BUFx2_ASAP7_75t_R, hold 2.7 ps at FF, setup 11.3 ps at SS

The sign-off of the ECO from a clean checkout is run 013.

Earlier trial
=============

Before run 011, a first version of this stage was tried on run 009's database (runs/010). It legalized its 477 new
and resized cells without the one-site padding and retried the detailed route in the same session after DRT-1231,
and the router ended with 198 violations. The stage now uses the routed repair's procedures, which pad new cells and
run the router in sessions of its own. Which of the two changes removed the violations was not tested separately,
and the run 009 database was not tried again.
