# clos_sch placement: fences, timing-driven global placement, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

read_libraries SS
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $rc_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
read_outline
set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of its own. The clock ports and the test controls, which
# the SDC holds constant, are left alone.
buffer_ports -inputs -outputs

proc port_buffers {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Fences
# The placer keeps every cell of a group inside its region and every other cell out of it. A cell
# stays in the first group that takes it.
proc guide {name boxes insts} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] lx ly ux uy
        odb::dbBox_create $region $lx $ly $ux $uy
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
}

proc units_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [scan_area [$inst getMaster]]}]
    }
    return $area
}

proc snap_site {x} {
    return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}

proc snap_row {y} {
    return [expr {$::core_ly + round(($y - $::core_ly) / $::row_height) * $::row_height}]
}

# Pass-through columns
# Stage 1 stands against the west edge and stage 2 against the east edge, in the rows of their pins,
# each with its port buffers.
set column_bottom [snap_row [expr {$pass_bottom - $row_height}]]
set column_top [snap_row [expr {$pass_top + $row_height}]]
set column_height [expr {$column_top - $column_bottom}]
set stage1 [concat [insts_under {u_pass.stage1*}] [port_buffers {pt_in*}]]
set stage2 [concat [insts_under {u_pass.stage2*}] [port_buffers {pt_out*}]]
set west_edge [snap_site [expr {$core_lx + [units_area $stage1] / $pass_column_density / $column_height}]]
set east_edge [snap_site [expr {$core_ux - [units_area $stage2] / $pass_column_density / $column_height}]]
set west_column [list $core_lx $column_bottom $west_edge $column_top]
set east_column [list $east_edge $column_bottom $core_ux $column_top]
guide pass_west [list $west_column] $stage1
guide pass_east [list $east_column] $stage2

# Hold buffer room
# The strip beside each macro's pins and the rows under it are fenced for the tie cells of its
# write mask alone, which keeps them free for the hold buffers that its inputs will need.
set hold_strips {}
foreach inst [insts_under $sram_path] {
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set ly [snap_row [ord::dbu_to_microns [$box yMin]]]
    set under_top [snap_row [expr {$ly - $sram_halo_y}]]
    set under_bottom [snap_row [expr {$under_top - $hold_strip_depth}]]
    if {[$inst getOrient] eq "MX"} {
        set strip_west [snap_site [expr {$lx - $sram_halo_x - $hold_strip_width}]]
        set side [list $strip_west $ly [snap_site [expr {$lx - $sram_halo_x}]] $core_uy]
        set under [list $strip_west $under_bottom [snap_site $ux] $under_top]
    } else {
        set strip_east [snap_site [expr {$ux + $sram_halo_x + $hold_strip_width}]]
        set side [list [snap_site [expr {$ux + $sram_halo_x}]] $ly $strip_east $core_uy]
        set under [list [snap_site $lx] $under_bottom $strip_east $under_top]
    }
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend ties [$driver getInst]
            }
        }
    }
    regexp {g_slice\[(\d+)\]} [plain_name $inst] -> slice
    guide hold$slice [list $side $under] $ties
    lappend hold_strips $side $under
}

# Intake depth
# The intakes are not fenced. Fenced to the top of their slices, they piled up in the pockets beside
# the macros (70 to 80% in 10 um bins) while the lower parts of the fences stayed nearly empty, and
# the detailed router left most of its violations in the pockets. Unfenced, the pockets come to about
# 50%. The depth that each intake would fill at the fence density still sets where the ring node goes.
proc column_boxes {west east low high holes} {
    set edges [list $low $high]
    foreach hole $holes {
        foreach y [list [lindex $hole 1] [lindex $hole 3]] {
            set y [snap_row $y]
            if {$y > $low && $y < $high} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -real -unique $edges]
    set boxes {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set left $west
        set right $east
        foreach hole $holes {
            lassign $hole hole_lx hole_ly hole_ux hole_uy
            if {[snap_row $hole_ly] >= $top || [snap_row $hole_uy] <= $bottom || $hole_ux <= $west || $hole_lx >= $east} continue
            if {$hole_lx + $hole_ux < $west + $east} {
                set left [expr {max($left, $hole_ux + $::slice_channel)}]
            } else {
                set right [expr {min($right, $hole_lx - $::slice_channel)}]
            }
        }
        if {$right > $left} {
            lappend boxes [list [snap_site $left] $bottom [snap_site $right] $top]
        }
    }
    return $boxes
}

proc boxes_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
    return $area
}

set holes [list $west_column $east_column {*}$hold_strips]
set intake_bottom {}
foreach inst [insts_under $sram_path] {
    set box [$inst getBBox]
    lappend holes [list [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo_y}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo_x}] $core_uy]
}
for {set k 0} {$k < $slice_count} {incr k} {
    set west [expr {$core_lx + $k * $slice_width + $slice_channel / 2}]
    set east [expr {$core_lx + ($k + 1) * $slice_width - $slice_channel / 2}]
    set intake [insts_under "g_slice\\\[$k\\\].u_intake.*"]
    set needed [expr {[units_area $intake] / $intake_density}]
    set bottom [snap_row $sram_band_bottom]
    while {[boxes_area [column_boxes $west $east $bottom $core_uy $holes]] < $needed && $bottom > $core_ly} {
        set bottom [expr {$bottom - $row_height}]
    }
    dict set intake_bottom $k $bottom
}

# Ring node
# It sits under the intakes of slices 6 and 7, the nearest free room to the ring pins at the north
# end of the east edge, and clear of the stage 2 column.
set ring [insts_under {u_ring.*}]
set ring_west [snap_site [expr {$core_lx + ($slice_count - 2) * $slice_width + $slice_channel / 2}]]
set ring_east [snap_site [expr {$east_edge - $slice_channel}]]
set ring_top [snap_row [expr {min([dict get $intake_bottom [expr {$slice_count - 2}]], $bottom) - $slice_channel}]]
set ring_height [expr {ceil([units_area $ring] / $ring_density / ($ring_east - $ring_west) / $row_height) * $row_height}]
if {$ring_top - $ring_height < $core_ly} {
    error "the ring node needs $ring_height um under the intakes, which leave [expr {$ring_top - $core_ly}] um"
}
guide ring_node [list [list $ring_west [expr {$ring_top - $ring_height}] $ring_east $ring_top]] $ring

# Global placement
# The initial placement ignores the fences, and a cell that it leaves inside another group's fence
# never finds its way out. Placement therefore starts from the core centre and the fence centres.
# One free site to the right of every cell caps any bin at about four fifths of its sites, which
# leaves room beside the macros for the tree and the repairs that follow.
set_placement_padding -global -right $cell_padding
global_placement -timing_driven -skip_initial_place -density $place_density -pad_right $cell_padding
set global_seconds [expr {[clock seconds] - $stage_start}]
source $flow_dir/scan_stitch.tcl

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Scan enable tree
# repair_design leaves a net alone while case analysis holds it constant, which would leave scan_en
# (over 10,000 pins once the chains are stitched) driven by its port alone. The case is lifted while its
# tree is built, here on placement estimates, so that the tree is placed and legalized with the rest.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

source $flow_dir/spares.tcl

# Legalization
# Buffers from repair and the spare cells belong to no group, so each joins the fence that it was
# put in, or the legalizer would push it out of the fence, away from the cells it drives.
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}
detailed_placement

# Legalization moves registers by a few um, so the spare modules are placed once more from the
# registers' legal places, and legalized again.
place_spares_again
detailed_placement
optimize_mirroring

# Spare cells stay where they are
# The later stages legalize around their new buffers, and in the pass-through columns the hold buffers
# can push a module's cells several um along the fence. Each spare cell is made FIRM, so that no later
# legalization moves it and a module keeps the place chosen here.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose

# Reports
estimate_parasitics -placement
set report [open $build_dir/3_place.rpt w]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set macro_area [expr {$slice_count * $sram_width * $sram_height}]
puts $report [format "WNS %.1f ps, TNS %.1f ps at SS" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "cell area %.1f um2, utilization %.2f %% with the macros" $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "spare cells: %d modules, %d cells, %.1f um2" [dict size $modules] $spare_cells $spare_area]
puts $report [format "global placement %d s, whole stage %d s" $global_seconds [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build_dir/3_place_paths.rpt

# Buffers from the repairs need their supplies
global_connect

write_db $build_dir/3_place.odb

# Picture
# Display controls need the GUI, so the supply wires are taken out of this session's copy instead,
# after the database is written. The session has no display and draws offscreen.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 $build_dir/3_place.png
