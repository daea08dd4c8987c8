# clos_sch detailed route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
    -output_drc $build_dir/5_route_drc.rpt \
    -output_maze $build_dir/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Violations left by the router, one marker each
set markers 0
if {[file exists $build_dir/5_route_drc.rpt]} {
    set drc [open $build_dir/5_route_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $drc
}

set report [open $build_dir/5_route.rpt w]
puts $report "router violations $markers"
puts $report [format "detailed route %d s" [expr {[clock seconds] - $stage_start}]]
close $report

write_db $build_dir/5_route.odb
