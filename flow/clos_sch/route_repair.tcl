# clos_sch timing repair on the routed database, timed on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/5_route.odb
set_stage_rc
read_built_sdc
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extraction
# The kit has one set of extraction rules, so one SPEF is read for both corners.
proc extract {name} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}
extract 5_route
set before_repair [slack_line]
puts "routed: $before_repair"
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/5_repair_routed.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end >> $build_dir/5_repair_routed.rpt

# Repair
# Cells and their places before the repair, to find the nets that it touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
legalize

# Every net of a new, moved or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route \
    -output_drc $build_dir/5_repair_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

extract 5_repair
set after_repair [slack_line]
puts "repaired: $after_repair"

# Violations left by the router, one marker each
set markers 0
if {[file exists $build_dir/5_repair_drc.rpt]} {
    set drc [open $build_dir/5_repair_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $drc
}

set report [open $build_dir/5_repair.rpt w]
puts $report "routed:   $before_repair"
puts $report "repaired: $after_repair"
puts $report "nets routed again [dict size $touched], router violations $markers"
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "repair and route %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/5_repair_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $build_dir/5_repair_paths.rpt

write_db $build_dir/5_repair.odb
