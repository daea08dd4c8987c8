# clos_sch changes to a routed database: extraction, legalization of new cells and rerouting

# Parasitics
# One set of extraction rules serves every corner. The SPEF is read once per corner, or the fast
# corner keeps the slow corner's annotation.
proc read_corner_spef {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Every cell's master, place and orientation, and every net's terminals
proc routed_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [net_terminals $net]
    }
    return [list $cells $nets]
}

proc net_terminals {net} {
    set terminals [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

# Cells that are new, resized, moved or turned since the snapshot
proc changed_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

proc removed_cells {snapshot} {
    set block [ord::get_db_block]
    set removed 0
    foreach name [dict keys [lindex $snapshot 0]] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    return $removed
}

# Legalization of new and resized cells
# Every cell that the repair did not touch is locked, so that the legalizer moves only the new and
# resized ones and the wires of all others stay valid. Mirroring is left out for the same reason.
proc place_changes {snapshot} {
    set cells [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    lassign [join_fences] joined moved
    puts "legalize: $joined new cells joined fences, $moved found theirs full"
    set_placement_padding -global -right $::cell_padding
    if {[catch {detailed_placement -max_displacement {150 60}} message]} {
        write_db $::build_dir/legalize_failed.odb
        error $message
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

proc route_details {} {
    detailed_route -output_drc $::router_drc_report -drc_report_iter_step 5 -verbose 1
}

# Rerouting
# A net whose terminals changed, or which touches a new, resized or moved cell, loses its wires and
# is routed again from an updated guide. Every other net keeps its wires.
proc reroute_changes {snapshot drc_report} {
    set nets [lindex $snapshot 1]
    set dirty {}
    foreach inst [changed_cells $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set dirty [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_terminals $net]} {
            dict set dirty $name $net
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # The router can stop on a pin of an untouched net that has lost its access points (DRT-1231).
    # That net then loses its wires too, and the route starts again.
    set router_log [file rootname $drc_report].log
    set ::router_drc_report $drc_report
    for {set round 1} {1} {incr round} {
        if {![catch {tee -file $router_log route_details} message]} break
        set log [open $router_log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
        close $log
        if {$pins eq "" || $round == 4} {
            error $message
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            puts "reroute: $pin has no access point, [$net getName] is routed again"
            dict set dirty [$net getName] $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return [dict keys $dirty]
}

# Markers in a router or congestion report, one per violation
proc marker_count {report_file} {
    set markers 0
    if {[file exists $report_file]} {
        set drc [open $report_file]
        while {[gets $drc line] >= 0} {
            if {[string match violation* $line]} {
                incr markers
            }
        }
        close $drc
    }
    return $markers
}

# Pins over their slew or capacitance limit, at any corner
proc electrical_line {} {
    return [format "slew %d pins, capacitance %d pins" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
