# clos_sch 1 GHz grade: the settings that differ from the 900 MHz product

# Clock tree
# The sections Clock tree and Speed grade at 1 GHz of the specification give the reasons. Each
# pattern is clocked the given number of tree levels above its leaf. Both stages of the core reset
# synchronizer are clocked five levels up, on the first net below the register tree's root buffer.
# For the second stage this launches the reset tree early. For the first stage it serves the
# core_rst_n pin: its bound of 555 ps ignores the capture clock's latency, so the earlier clock
# costs that path nothing, while its shift-mode hold at FF gains the levels' delay. With the first
# stage at its leaf the repairs put five hold buffers on the pin and the bound missed by 22.4 ps
# (runs/019); one level up still took four, and the bound stood at +3.1 ps after the global-route
# repair (runs/020). Releases 1.0 and 1.1 took four levels up. With the spares of release 1.2 that
# net's driver stood 88 um from the two stages, and their clock pins had 60.5 ps of slew at TT,
# over the 60 ps limit; the net one level higher has its driver 55 um away (runs/024). The first
# stage is no port register in the sign-off's sense, since the pin is an asynchronous input under
# set_max_delay (run 019's sign-off does not list it among the functional mode's port registers),
# so the 50 ps bound on port registers' clock arrival does not apply to it.
set early_clock_registers {
    u_core_reset.first_stage* 5
    u_core_reset.second_stage* 5
}

# The notice entry gates, whose enables come from the notice pins, drive their eight registers
# without a tree of their own, as ICGx3, and take their clock one level above the nearest register
# leaf. Hung on the leaf itself, their registers stood up to 63 ps after the mean arrival, over the
# 50 ps allowed to port registers.
set leaf_gates [list {g_slice\[*\].u_intake.g_buffer\[*\].u_entry_gate.u_icg}]
set leaf_gate_master ICGx3_ASAP7_75t_L
set leaf_gate_levels 1

# The SRAM clock buffers take their input one tree level further up than the product's.
set sram_clock_levels 1

# Repair
# The tree and global-route repairs aim 15 ps above zero, since the product lost 17 ps between the
# tree and the routed database, and the routed repair 5 ps above.
set setup_margin 15
set routed_setup_margin 5

# The routed repair aims 6 ps above zero for hold, against the product's 2 ps. In run 020 one FF
# hold path (u_cfg/g_slice[7].om_q[15] to the scan input of g_slice[7].u_intake/s1_valid) lost
# 2.9 ps between the repair's estimate and the rerouted, extracted database and ended at -0.87 ps.
set routed_hold_margin 6

# Hold cells are plain buffers here, and none may take setup below the margin. The HB4xp67 delay
# cells that the product uses cost about 3.2 times their FF delay at SS, against 2.4 for a BUFx2,
# and at global route three of them (332 ps at SS) stood on one notice path that had 73 ps of hold to
# spare at FF (runs/019).
set hold_cells {}

# Scan flops are kept at their mapped size in the product. Here a flop that drives a wide fanout on
# a slow path (the intakes' s2_hit drives 18 loads at 155 ps) may take a stronger LVT twin. SLVT
# flops stay out, as the kit update bans them.
set resizable_flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# Raw reset pins
# The product moved the core_rst_n input buffer to RVT in its kit-update ECO, for shift-mode hold at
# FF. The grade has no ECO, so its routed repair takes the same step.
set reset_pin_step 1

# Pass-through columns
# The plain-buffer hold repair puts about five buffers on each pt_in bit, in the west column. With the
# core 0.54 um from the die edge, that column overflowed global route (356 gcells in M2, M4 and M6) where
# the 2.16 um margin had left the pin wires a free strip. The column takes back that width. With the core
# 0.216 um from the west edge (release 1.6) the column was 77% full after the tree's hold repair (the
# legalizer fills a fence to 80%), and global route's hold repair, 1,089 buffers, left 567 cells outside
# it, beyond its east edge, where global route could not clear the overflow in 30 iterations. At 0.33 the
# column holds 680 um2. At 0.30 (746 um2) the global placer diverged twice (GPL-0323, at a target density
# of 0.62 and of 0.64), just after the east column's region converged.
set pass_column_density 0.33
