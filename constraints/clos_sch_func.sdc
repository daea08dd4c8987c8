# clos_sch functional mode, in ps and fF

source constraints/clos_sch_budgets.tcl

# Clocks
create_clock -name core_clk -period [dict get $budget period] [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with both reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Notices and grants, north edge
set north_in [get_ports {notice_valid* notice_om* notice_class*}]
set north_out [get_ports {notice_ready grant_valid* grant_om* grant_class*}]
set_input_delay {*}$core -max [dict get $budget north] $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max [dict get $budget north] $north_out
set_output_delay {*}$core -min 0 $north_out

# Backpressure and crossbar configuration, south edge
set south_in [get_ports bp_link*]
set south_out [get_ports cfg_*]
set_input_delay {*}$core -max [dict get $budget south] $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max [dict get $budget south] $south_out
set_output_delay {*}$core -min 0 $south_out

# Pass-through, west to east
set_input_delay {*}$core -max [dict get $budget pass] [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max [dict get $budget pass] [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan chains, idle here but timed once stitched (chain 15 runs on ring_clk)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core -max [dict get $budget north] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [dict get $budget north] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Reset pins
# The raw resets are asynchronous and reach only the first stage of their reset_sync. A zero input
# delay keeps each pin known to the timer, and the bound below replaces its setup check. It keeps
# the wire short, so that the synchronizer has nearly a full cycle to settle.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay [dict get $budget reset] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a holding
# register that a synchronized handshake qualifies, so one core period bounds the data skew.
set_max_delay [dict get $budget crossing] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay [dict get $budget crossing] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
