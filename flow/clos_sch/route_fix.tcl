# clos_sch router violations left by the repair's reroute

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/5_3_repair.odb
set block [ord::get_db_block]

# Nets named by the markers
proc marker_nets {report_file} {
    set names {}
    if {[file exists $report_file]} {
        set drc [open $report_file]
        while {[gets $drc line] >= 0} {
            if {[string match "*srcs:*" $line]} {
                foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                    if {$name ni $names} {
                        lappend names $name
                    }
                }
            }
        }
        close $drc
    }
    return $names
}

set markers [marker_count $build_dir/5_3_repair_drc.rpt]
set nets [marker_nets $build_dir/5_3_repair_drc.rpt]
set report [open $build_dir/5_4_fix.rpt w]
puts $report "repair's reroute: $markers router violations on [llength $nets] nets"

# Reroute
# The nets of every marker lose their wires and are routed again from their guides, with every
# other wire in place. A marker between a net and a supply or pin shape names only the net.
if {$markers > 0} {
    if {[llength $nets] == 0} {
        error "route fix: $markers router violations name no signal net"
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route fix: marker net $name is not in the database"
        }
        puts "route fix: $name is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set start_db $build_dir/5_4_fix_placed.odb
    write_db $start_db
    set ::env(START_DB) $start_db
    set ::env(ROUTED_DB) $build_dir/5_4_fix.odb
    set ::env(DRC_REPORT) $build_dir/5_4_fix_drc.rpt
    set ::env(ROUTE_ALL) 0
    exec openroad -no_init -no_splash -exit $flow_dir/route_details.tcl >@ stdout 2>@ stderr
    set left [marker_count $build_dir/5_4_fix_drc.rpt]
    puts $report "rerouted: [llength $nets] nets, router violations $left"
    if {$left > 0} {
        close $report
        error "route fix: $left router violations left"
    }
} else {
    write_db $build_dir/5_4_fix.odb
    puts $report "nothing to reroute"
}

puts $report [format "route fix %d s" [expr {[clock seconds] - $stage_start}]]
close $report
