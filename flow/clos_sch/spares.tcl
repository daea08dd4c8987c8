# clos_sch spare-cell modules, placed at the registers after global placement and the scan stitch

# Module contents
# Kind, master, count and the tie net of the inputs. Every master is LVT and survives the kit update.
set spare_contents {
    inv   INVx2_ASAP7_75t_L   4 lo
    buf   BUFx2_ASAP7_75t_L   1 lo
    buf   BUFx4_ASAP7_75t_L   1 lo
    nand2 NAND2x1_ASAP7_75t_L 4 hi
    nor2  NOR2x1_ASAP7_75t_L  4 lo
    aoi21 AOI21x1_ASAP7_75t_L 2 hi
    oai21 OAI21x1_ASAP7_75t_L 2 lo
    aoi22 AOI22x1_ASAP7_75t_L 1 hi
    oai22 OAI22x1_ASAP7_75t_L 1 lo
    xor2  XOR2x1_ASAP7_75t_L  1 lo
    xnor2 XNOR2x1_ASAP7_75t_L 1 lo
    sdfh  SDFHx1_ASAP7_75t_L  2 lo
}
set spare_bands 4
set spare_rounds 20
set spare_search_steps 400
set spare_search_floor 20.0

set spare_block [ord::get_db_block]

# Register centres, spares left out
proc register_points {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $points
}

proc fence_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "no fence $name"
    }
    set box [lindex [$region getBoundaries] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc inside {box point} {
    lassign $box lx ly ux uy
    lassign $point x y
    return [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}

# Centre of a set of points in Manhattan distance: the middle of their spread along both diagonals,
# which is the point with the smallest largest distance to them
proc manhattan_centre {points} {
    set u_low Inf
    set u_high -Inf
    set v_low Inf
    set v_high -Inf
    foreach point $points {
        lassign $point x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        set u_low [expr {min($u_low, $u)}]
        set u_high [expr {max($u_high, $u)}]
        set v_low [expr {min($v_low, $v)}]
        set v_high [expr {max($v_high, $v)}]
    }
    set u [expr {($u_low + $u_high) / 2.0}]
    set v [expr {($v_low + $v_high) / 2.0}]
    return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
}

# Obstacles
# A module's rows must clear the macros with their halo and every fence but its own. Cells left in
# another fence would join it at legalization and be spread along it, away from their module.
set obstacles {}
foreach inst [insts_under $sram_path] {
    set box [$inst getBBox]
    lappend obstacles [list {} [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo_x}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo_y}] [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo_x}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $sram_halo_y}]]
}
foreach region [$spare_block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend obstacles [list [$region getName] [ord::dbu_to_microns [$boundary xMin]] [ord::dbu_to_microns [$boundary yMin]] \
            [ord::dbu_to_microns [$boundary xMax]] [ord::dbu_to_microns [$boundary yMax]]]
    }
}
set own_fence [dict create pwl pass_west pwh pass_west pel pass_east peh pass_east ring ring_node]

# Nearest centre, in steps of 0.5 um, at which a footprint of the given size overlaps no obstacle
# and lies inside the core
set offsets {}
for {set dx -40} {$dx <= 40} {incr dx} {
    for {set dy -40} {$dy <= 40} {incr dy} {
        if {abs($dx) + abs($dy) <= 40} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] [expr {$dx * 0.5}] [expr {$dy * 0.5}]]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]

proc clear_footprint {module cx cy width height} {
    foreach offset $::offsets {
        lassign $offset steps dx dy
        set lx [expr {$cx + $dx - $width / 2}]
        set ly [expr {$cy + $dy - $height / 2}]
        set ux [expr {$lx + $width}]
        set uy [expr {$ly + $height}]
        if {$lx < $::core_lx || $ly < $::core_ly || $ux > $::core_ux || $uy > $::core_uy} continue
        set free 1
        foreach obstacle $::obstacles {
            lassign $obstacle fence obstacle_lx obstacle_ly obstacle_ux obstacle_uy
            if {$fence ne {} && [dict exists $::own_fence $module] && [dict get $::own_fence $module] eq $fence} continue
            if {$ux > $obstacle_lx && $lx < $obstacle_ux && $uy > $obstacle_ly && $ly < $obstacle_uy} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        }
    }
    error "spare module $module finds no free place within 20 um of ($cx, $cy)"
}

# Footprint of a module: its cells in rows of about 3 um
set spare_row_width 3.0
set row_count 1
set width 0.0
foreach master_name [concat TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L {*}[lmap {kind master_name count tie} $spare_contents {
        lrepeat $count $master_name}]] {
    set cell_width [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getWidth]]
    if {$width > 0 && $width + $cell_width > $spare_row_width} {
        incr row_count
        set width 0.0
    }
    set width [expr {$width + $cell_width}]
}
set footprint_height [expr {$row_count * $row_height}]

proc nearest_module {modules point} {
    lassign $point x y
    set best {}
    set best_distance Inf
    dict for {name centre} $modules {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Module places
# The places follow the registers where they stand when this runs, once after global placement and
# once more after legalization, which moves registers by a few um.
proc spare_targets {} {
    set registers [register_points]

    # Pass-through and ring modules
    # Two stand in each pass-through column at a quarter and three quarters of its height. The ring
    # node's module starts at the middle of its registers and stays inside its fence.
    set modules {}
    set fixed {}
    foreach fence {pass_west pass_east} prefix {pw pe} {
        lassign [fence_box $fence] lx ly ux uy
        foreach fraction {0.25 0.75} suffix {l h} {
            dict set modules $prefix$suffix [list [expr {($lx + $ux) / 2}] [expr {$ly + $fraction * ($uy - $ly)}]]
            lappend fixed $prefix$suffix
        }
    }
    set ring_box [fence_box ring_node]
    set pass_boxes [list [fence_box pass_west] [fence_box pass_east]]
    set ring_points {}
    set slice_points [dict create]
    foreach point $registers {
        if {[inside $ring_box $point]} {
            lappend ring_points $point
            continue
        }
        if {[inside [lindex $pass_boxes 0] $point] || [inside [lindex $pass_boxes 1] $point]} continue
        set slice [expr {min($::slice_count - 1, max(0, int(([lindex $point 0] - $::core_lx) / $::slice_width)))}]
        dict lappend slice_points $slice $point
    }
    set ring_x 0.0
    set ring_y 0.0
    foreach point $ring_points {
        set ring_x [expr {$ring_x + [lindex $point 0]}]
        set ring_y [expr {$ring_y + [lindex $point 1]}]
    }
    dict set modules ring [list [expr {$ring_x / [llength $ring_points]}] [expr {$ring_y / [llength $ring_points]}]]

    # Slice modules
    # Each slice's registers, south to north, are cut into bands of equal count (the CM band, the two
    # dispatcher rows and the intake pocket), and each band gets one module at its centre. Then every
    # register is given to its nearest module and each slice module moves to the centre of the
    # registers it holds, for a fixed number of rounds, since units drift across slice edges.
    for {set slice 0} {$slice < $::slice_count} {incr slice} {
        set points [lsort -real -index 1 [dict get $slice_points $slice]]
        set count [llength $points]
        for {set band 0} {$band < $::spare_bands} {incr band} {
            set first [expr {$band * $count / $::spare_bands}]
            set last [expr {($band + 1) * $count / $::spare_bands - 1}]
            dict set modules s${slice}r$band [clear_footprint s${slice}r$band {*}[manhattan_centre [lrange $points $first $last]] \
                $::spare_row_width $::footprint_height]
        }
    }

    for {set round 0} {$round < $::spare_rounds} {incr round} {
        set held [dict create]
        foreach point $registers {
            dict lappend held [lindex [nearest_module $modules $point] 0] $point
        }
        dict for {name points} $held {
            if {$name eq "ring"} {
                lassign [manhattan_centre $points] x y
                lassign $ring_box lx ly ux uy
                dict set modules ring [list [expr {min(max($x, $lx + 2.0), $ux - 2.0)}] [expr {min(max($y, $ly + 1.0), $uy - 1.0)}]]
            } elseif {$name ni $fixed} {
                dict set modules $name [clear_footprint $name {*}[manhattan_centre $points] $::spare_row_width $::footprint_height]
            }
        }
    }

    return [widen_reach $modules $registers $fixed $ring_box]
}

# Local search on the largest distance
# The rounds settle where each module is at the centre of its own registers, which can leave one
# region's farthest register further out than a neighbour's move would. Each step takes one of the
# registers farthest from their modules and moves one of the four free modules nearest to it 0.5 or
# 1 um towards it, along x, y or both, clear of the obstacles. A move is kept if it lowers the
# largest distance, or keeps it and lowers the sum of squares of the distances beyond
# spare_search_floor. The second rule lets a module take over a register from a neighbour that is
# held in place by two registers on opposite sides.
proc spread_cost {distances} {
    set cost 0.0
    foreach distance $distances {
        if {$distance > $::spare_search_floor} {
            set cost [expr {$cost + ($distance - $::spare_search_floor) ** 2}]
        }
    }
    return $cost
}

proc widen_reach {modules registers fixed ring_box} {
    set names [dict keys $modules]
    set xs {}
    set ys {}
    foreach name $names {
        lassign [dict get $modules $name] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $names]
    set nearest {}
    set distances {}
    foreach point $registers {
        lassign $point x y
        set best 0
        set best_distance Inf
        for {set index 0} {$index < $count} {incr index} {
            set distance [expr {abs($x - [lindex $xs $index]) + abs($y - [lindex $ys $index])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend nearest $best
        lappend distances $best_distance
    }
    set largest [tcl::mathfunc::max {*}$distances]
    set cost [spread_cost $distances]

    for {set step 0} {$step < $::spare_search_steps} {incr step} {
        set moved 0
        foreach worst [lrange [lsort -real -decreasing -indices $distances] 0 4] {
            lassign [lindex $registers $worst] wx wy
            set order [lsort -real -indices [lmap mx $xs my $ys {expr {abs($wx - $mx) + abs($wy - $my)}}]]
            set tried 0
            foreach index $order {
                set name [lindex $names $index]
                if {$name in $fixed} continue
                if {[incr tried] > 4} break
                set mx [lindex $xs $index]
                set my [lindex $ys $index]
                foreach size {0.5 1.0} {
                    set sx [expr {$wx > $mx ? $size : -$size}]
                    set sy [expr {$wy > $my ? $size : -$size}]
                    foreach move [list [list $sx 0] [list 0 $sy] [list $sx $sy]] {
                        set nx [expr {$mx + [lindex $move 0]}]
                        set ny [expr {$my + [lindex $move 1]}]
                        if {$name eq "ring"} {
                            lassign $ring_box lx ly ux uy
                            set nx [expr {min(max($nx, $lx + 2.0), $ux - 2.0)}]
                            set ny [expr {min(max($ny, $ly + 1.0), $uy - 1.0)}]
                        } else {
                            lassign [clear_footprint $name $nx $ny $::spare_row_width $::footprint_height] nx ny
                        }
                        set trial_x [lreplace $xs $index $index $nx]
                        set trial_y [lreplace $ys $index $index $ny]
                        set trial_nearest {}
                        set trial_distances {}
                        set trial_largest 0.0
                        foreach point $registers old $nearest distance $distances {
                            lassign $point x y
                            set here [expr {abs($x - $nx) + abs($y - $ny)}]
                            if {$old == $index} {
                                set best $index
                                set distance $here
                                for {set other 0} {$other < $count} {incr other} {
                                    set candidate [expr {abs($x - [lindex $trial_x $other]) + abs($y - [lindex $trial_y $other])}]
                                    if {$candidate < $distance} {
                                        set best $other
                                        set distance $candidate
                                    }
                                }
                            } elseif {$here < $distance} {
                                set best $index
                                set distance $here
                            } else {
                                set best $old
                            }
                            lappend trial_nearest $best
                            lappend trial_distances $distance
                            if {$distance > $trial_largest} {
                                set trial_largest $distance
                                if {$trial_largest > $largest + 1e-6} break
                            }
                        }
                        if {$trial_largest > $largest + 1e-6} continue
                        set trial_cost [spread_cost $trial_distances]
                        if {$trial_largest < $largest - 1e-6 || $trial_cost < $cost - 1e-6} {
                            set xs $trial_x
                            set ys $trial_y
                            set nearest $trial_nearest
                            set distances $trial_distances
                            set largest $trial_largest
                            set cost $trial_cost
                            set moved 1
                            break
                        }
                    }
                    if {$moved} break
                }
                if {$moved} break
            }
            if {$moved} break
        }
        if {!$moved} break
    }
    puts [format "spare places: largest register distance %.2f um after %d search steps" $largest $step]

    foreach name $names x $xs y $ys {
        dict set modules $name [list $x $y]
    }
    return $modules
}

# Rows of a module's cells around its place, clear of the obstacles
proc lay_out_module {name centre cells} {
    set rows {}
    set row {}
    set width 0.0
    foreach inst $cells {
        set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$row ne {} && $width + $cell_width > $::spare_row_width} {
            lappend rows $row
            set row {}
            set width 0.0
        }
        lappend row $inst
        set width [expr {$width + $cell_width}]
    }
    lappend rows $row
    lassign [clear_footprint $name {*}$centre $::spare_row_width [expr {[llength $rows] * $::row_height}]] cx cy
    set y [snap_row [expr {$cy - [llength $rows] * $::row_height / 2}]]
    foreach row $rows {
        set width 0.0
        foreach inst $row {
            set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
        set x [snap_site [expr {$cx - $width / 2}]]
        foreach inst $row {
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
        set y [expr {$y + $::row_height}]
    }
}

# Module cells
# The cells stand in rows around the module's point, clear of the obstacles, and are legalized with
# the rest of the design. Gates and tie cells are dont_touch, the flops not, since a dont_touch
# flop stops the tree builder. The flops' clock is on the low tie, so they are no tree sinks.
set modules [spare_targets]
set module_cells [dict create]
set spare_cells 0
set spare_area 0.0
dict for {name centre} $modules {
    set tie_low [odb::dbInst_create $spare_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tielo_0]
    set tie_high [odb::dbInst_create $spare_block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spare_${name}_tiehi_0]
    set low_net [odb::dbNet_create $spare_block spare_${name}_lo]
    set high_net [odb::dbNet_create $spare_block spare_${name}_hi]
    [$tie_low findITerm L] connect $low_net
    [$tie_high findITerm H] connect $high_net
    set cells [list $tie_low $tie_high]

    set numbers [dict create]
    foreach {kind master_name count tie} $spare_contents {
        set master [[ord::get_db] findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            dict incr numbers $kind
            set inst [odb::dbInst_create $spare_block $master spare_${name}_${kind}_[expr {[dict get $numbers $kind] - 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$tie eq "hi" ? $high_net : $low_net}]
                }
            }
            lappend cells $inst
        }
    }

    lay_out_module $name $centre $cells
    dict set module_cells $name $cells
    foreach inst $cells {
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
        incr spare_cells
    }
}

# Supplies go on before dont_touch, which global_connect respects.
global_connect
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spare cells: %d modules, %d cells, %.1f um2" [dict size $modules] $spare_cells $spare_area]

# Second placement of the modules, after legalization, from the registers' legal places
proc place_spares_again {} {
    dict for {name centre} [spare_targets] {
        lay_out_module $name $centre [dict get $::module_cells $name]
    }
}
