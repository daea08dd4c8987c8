# clos_sch global route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/4_cts.odb
set_stage_rc
read_built_sdc
apply_dont_use
set block [ord::get_db_block]

# Route
set_layer_adjustments
file delete $build_dir/5_1_grt_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
set routed [slack_line]
puts "after global route: $routed"

# Repair
# Setup and hold are repaired on the global-route parasitics, which came within a few picoseconds
# of the extracted ones. Slew did not: on the long pass-through nets and the widest fanouts the
# extracted slew came out up to 1.5 times the estimate, so the slew and capacitance limits are
# taken with a margin here. Each repair is followed by legalization and an incremental route of the
# nets that it touched.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing

# The reset pins have no hold relation to the clock in the functional mode, but the shift mode
# times them as tester inputs, so their hold exception is lifted for this repair.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold 5 $setup_margin
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing
read_built_sdc
set repaired [slack_line]
puts "after repair: $repaired"

# Antennas
# The kit states no antenna rules, so this only confirms that nothing is found.
set antenna_nets [check_antennas]

# Overflowing gcells
set markers [marker_count $build_dir/5_1_grt_congestion.rpt]

set report [open $build_dir/5_1_grt.rpt w]
puts $report "after global route: $routed"
puts $report "after repair:       $repaired"
puts $report "overflowing gcells $markers, antenna nets $antenna_nets"
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "global route %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/5_1_grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end >> $build_dir/5_1_grt_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/5_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_1_grt_paths.rpt

write_db $build_dir/5_1_grt.odb
