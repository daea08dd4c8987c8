# clos_sch setup slack by path class, at SS in the functional mode

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

set database [setting TIMING_DB ""]
set spef [setting TIMING_SPEF ""]
set report_file [setting TIMING_REPORT ""]
set endpoint_limit [setting CLASS_ENDPOINTS 30000]

# Parasitics from a SPEF, else from placement. The clocks are propagated once the tree is built.
read_libraries SS
read_db $database
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc_estimates
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
}
set clock_tree_built [setting TIMING_PROPAGATED [expr {$spef ne ""}]]
read_sdc $sdc_file

# Classes
# Each path goes to the first class whose rule matches its start and end. The names are those of
# the specification's Floorplan section, and the unit of a pin is its instance path under the top.
proc unit_of {name} {
    if {[regexp {^g_slice\[(\d+)\]\.(u_[a-z]+)} $name -> slice unit]} {
        return "$unit$slice"
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return port
}

proc path_class {start end} {
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    if {[string match *core_rst_n* $start] || [string match *ring_rst_n* $start]} {
        return reset_pins
    }
    if {[string match u_core_reset* $start] || [string match u_ring_reset* $start]} {
        return reset_tree
    }
    if {[string match */ENA $end]} {
        if {$start_unit eq "port"} {
            return port_to_gate_enable
        }
        return gate_enable
    }
    if {[string match pt_* $start] || [string match pt_* $end] || [string match u_pass* $start] || [string match u_pass* $end]} {
        return pass_through
    }
    if {[string match *u_sram* $start] || [string match *u_sram* $end]} {
        return counter_rmw
    }
    if {[string match u_ring* $start] || [string match u_ring* $end] || [string match *bus* $start]} {
        return register_bus
    }
    set start_kind [regsub {\d+$} $start_unit {}]
    set end_kind [regsub {\d+$} $end_unit {}]
    if {$start_kind in {u_disp u_cm} && $end_kind in {u_disp u_cm} && $start_unit ne $end_unit} {
        return exchange
    }
    if {$start_unit eq "port" || $end_unit eq "port"} {
        return port_other
    }
    return "internal_$end_kind"
}

# Paths
# One path per endpoint, the worst, for every endpoint within the limit.
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path_end $path_ends {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create worst $slack count 0 failing 0 tns 0.0 start $start end $end]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

set report [open $report_file w]
puts $report [format "%-22s %10s %10s %9s %9s  %s" class "worst ps" "TNS ps" failing endpoints "worst path"]
foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
        puts $report [format "%-22s %10.1f %10.1f %9d %9d  %s -> %s" $class $worst $tns $failing $count $start $end]
    }
}
puts $report [format "all endpoints: WNS %.1f ps TNS %.1f ps, %d failing" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
close $report

# Worst path of each class, with its clock arrivals
set paths_file [open [file rootname $report_file]_paths.rpt w]
close $paths_file
dict for {class fields} $classes {
    set start [dict get $fields start]
    set end [dict get $fields end]
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    exec echo "== $class" >> [file rootname $report_file]_paths.rpt
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
        >> [file rootname $report_file]_paths.rpt
}
