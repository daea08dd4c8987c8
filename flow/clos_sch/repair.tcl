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
# extracted nets and the resizer estimates only the nets that it changes. The constraints are read
# again after the SPEF: the port budgets take their reference from the registers' clock arrival at
# the time the file is read, and the repair must time the ports as the hold fix and finish stages
# and the sign-off do, from the extracted arrivals.
estimate_parasitics -placement
read_corner_spef $build_dir/5_route.spef
read_built_sdc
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

# Raw reset pins in shift mode
# In shift mode a raw reset pin is a synchronous input, and its synchronizer's first stage can
# stand on a late leaf of the tree. The hold repair above puts no HB cell there, since one costs
# more at SS than the pin's 555 ps bound leaves (RSZ-0064). A BUFx2 ahead of the first stage, in
# SLVT for the best ratio of FF to SS delay, gives about 10 ps of hold at FF for about 20 ps of the
# bound at SS. It goes in while hold at FF is short of the routed margin and the bound keeps 20 ps,
# which leaves room for the kit update's wire capacitance (about 7 ps on this path). Slacks are in ps.
proc pin_slack {port type corner} {
    return [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay $type -corner $corner] 0] slack]
}

foreach port {core_rst_n ring_rst_n} {
    for {set added 0} {$added < 2 && [pin_slack $port min FF] < $routed_hold_margin && [pin_slack $port max SS] > 20} {incr added} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner FF] 0]
        set endpoint [get_property [lindex [get_property $path points] end] pin]
        set buffer ${port}_hold_$added
        set sink [[ord::get_db_block] findITerm [get_full_name $endpoint]]
        lassign [$sink getAvgXY] found x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets -of_objects $endpoint] -load_pins $endpoint \
            -buffer_name $buffer -net_name ${buffer}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts [format "reset pin: %s %s ahead of %s, hold %.1f ps at FF, setup %.1f ps at SS" $port $buffer \
            [get_full_name $endpoint] [pin_slack $port min FF] [pin_slack $port max SS]]
    }
    if {[pin_slack $port max SS] < 0} {
        error "reset pin: $port misses its bound after the hold step"
    }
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
