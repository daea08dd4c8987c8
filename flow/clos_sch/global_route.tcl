# clos_sch global route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/4_cts.odb
set_stage_rc
read_built_sdc
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Route
# Overflow left after 30 rounds is reported below, and the detailed router is left to clear it.
# No repair runs on these estimates. Where a corner overflows, the detoured nets read far worse than
# they route, and in one run the incremental reroute after repair had not ended after 35 minutes.
set_layer_adjustments
file delete $build_dir/5_1_grt_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
set routed [slack_line]
puts "after global route: $routed"

# Antennas
# The kit states no antenna rules, so this only confirms that nothing is found.
set antenna_nets [check_antennas]

# Overflowing gcells, one marker each in the congestion report
set markers 0
if {[file exists $build_dir/5_1_grt_congestion.rpt]} {
    set congestion [open $build_dir/5_1_grt_congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $congestion
}

set report [open $build_dir/5_1_grt.rpt w]
puts $report "after global route: $routed"
puts $report "overflowing gcells $markers, antenna nets $antenna_nets"
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "global route %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/5_1_grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end >> $build_dir/5_1_grt_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/5_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_1_grt_paths.rpt

write_db $build_dir/5_1_grt.odb
