# clos_sch floorplan: outline, macros, keep-outs, taps, power grid and pins

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_libraries SS
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Tie cells
# Synthesis leaves one tie cell per constant, which would drive every SRAM write mask.
foreach name {TIEHIx1 TIELOx1} port {H L} {
    foreach vt {L R SL} {
        set master ${name}_ASAP7_75t_$vt
        set used 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                set used 1
                break
            }
        }
        if {$used} {
            set lib [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
            repair_tie_fanout -separation 1.0 $lib/$master/$port
        }
    }
}

source $flow_dir/scan_swap.tcl

# Core size
# Cells count at their scan size and the macros at their own, so a netlist that still holds
# plain flops gives the scan design's utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    } else {
        set cell_area [expr {$cell_area + [scan_area $master]}]
    }
}
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - $core_margin_south - $core_margin_north}]
set rows [expr {round($core_height / $row_height)}]
set core_top [expr {$die_height - $core_margin_north}]

# The macro's M4 pins land on tracks only if the core top suits them, and the rows must stay on the
# M2 grid.
set pin_nm [expr {round(($core_top - $sram_pin_offset) * 1000)}]
if {($pin_nm - round($m4_track_offset * 1000)) % round($m4_track_pitch * 1000) != 0} {
    error "the core top at $core_top um puts the macro pins off the M4 tracks"
}
if {abs($rows * $row_height - $core_height) > 0.0005 || round($core_margin_south * 1000) % round($row_height * 1000) != 0} {
    error "the core margins put the rows off the M2 grid"
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_south [expr {$core_margin_x + $core_width}] $core_top]
source $kit_dir/openRoad/make_tracks.tcl
read_outline

# Macros
# Pair m stands back to back on the boundary between slices 2m and 2m+1, flush with the core top.
# The even slice's macro is mirrored about x (pins west), the odd slice's turned 180 degrees (pins east),
# so that each faces its own slice.
set srams [insts_under $sram_path]
if {[llength $srams] != $slice_count} {
    error "found [llength $srams] instances of $sram_path, expected $slice_count"
}
foreach inst $srams {
    regexp {g_slice\[(\d+)\]} [plain_name $inst] -> slice
    set boundary [pair_boundary [expr {$slice / 2}]]
    if {$slice % 2 == 0} {
        set orient MX
        set x [expr {$boundary - $sram_width}]
    } else {
        set orient R180
        set x $boundary
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $sram_height}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs and taps
# Rows are cut around the macros, and every row piece gets a tap at each end and every 25 um.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo_x \
    -halo_width_y $sram_halo_y

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# Report
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]
puts $report [format "cell area %.1f um2 (scan size), macro area %.1f um2" $cell_area $macro_area]
puts $report [format "start utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build_dir/2_floorplan.odb
