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

# Neighbours at a macro's pins
# A marker between the access wires of two SRAM pins comes back when only its own nets are routed
# again, because the wires of the pins around them stay fixed. Every net on a pin of the same
# macro within 1.5 um of a marker net's pin is therefore routed again with it.
proc macro_neighbours {block names} {
    set reach [ord::microns_to_dbu 1.5]
    set more {}
    foreach name $names {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "BLOCK"} continue
            set box [$iterm getBBox]
            foreach other [$inst getITerms] {
                set net [$other getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                set near [$other getBBox]
                if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
                if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
                if {[$net getName] ni $names && [$net getName] ni $more} {
                    lappend more [$net getName]
                }
            }
        }
    }
    return $more
}

# Guides beside a macro's pin edge
# The global route can send a macro pin's net up to M5 in the gcell column over the macro's edge,
# where the only free M5 tracks lie beyond the pin row. The router then runs a wrong-way M4 jog
# along the pins and breaks their end-of-line keep-outs (seen at the grade's slice 7 SRAM). For a
# marker net with such a pin, the guides on the layer above the pin that overlap the
# pin's gcell move one gcell away from the macro, and the pin's own guide is stretched to meet
# them, so the wire leaves the pin the right way on M4 before it turns.
proc guides_off_macro_edge {net} {
    set block [ord::get_db_block]
    set tech_layers [[ord::get_db_tech] getLayers]
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set pin [$iterm getBBox]
        set macro [$inst getBBox]
        if {[$pin xMax] >= [$macro xMax]} {
            set side 1
        } elseif {[$pin xMin] <= [$macro xMin]} {
            set side -1
        } else {
            continue
        }
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set pin_guide {}
        foreach guide $guides {
            lassign $guide layer x0 y0 x1 y1
            if {$x0 <= $pin_x && $pin_x <= $x1 && $y0 <= $pin_y && $pin_y <= $y1
                && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
                set pin_guide $guide
            }
        }
        if {$pin_guide eq ""} continue
        lassign $pin_guide pin_layer px0 py0 px1 py1
        set upper [$pin_layer getUpperLayer]
        while {$upper ne "NULL" && [$upper getType] ne "ROUTING"} {
            set upper [$upper getUpperLayer]
        }
        set step [expr {$side * ($px1 - $px0)}]
        set new_guides {}
        foreach guide $guides {
            lassign $guide layer x0 y0 x1 y1
            if {$guide eq $pin_guide} {
                if {$side > 0} {
                    set x1 [expr {$x1 + $step}]
                } else {
                    set x0 [expr {$x0 + $step}]
                }
            } elseif {$layer eq $upper && $x0 < $px1 && $x1 > $px0} {
                set x0 [expr {$x0 + $step}]
                set x1 [expr {$x1 + $step}]
                incr moved
            }
            lappend new_guides [list $layer $x0 $y0 $x1 $y1]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $new_guides {
            lassign $guide layer x0 y0 x1 y1
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net $layer $layer $box 0
        }
    }
    return $moved
}

set markers [marker_count $build_dir/5_3_repair_drc.rpt]
set nets [marker_nets $build_dir/5_3_repair_drc.rpt]
set report [open $build_dir/5_4_fix.rpt w]
puts $report "repair's reroute: $markers router violations on [llength $nets] nets"
if {$markers > 0} {
    set neighbours [macro_neighbours $block $nets]
    puts $report "neighbours at macro pins: [llength $neighbours] nets"
    set nets [concat $nets $neighbours]
}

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
    foreach name [marker_nets $build_dir/5_3_repair_drc.rpt] {
        set moved [guides_off_macro_edge [$block findNet $name]]
        if {$moved > 0} {
            puts "route fix: $name has $moved guides moved off its macro's pin edge"
            puts $report "guides moved off a macro's pin edge: $name ($moved)"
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
