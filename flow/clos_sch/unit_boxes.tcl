# Unit, slice and box of every placed cell of the routed database, for the unit picture

source [file join [file dirname [info script]] setup.tcl]
set final_db [setting FINAL_DB $build_dir/6_final.odb]
set boxes_file [setting UNIT_BOXES $build_dir/unit_boxes.txt]
set_thread_count $thread_count

read_db $final_db
read_outline
set block [ord::get_db_block]

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set out [open $boxes_file w]
puts $out "die 0 0 $die_ux $die_uy"
puts $out "core $core_lx $core_ly $core_ux $core_uy"
puts $out "slices $slice_count"

# Fences
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts $out "fence [$region getName] [box_um $boundary]"
    }
}

# Cells
# Fillers cover every free site after the finish stage, so the picture paints the whole core in
# their colour and they are left out here, which keeps the file at a sixth of its size.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set name [plain_name $inst]
    set slice -
    if {[$master isBlock]} {
        set unit sram
        regexp {g_slice\[(\d+)\]} $name -> slice
    } elseif {$type eq "CORE_WELLTAP"} {
        set unit tap
    } elseif {[regexp {^g_slice\[(\d+)\]\.u_(intake|disp|cm)\.} $name -> slice kind]} {
        set unit $kind
    } elseif {[regexp {^u_pass\.stage([12])} $name -> stage]} {
        set unit pass$stage
    } elseif {[string match u_pass.* $name]} {
        set unit pass
    } elseif {[string match u_cfg.* $name]} {
        set unit cfg
        regexp {^u_cfg\.g_slice\[(\d+)\]} $name -> slice
    } elseif {[string match u_ring.* $name]} {
        set unit ring
    } elseif {[string match u_timer.* $name]} {
        set unit timer
    } elseif {[regexp {^spare_([^_]+)_} $name -> module]} {
        set unit spare
        set slice $module
    } else {
        # Clock tree, port and repair buffers, and the top level's own gates
        set unit buffer
    }
    puts $out "$unit $slice [box_um [$inst getBBox]]"
}
close $out
