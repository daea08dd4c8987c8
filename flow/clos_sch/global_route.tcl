# clos_sch global route, with repair on the routed estimates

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
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
file delete $build_dir/5_1_grt_congestion.rpt
# The pocket west of slice 0's SRAM keeps about 170 overflowing gcell edges (of 3.5 million
# tracks) after 30 rounds. Routing goes on with them, the report below counts them, and the
# detailed router is left to clear that corner.
proc route_all {} {
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::build_dir/5_1_grt_congestion.rpt
}
route_all

# Incremental reroute
# The incremental router has stopped with an edge usage of 65535 (GRT-0228) after legalization,
# a wrapped counter. The whole design is then routed again.
proc reroute {} {
    if {[catch {global_route -end_incremental -congestion_report_file $::build_dir/5_1_grt_congestion.rpt} message]} {
        puts "incremental route stopped ($message), routing everything again"
        route_all
    }
}
estimate_parasitics -global_routing
set before_repair [slack_line]
puts "after global route: $before_repair"
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/5_1_grt_routed.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/5_1_grt_routed.rpt

# Repair
# Slew and capacitance first, then setup at SS and hold at FF. Each round is legalized and its
# nets rerouted before the next estimate.
repair_design
global_route -start_incremental
legalize
reroute
estimate_parasitics -global_routing

# As after the tree, the SDC carries the hold uncertainty and derates, and the margin covers only
# the few ps by which hold has read worse in flat timing at the top.
set hold_margin 5
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
reroute
estimate_parasitics -global_routing
set after_repair [slack_line]
puts "after repair: $after_repair"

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
puts $report "after global route: $before_repair"
puts $report "after repair:       $after_repair"
puts $report "overflowing gcells $markers, antenna nets $antenna_nets"
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "global route and repair %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/5_1_grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $build_dir/5_1_grt_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/5_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_1_grt_paths.rpt

write_db $build_dir/5_1_grt.odb
