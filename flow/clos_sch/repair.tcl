# clos_sch repair on the routed database, timed on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/5_route.odb
set_stage_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_built_sdc
apply_dont_use
set block [ord::get_db_block]

# Parasitics
# The placement estimate goes in first and the extracted SPEF over it, so that the timer sees the
# extracted nets and the resizer estimates only the nets that it changes.
estimate_parasitics -placement
read_corner_spef $build_dir/5_route.spef
set routed_slack [slack_line]
set routed_electrical [electrical_line]
puts "routed: $routed_slack, $routed_electrical"
report_check_types -max_slew -max_capacitance -violators > $build_dir/5_3_repair_routed.rpt

# Repair
# The margins leave room for the kit update's wire capacitance, 10% more on M2 to M5.
set snapshot [routed_snapshot]
set_layer_adjustments
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
repair_timing -setup -repair_tns 100 -setup_margin $routed_setup_margin
repair_hold $routed_hold_margin $routed_setup_margin
if {$reset_pin_step} {
    raw_reset_pins_to_rvt 2
}
read_built_sdc
set changed [llength [changed_cells $snapshot]]
set removed [removed_cells $snapshot]
puts "repair: $changed cells new or resized, $removed removed"

place_changes $snapshot
set rerouted_nets [reroute_changes $snapshot $build_dir/5_3_repair_drc.rpt $build_dir/5_3_repair.odb]
set rerouted [llength $rerouted_nets]
set nets_file [open $build_dir/5_3_repair_nets.txt w]
puts $nets_file [join $rerouted_nets \n]
close $nets_file
set markers [marker_count $build_dir/5_3_repair_drc.rpt]
puts "reroute: $rerouted nets, $markers router violations"

set report [open $build_dir/5_3_repair.rpt w]
puts $report "routed:   $routed_slack"
puts $report "          $routed_electrical"
puts $report "repair:   $changed cells new or resized, $removed removed"
puts $report "reroute:  $rerouted nets in $reroute_rounds rounds, router violations $markers"
puts $report [format "repair %d s" [expr {[clock seconds] - $stage_start}]]
close $report
