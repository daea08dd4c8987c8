# clos_sch detailed route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
    -output_drc $build_dir/5_route_drc.rpt \
    -output_maze $build_dir/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

set markers [marker_count $build_dir/5_route_drc.rpt]

set report [open $build_dir/5_route.rpt w]
puts $report "router violations $markers"
puts $report [format "detailed route %d s" [expr {[clock seconds] - $stage_start}]]
close $report

write_db $build_dir/5_route.odb

# Extraction for the repair that follows
# Extraction drops the router's patches from the session's wires, so it runs after the database
# is written, and the repair reads the SPEF instead of extracting in its own session.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
