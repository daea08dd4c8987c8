# clos_sch finish: fill, final views, extraction and the routed timing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/5_5_hold.odb
set block [ord::get_db_block]

# Supply vias of the rail on the die's south edge
# The core meets the die's south edge, so the first row's VSS followpin rail (M1 and M2) lies half
# below the die, and pdngen leaves out its vias there (the rail on the north edge keeps them).
# Without them that rail reaches no strap, and LVS finds VSS open at the cells of the first row.
# The rail gets a copy of the vias of the next VSS rail, 0.54 um above it:
# the M1-M2 array along the rail and the stack up to each M5 strap. The stacks' pads reach 14, 17
# and 23 nm above the die's edge (VIA23, VIA34, VIA45), and the south pins' routes come down to about
# 45 nm on M3, where a pad beside a wire's end breaks the M3 spacing (cfg_im_port[28] at
# x 32.91 um, say). So a strap's stack is left out wherever a routed signal wire on M2 to M4 has a point
# within 0.1 um of the edge and comes within 0.06 um of the stack's width, about twice those layers'
# spacing; the routes are read from a DEF of the routed database.
proc edge_route_spans {def_file} {
    set spans {}
    set def [open $def_file]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} {
                set in_nets 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {![regexp {(?:ROUTED|NEW) (M[2-4]) (.*)} $line all layer rest]} continue
        set x {}
        set low 0
        set xs {}
        foreach {all px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
            if {$px ne "*"} {
                set x $px
            }
            if {$py ne "*" && $py <= 100} {
                set low 1
            }
            lappend xs $x
        }
        if {$low} {
            lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
    }
    close $def
    if {!$in_nets} {
        error "finish: $def_file has no NETS section"
    }
    return $spans
}

set vss [$block findNet VSS]
set next_rail [ord::microns_to_dbu [expr {2 * $row_height}]]
set edge_rail 0
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1" && [$box yMin] + [$box yMax] == 0} {
            set edge_rail 1
        }
    }
}
set copies 0
set stacks 0
set stacks_left_out 0
if {$edge_rail} {
    write_def $build_dir/6_final_edge.def
    set spans [edge_route_spans $build_dir/6_final_edge.def]
    file delete $build_dir/6_final_edge.def
    set keep [ord::microns_to_dbu 0.06]
    foreach swire [$vss getSWires] {
        # The next rail's vias, with each strap's stack as one group that is copied whole or not at all
        set arrays {}
        set groups [dict create]
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMin] + [$box yMax] != 2 * $next_rail} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M1"} {
                lappend arrays [list $box $via]
            } else {
                dict lappend groups [expr {([$box xMin] + [$box xMax]) / 2}] [list $box $via]
            }
        }
        set copied $arrays
        dict for {centre members} $groups {
            set lx [tcl::mathfunc::min {*}[lmap member $members {[lindex $member 0] xMin}]]
            set ux [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 0] xMax}]]
            set clash 0
            foreach span $spans {
                if {[lindex $span 1] >= $lx - $keep && [lindex $span 0] <= $ux + $keep} {
                    set clash 1
                    break
                }
            }
            if {$clash} {
                incr stacks_left_out
            } else {
                lappend copied {*}$members
                incr stacks
            }
        }
        foreach member $copied {
            lassign $member box via
            set copy [odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] 0 [$box getWireShapeType]]
            if {[$copy xMin] != [$box xMin] || [$copy yMin] != [$box yMin] - $next_rail} {
                error "finish: the copy of [$via getName] at [$box xMin] [$box yMin] landed at [$copy xMin] [$copy yMin]"
            }
            incr copies
        }
    }
    if {$stacks == 0} {
        error "finish: the VSS rail on the die's south edge got no stack, $stacks_left_out stacks left out"
    }
}
puts "supply: $copies vias copied to the VSS rail on the die's south edge, $stacks stacks, $stacks_left_out stacks left out beside routes"

# Fill
# Plain fillers only, since decap cells placed over routed M1 can break its spacing. Each gap takes
# a filler of its neighbours' threshold voltage, so every flavour is offered.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef
read_built_sdc

set report [open $build_dir/6_final.rpt w]
puts $report "extracted: [slack_line]"
puts $report "           [electrical_line]"
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report "VSS rail on the die's south edge: $copies vias copied, $stacks stacks, $stacks_left_out stacks left out beside routes"
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/6_final_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $build_dir/6_final_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final_paths.rpt

# Picture
# The supply wires are taken out of this session's copy after the database is written, so that
# the cells and signal wires show. The session has no display and draws offscreen.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 $build_dir/6_final_full.png

set report [open $build_dir/6_final.rpt a]
puts $report [format "finish %d s" [expr {[clock seconds] - $stage_start}]]
close $report
