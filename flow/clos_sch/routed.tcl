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

# Rerouting
# A net whose terminals changed, or which touches a new, resized or moved cell, loses its wires and
# is routed again from an updated guide. Every other net keeps its wires. The routed database is
# written by the router's session, so the caller's session ends with the changes unrouted.
proc reroute_changes {snapshot drc_report routed_db} {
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

    # The router runs in sessions of its own, which read the database and write the routed one.
    # A session that stops on a pin without access points (exit 3) has taken the wires off that
    # pin's net, and the route starts again. The third round reroutes every net.
    set start_db [file rootname $routed_db]_placed.odb
    write_db $start_db
    set ::env(START_DB) $start_db
    set ::env(ROUTED_DB) $routed_db
    set ::env(DRC_REPORT) $drc_report
    set ::env(ROUTE_ALL) 0
    for {set round 1} {1} {incr round} {
        puts "reroute: round $round"
        if {![catch {exec openroad -no_init -no_splash -exit $::flow_dir/route_details.tcl >@ stdout 2>@ stderr}]} break
        if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3 || $round == 3} {
            error "detailed route failed in round $round"
        }
        if {$round == 2} {
            set ::env(ROUTE_ALL) 1
        }
    }
    set ::reroute_rounds $round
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

# Raw reset pins
# In shift mode the raw reset pins are timed as synchronous inputs, and their hold at FF is the
# closest in the design. The resizer repairs hold only with buffers, and a buffer costs more setup
# at SS than the pin's 555 ps bound leaves, so the hold repair gives up on them (RSZ-0064). Here
# the LVT cells between the pin and its first synchronizer stage become RVT one at a time, from the
# pin on, which adds a few ps at FF for about three times that at SS, until hold meets the margin.
proc raw_reset_pins_to_rvt {hold_margin} {
    set block [ord::get_db_block]
    foreach port {core_rst_n ring_rst_n} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner FF] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $path slack] >= $hold_margin} break
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name $pin]
            set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
            $inst swapMaster [[ord::get_db] findMaster $twin]
            set setup [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner SS] 0] slack]
            if {$setup < 0} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner FF] 0]
            puts [format "reset pin: %s %s -> %s, hold %.1f ps at FF, setup %.1f ps at SS" $port [$inst getName] $twin \
                [get_property $path slack] $setup]
        }
    }
}
