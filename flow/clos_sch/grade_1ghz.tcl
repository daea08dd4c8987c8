# clos_sch 1 GHz grade: the settings that differ from the 900 MHz product

# Clock tree
# The sections Clock tree and Speed grade at 1 GHz of the specification give the reasons. Each
# pattern is clocked the given number of tree levels above its leaf. Both stages of the core reset
# synchronizer are clocked five levels up, on the first net below the register tree's root buffer.
# For the second stage this launches the reset tree early. For the first stage it serves the
# core_rst_n pin: its bound of 555 ps ignores the capture clock's latency, so the earlier clock
# costs that path nothing, while its shift-mode hold at FF gains the levels' delay. With the first
# stage at its leaf or one level up, the repairs need four or five hold buffers on the pin and the
# bound is missed or left with a few ps. Four levels up, the net's driver stands about 88 um from
# the two stages among the spare cells, and their clock pins' slew at TT crosses the 60 ps limit.
# Five levels up it stands about 55 um away. The first stage is no port register in the sign-off's
# sense, since the pin is an asynchronous input under set_max_delay, so the 50 ps bound on port
# registers' clock arrival does not apply to it.
set early_clock_registers {
    u_core_reset.first_stage* 5
    u_core_reset.second_stage* 5
}

# The notice entry gates, whose enables come from the notice pins, drive their eight registers
# without a tree of their own, as ICGx3, and take their clock one level above the nearest register
# leaf. Hung on the leaf itself, their registers stand up to about 63 ps after the mean arrival,
# over the 50 ps allowed to port registers.
set leaf_gates [list {g_slice\[*\].u_intake.g_buffer\[*\].u_entry_gate.u_icg}]
set leaf_gate_master ICGx3_ASAP7_75t_L
set leaf_gate_levels 1

# The SRAM clock buffers take their input one tree level further up than the product's.
set sram_clock_levels 1

# The nets above the leaves carry the loads that the grade adds to the tree (leaf gates and SRAM
# buffers), and the port registers under them stood up to 56 ps from the mean arrival at SS after
# the tree. The tree stage holds them to 40 ps (see Port registers off the mean in cts.tcl), which
# leaves 10 ps of the 50 ps limit to routing. Slice 0's grant registers stood about 49 ps early.
set port_register_margin 40

# Repair
# The tree and global-route repairs aim 15 ps above zero, since about 17 ps of setup are lost
# between the tree and the routed database, and the routed repair 5 ps above.
set setup_margin 15
set routed_setup_margin 5

# The routed repair aims 6 ps above zero for hold, against the product's 2 ps, because an FF hold
# path into an intake's scan input (from u_cfg/g_slice[7].om_q[15], say) can lose about 3 ps between
# the repair's estimate and the rerouted, extracted database.
set routed_hold_margin 6

# Hold cells are plain buffers here, and none may take setup below the margin. The HB4xp67 delay
# cells that the product uses cost about 3.2 times their FF delay at SS, against 2.4 for a BUFx2.
# Three of them on one notice path take 332 ps at SS, which the 1 GHz period can't spare.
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
# The plain-buffer hold repair puts about five buffers on each pt_in bit, in the west column, and the
# core stands 0.216 um from the west edge, so the pin wires have no free strip beside the column. The
# column's cells are spread thinner than elsewhere to leave room for those buffers. The legalizer fills a
# fence to 80%, and the global-route hold repair adds about 1,100 buffers. Where the column is full they
# go beyond its east edge, and global route can't clear the overflow there. At 0.33 the column holds
# 680 um2. At 0.30 (746 um2) the global placer diverges (GPL-0323) just after the east column converges.
set pass_column_density 0.33
