# clos_sch corners, parasitic estimates and legalization shared by the stages after placement

set corners {SS FF}

# Slow and fast views in one session, so that repair sees setup at SS and hold at FF together
proc read_corner_libraries {} {
    suppress_message STA 1212
    suppress_message ORD 2011
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [kit_cell_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [kit_sram_lib]
    }
}

# Wire estimates
# The platform's clock wire estimate (51 ohm/um) is far above what the tree gets on M5 (19 ohm/um).
proc set_stage_rc {} {
    source $::rc_estimates
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Global-route capacity
# Share of each layer that global routing leaves unused. The detailed router needs about half of M2
# to M4 for pin access and end-of-line keep-outs, and a route planned with a quarter held back left
# 30,000 violations there.
set layer_adjustments {M2 0.5 M3 0.45 M4 0.4 M5 0.25 M6 0.25 M7 0.25}

proc set_layer_adjustments {} {
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Constraints after the tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
proc read_built_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
}

# Fences for new cells
# Buffers from the tree and from repair belong to no group, so each joins the fence that it was put
# in, or the legalizer would push it out of the fence and away from the cells it drives. A fence
# takes new cells only up to a fill that leaves the legalizer room. A cell that finds a hold strip
# full joins the nearest fence with room, since the strips beside the SRAMs have no free rows
# around them. One that finds another fence full stays outside and is placed beyond its edge.
set fence_fill 0.8

proc padded_area {inst} {
    set master [$inst getMaster]
    return [expr {([$master getWidth] + $::cell_padding * [ord::microns_to_dbu $::site_width]) * double([$master getHeight])}]
}

proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    set room {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set capacity 0.0
        foreach boundary [$region getBoundaries] {
            set capacity [expr {$capacity + double([$boundary getDX]) * [$boundary getDY]}]
            lappend fences [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax] $group]
        }
        set used 0.0
        foreach inst [$group getInsts] {
            set used [expr {$used + [padded_area $inst]}]
        }
        dict set room $group [expr {$::fence_fill * $capacity - $used}]
    }
    set joined 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence lx ly ux uy group
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set area [padded_area $inst]
                if {[dict get $room $group] < $area} {
                    if {[string match hold* [$group getName]]} {
                        set group [nearest_room $fences $room $x $y $area]
                    } else {
                        set group NULL
                    }
                    incr moved
                }
                if {$group ne "NULL"} {
                    $group addInst $inst
                    dict set room $group [expr {[dict get $room $group] - $area}]
                    incr joined
                }
                break
            }
        }
    }
    return [list $joined $moved]
}

# The fence nearest to a point that still has room for the area, or NULL
proc nearest_room {fences room x y area} {
    set best NULL
    set best_distance 1e30
    foreach fence $fences {
        lassign $fence lx ly ux uy group
        if {[dict get $room $group] < $area} continue
        set distance [expr {max(0, $lx - $x, $x - $ux) + max(0, $ly - $y, $y - $uy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $group
        }
    }
    return $best
}

proc legalize {} {
    lassign [join_fences] joined moved
    puts "legalize: $joined new cells joined fences, $moved found theirs full"
    set_placement_padding -global -right $::cell_padding
    # Hold chains pile up beside the port registers, on pt_in at the west edge and on the notices
    # in the pockets beside the SRAMs, so the legalizer may search far. With 30 um it left a clock
    # gate in slice 7's pocket without a site (DPL-0017), and a search of 60 um placed it.
    if {[catch {detailed_placement -max_displacement {150 60}} message]} {
        write_db $::build_dir/legalize_failed.odb
        error $message
    }
    optimize_mirroring
    check_placement -verbose
    global_connect
}

# Slack in ps: setup at SS, hold at FF
proc slack_line {} {
    return [format "setup WNS %.1f ps TNS %.1f ps (SS), hold WNS %.1f ps TNS %.1f ps (FF)" \
        [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] \
        [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}
