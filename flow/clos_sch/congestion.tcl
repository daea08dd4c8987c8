# clos_sch global route of the placed design, for congestion only

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_libraries SS
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $rc_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

file delete $build_dir/3_congestion.drc
global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $build_dir/3_congestion.drc

# Overflowing gcells
# The router writes one marker for each, and no file at all when none overflows.
set markers 0
if {[file exists $build_dir/3_congestion.drc]} {
    set drc [open $build_dir/3_congestion.drc]
    while {[gets $drc line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $drc
}

set report [open $build_dir/3_congestion.rpt w]
puts $report "overflowing gcells $markers"
close $report
