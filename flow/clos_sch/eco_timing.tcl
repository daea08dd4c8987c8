# clos_sch timing of a routed database at one corner and in one mode, for the ECO's records

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

set corner [setting CORNER ""]
set mode [setting MODE ""]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "eco_timing: CORNER must be SS, TT or FF and MODE func or shift, not '$corner' and '$mode'"
}
set database [setting TIMING_DB ""]
set spef [setting TIMING_SPEF ""]
set report_file [setting TIMING_REPORT ""]

# One corner and one mode per session, so that every count below belongs to them alone.
read_libraries $corner
read_db $database
read_spef $spef
set clock_tree_built 1
read_sdc $repo_dir/constraints/${design}_$mode.sdc

set line [format "%-2s %-5s setup WNS %7.1f ps TNS %9.1f ps %5d failing, hold WNS %6.1f ps TNS %8.1f ps %5d failing, slew %4d pins, capacitance %4d pins" \
    $corner $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $line
set report [open $report_file w]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 3 -format end > [file rootname $report_file]_paths.rpt
report_checks -path_delay min -group_path_count 3 -format end >> [file rootname $report_file]_paths.rpt
