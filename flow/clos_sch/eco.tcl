# clos_sch kit-update ECO on the frozen routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

set frozen_db [setting FROZEN_DB $build_dir/6_final.odb]
set eco_dir [setting ECO_DIR $build_dir/eco]
set kit_update_dir [setting KIT_UPDATE_DIR $build_dir/kit_update]

read_corner_libraries
read_db $frozen_db
set block [ord::get_db_block]

# Fill comes out so that new and resized cells can be legalized, and goes back after the reroute.
# It must go before the parasitics are set up, since the estimator stops (EST-0104) on a design
# that lost 400,000 instances after its estimate.
remove_fillers

# Updated kit
# The scaled estimates (the M2 to M5 layers and the averaged signal wire) go in before the placement
# estimate, so that the nets which the repair changes are estimated with the new capacitance. The SPEF of the frozen database, extracted with
# the scaled rules in a session of its own, then replaces the estimate of every other net.
source $kit_update_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
read_corner_spef [setting FROZEN_SPEF $eco_dir/6_final_scaled.spef]

# The port budgets count from the mean clock arrival at the port registers, which the constraints
# compute as they are read, so they are read once the clock nets have their extracted parasitics.
read_built_sdc
set frozen_slack [slack_line]
set frozen_electrical [electrical_line]
puts "frozen, scaled RC: $frozen_slack, $frozen_electrical"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/7_eco_frozen.rpt

set banned_file [open $kit_update_dir/banned_cells.txt]
set banned_cells [lsort [split [string trim [read $banned_file]] \n]]
close $banned_file
if {$banned_cells eq ""} {
    error "$kit_update_dir/banned_cells.txt lists no cell"
}
set_dont_use $kit_dont_use
set_dont_use [get_lib_cells $banned_cells]

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -sorted -exact $::banned_cells [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

# Replacement of a banned cell
# An SLVT flop or latch becomes the LVT cell of the same name, and a banned XOR2, XNOR2, majority or
# full adder the smallest allowed size of its family in the same Vt. MAJIxp5 and FAx1 come in one
# size only, so they have no replacement here and stop the ECO.
proc allowed_twin {master} {
    set db [ord::get_db]
    set name [$master getName]
    set candidates {}
    if {[regexp {^(XOR2|XNOR2|MAJI|FA)x\w+_ASAP7_75t_(L|R|SL)$} $name -> family vt]} {
        set candidates [lmap size {x1 x2 x3} {string cat $family $size _ASAP7_75t_ $vt}]
    } elseif {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
        set candidates [list $twin]
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set best NULL
    foreach candidate $candidates {
        set other [$db findMaster $candidate]
        if {$other eq "NULL" || [lsearch -sorted -exact $::banned_cells $candidate] >= 0} continue
        if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
        if {$best eq "NULL" || [$other getWidth] < [$best getWidth]} {
            set best $other
        }
    }
    return $best
}

# Frozen macros and pins
proc macro_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

proc pin_shapes {} {
    set shapes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [$bterm getName] \
                    [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

set frozen_macros [macro_places]
set frozen_pins [pin_shapes]

set snapshot [routed_snapshot]
set_layer_adjustments
global_route -start_incremental

# Banned instances
set banned_found [banned_instances]
set swapped 0
foreach inst $banned_found {
    set twin [allowed_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
        puts "banned: no allowed cell of the same function for [$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
puts "banned: [llength $banned_found] instances, $swapped swapped"

# A swap outside the resizer leaves the estimator's view of the changed pins stale, and the repair
# below then stops with EST-0104 (on a database with hundreds of swapped cells). The estimate
# and the frozen SPEF are read again over the swapped cells first.
if {$swapped > 0} {
    estimate_parasitics -placement
    read_corner_spef [setting FROZEN_SPEF $eco_dir/6_final_scaled.spef]
    read_built_sdc
    puts "swapped: [slack_line]"
}

# Repair
# The margins leave room for what the scaled extraction gives on the nets that the repair changes.
set hold_margin 2
repair_design -slew_margin 10 -cap_margin 10
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]

# Raw reset pins
raw_reset_pins_to_rvt $hold_margin
read_built_sdc
set repaired_slack [slack_line]
set repaired_electrical [electrical_line]
puts "repaired: $repaired_slack, $repaired_electrical"

place_changes $snapshot

# Changes against the frozen database
# Logic cells only: taps, fill and the macros are left out. A resized cell that also moved counts
# as resized.
set frozen_cells 0
set removed 0
set resized 0
set moved 0
dict for {name frozen} [lindex $snapshot 0] {
    set master [[ord::get_db] findMaster [lindex $frozen 0]]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr frozen_cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne [lindex $frozen 0]} {
        incr resized
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne [lrange $frozen 1 2]} {
        incr moved
    }
}
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![dict exists [lindex $snapshot 0] [$inst getName]]} {
        incr added
    }
}
set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / $frozen_cells}]

# Checks
set failures {}
set banned_left [llength [banned_instances]]
if {$banned_left > 0} {
    lappend failures "$banned_left banned instances remain"
}
set macros_moved [llength [lmap {name place} [macro_places] {
    if {[dict exists $frozen_macros $name] && [dict get $frozen_macros $name] eq $place} continue
    set name
}]]
if {$macros_moved > 0 || [dict size [macro_places]] != [dict size $frozen_macros]} {
    lappend failures "$macros_moved macros moved"
}
set pins_moved [llength [lmap {name shapes} [pin_shapes] {
    if {[dict exists $frozen_pins $name] && [dict get $frozen_pins $name] eq $shapes} continue
    set name
}]]
if {$pins_moved > 0 || [dict size [pin_shapes]] != [dict size $frozen_pins]} {
    lappend failures "$pins_moved pins moved"
}

if {$failures ne ""} {
    write_db $eco_dir/7_eco_failed.odb
    error "eco: [join $failures {, }]"
}

# Rerouting
# As in the routed repair, only nets that touch a changed cell lose their wires, and the router
# runs in sessions of its own that write the routed database. Fill goes back in the next stage.
set routed_db $eco_dir/7_eco_routed.odb
file delete -force $routed_db
set drc_report $eco_dir/7_eco_drc.rpt
set rerouted_nets [reroute_changes $snapshot $drc_report $routed_db]
set markers [marker_count $drc_report]
set nets_file [open $eco_dir/7_eco_nets.txt w]
puts $nets_file [join $rerouted_nets \n]
close $nets_file
puts "reroute: [llength $rerouted_nets] nets in $reroute_rounds rounds, $markers router violations"

set report [open $eco_dir/7_eco.rpt w]
puts $report "frozen:   $frozen_slack (scaled RC)"
puts $report "          $frozen_electrical"
puts $report "banned:   [llength $banned_found] instances, $swapped swapped, $banned_left left"
puts $report "repaired: $repaired_slack (changed nets estimated)"
puts $report "          $repaired_electrical"
puts $report [format "changed:  %d added, %d removed, %d resized, %d moved, %d of %d frozen logic cells (%.2f%%)" \
    $added $removed $resized $moved $changed $frozen_cells $share]
puts $report "reroute:  [llength $rerouted_nets] nets in $reroute_rounds rounds, router violations $markers"
puts $report "kept:     macros moved $macros_moved, pins moved $pins_moved"
puts $report [format "eco %d s" [expr {[clock seconds] - $stage_start}]]
close $report

# A routed database with violations is kept under another name, so that make does not take it.
if {$markers > 0} {
    file rename -force $routed_db $eco_dir/7_eco_failed.odb
    error "eco: $markers router violations"
}
