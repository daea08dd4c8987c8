===================================================
Run 016: static IR drop at 1 GHz on the product grid
===================================================

The grade keeps the product's die, bumps and power grid, so we ran the IR analysis at 1.000 ns before fixing its
floorplan, on the product's routed database (release 1.0) with the grade's limits: each SRAM at 2.22 mW and the
workload's activity at 1 GHz. The command was the sign-off command's own power and ir checks on the grade's
configuration, pointed at the product's layout::

    signoff run signoff/clos_sch_1ghz.toml --only ir,power -D layout=build/clos_sch --out build/signoff_ir_1ghz_product

From its output::

    PASS  power        4 of 4 items passed, 551 s
            pass total: 83.86 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 888 s
            pass drop/VDD: 2.8669 % (at most 3), 20.1 mV at g_slice[6].u_intake/u_ram.u_sram (165.704, 114.6)
            pass drop/VSS: 2.6251 % (at most 3), 18.4 mV at g_slice[6].u_intake/u_ram.u_sram (165.704, 114.6)

=============================  ================  =================
figure                         900 MHz (run 014)  1 GHz (this run)
=============================  ================  =================
power at TT, workload          75.4 mW            83.9 mW
of which in the SRAMs          55.8 mW            61.9 mW
clock network                  7.7 mW             8.7 mW
IR drop, VDD                   2.59%              2.87%
IR drop, VSS                   2.37%              2.63%
=============================  ================  =================

The drop rises with the power, as the review (S4) expected, and stays under the 3% limit on both rails at the same
place, slice 6's SRAM. The grid and the bumps need no change for the grade. The margin on VDD is 0.13 points, so the
grade's own layout is checked again by its sign-off run. The SRAM's power is the stated 2.22 mW and its Liberty has a
typical view only, so these figures are estimates.
