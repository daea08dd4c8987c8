# Floorplan check of clos_sch: the placed database against the flow's settings and the pin order

source [file join [file dirname [info script]] .. flow clos_sch setup.tcl]
set floorplan_db [setting FLOORPLAN_DB $build_dir/2_floorplan.odb]
set placed_db [setting PLACED_DB $build_dir/3_place.odb]

set passed 0
set failed 0
set listed 0

# Known misses
# A miss listed in signoff/pending under its own key (no colon) is printed as FAIL but does not fail
# the check. A listed item that passes fails, so that the list is kept current.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([^\s:#]+)\s} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc verdict {name problems {key ""}} {
    set known [expr {$key ne "" && $key in $::pending_keys}]
    if {$problems eq {}} {
        if {$known} {
            puts "FAIL $name: passes, but $key is still listed in signoff/pending"
            incr ::failed
            return
        }
        puts "PASS $name"
        incr ::passed
        return
    }
    set shown [join [lrange $problems 0 9] "; "]
    if {[llength $problems] > 10} {
        append shown " and [expr {[llength $problems] - 10}] more"
    }
    if {$known} {
        puts "FAIL $name: $shown (listed in signoff/pending as $key)"
        incr ::listed
        return
    }
    puts "FAIL $name: $shown"
    incr ::failed
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

read_db $placed_db
read_outline
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Starting utilization
# Taken from the floorplan, before placement adds buffers: synthesized cells at their scan size
# and the macros, over the core.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[$master isBlock]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
        set area [expr {$area + [scan_area $master]}]
    }
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set problems {}
if {abs($utilization - 100.0 * $start_utilization) > 1.0} {
    lappend problems [format "%.2f %% against %.0f %%" $utilization [expr {100.0 * $start_utilization}]]
}
verdict [format "starting utilization %.2f %%" $utilization] $problems floorplan_starting_utilization

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect / $die_aspect - 1.0) > 0.01} {
    lappend problems [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
}
verdict [format "outline %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect] $problems

# Macros
# Slice 2m's macro is mirrored about x with its pins west, slice 2m+1's turned 180 degrees with its
# pins east, back to back on their shared boundary and flush with the core top.
set srams [insts_under $sram_path]
set problems {}
if {[llength $srams] != $slice_count} {
    lappend problems "[llength $srams] macros, expected $slice_count"
}
foreach inst $srams {
    regexp {g_slice\[(\d+)\]} [plain_name $inst] -> slice
    set box [$inst getBBox]
    set orient [expr {$slice % 2 == 0 ? "MX" : "R180"}]
    set boundary [ord::microns_to_dbu [pair_boundary [expr {$slice / 2}]]]
    set edge [expr {$slice % 2 == 0 ? [$box xMax] : [$box xMin]}]
    if {[$inst getOrient] ne $orient} {
        lappend problems "slice $slice macro is [$inst getOrient], expected $orient"
    }
    if {[$box yMax] != [[$block getCoreArea] yMax]} {
        lappend problems "slice $slice macro top at [um [$box yMax]] um, core top at $core_uy um"
    }
    if {$edge != $boundary} {
        lappend problems "slice $slice macro off the pair boundary at [um $boundary] um"
    }
    if {![$inst isFixed]} {
        lappend problems "slice $slice macro is [$inst getPlacementStatus]"
    }
}
verdict "macros flush north, back to back, MX and R180" $problems

# Macro pins on M4 tracks
set m4 [$tech findLayer M4]
set tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
    dict set tracks $y 1
}
set problems {}
set count 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        if {![dict exists $tracks $centre]} {
            lappend problems "[plain_name $inst]/[[$iterm getMTerm] getName] at [um $centre] um"
        }
    }
}
verdict "$count macro signal pins on M4 tracks" $problems

# Keep-outs
# No row and no cell may enter the halo on the pin and south sides of a macro, and the hold buffer
# strip beside the pins must stand as a fence.
set problems {}
foreach inst $srams {
    set box [$inst getBBox]
    set halo_lx [expr {[$box xMin] - [ord::microns_to_dbu $sram_halo_x]}]
    set halo_ux [expr {[$box xMax] + [ord::microns_to_dbu $sram_halo_x]}]
    set halo_ly [expr {[$box yMin] - [ord::microns_to_dbu $sram_halo_y]}]
    set halo_uy [$box yMax]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $halo_lx && [$row_box xMin] < $halo_ux && [$row_box yMax] > $halo_ly && [$row_box yMin] < $halo_uy} {
            lappend problems "row [$row getName] inside the halo of [plain_name $inst]"
        }
    }
    regexp {g_slice\[(\d+)\]} [plain_name $inst] -> slice
    set region [$block findRegion hold$slice]
    if {$region eq "NULL" || [$region getBoundaries] eq {}} {
        lappend problems "no hold buffer strip beside [plain_name $inst]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$cell xMax] > [$box xMin] - [ord::microns_to_dbu $sram_halo_x] && [$cell xMin] < [$box xMax] + [ord::microns_to_dbu $sram_halo_x]
            && [$cell yMax] > [$box yMin] - [ord::microns_to_dbu $sram_halo_y]} {
            lappend problems "[plain_name $inst] inside the halo of [plain_name $sram]"
        }
    }
}
verdict "keep-outs around the macros" $problems

# Taps
# Every row piece, the short ones beside the macros too, holds a tap.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set problems {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        lappend problems "row [$row getName] has no tap"
    }
}
verdict "taps in all [llength [$block getRows]] rows" $problems

# Density beside the macros
# Bins run down the pin side of each macro, just outside its halo, and along its south side.
set band_bottom [ord::microns_to_dbu [expr {$sram_band_bottom - $side_bin_height}]]
set band_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $band_bottom} {
        lappend band_cells $inst
    }
}

proc bin_density {lx ly ux uy} {
    set free 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set width [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
        set height [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set free [expr {$free + double($width) * $height}]
        }
    }
    set used 0.0
    foreach inst $::band_cells {
        set box [$inst getBBox]
        set width [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
        set height [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + double($width) * $height}]
        }
    }
    return [expr {$free > 0 ? $used / $free : 0.0}]
}

set bin_width [ord::microns_to_dbu $side_bin_width]
set bin_height [ord::microns_to_dbu $side_bin_height]
set problems {}
set worst 0.0
foreach inst $srams {
    set box [$inst getBBox]
    set bins {}
    if {[$inst getOrient] eq "MX"} {
        set ux [expr {[$box xMin] - [ord::microns_to_dbu $sram_halo_x]}]
        set lx [expr {$ux - $bin_width}]
    } else {
        set lx [expr {[$box xMax] + [ord::microns_to_dbu $sram_halo_x]}]
        set ux [expr {$lx + $bin_width}]
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $bin_height} {
        lappend bins [list $lx $y $ux [expr {min($y + $bin_height, [$box yMax])}]]
    }
    set uy [expr {[$box yMin] - [ord::microns_to_dbu $sram_halo_y]}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin_width} {
        lappend bins [list $x [expr {$uy - $bin_height}] [expr {min($x + $bin_width, [$box xMax])}] $uy]
    }
    foreach bin $bins {
        set density [bin_density {*}$bin]
        set worst [expr {max($worst, $density)}]
        if {$density > $side_bin_limit} {
            lappend problems [format "%s bin at (%.1f, %.1f) um is %.0f %% full" [plain_name $inst] [um [lindex $bin 0]] [um [lindex $bin 1]] [expr {100 * $density}]]
        }
    }
}
verdict [format "density beside the macros at most %.0f %% (worst %.0f %%)" [expr {100 * $side_bin_limit}] [expr {100 * $worst}]] $problems

# Pockets between the macros
# The macro band's rows between two macro pairs, and at the west and east ends, hold each slice's
# north port registers, its counter logic and the SRAM hold buffers. Pockets filled to 70 to 80% in
# 10 um bins (runs 007 and 008) did not route, and the unfenced ones that routed came to at most
# 37% as a whole at placement, so each is held to pocket_limit as a whole.
set pockets {}
set west_end $core_lx
for {set pair 0} {$pair < $slice_count / 2} {incr pair} {
    set boundary [pair_boundary $pair]
    lappend pockets [list $west_end [expr {$boundary - $sram_width - $sram_halo_x}]]
    set west_end [expr {$boundary + $sram_width + $sram_halo_x}]
}
lappend pockets [list $west_end $core_ux]
set band_ly [ord::microns_to_dbu $sram_band_bottom]
set band_uy [ord::microns_to_dbu $core_uy]
set problems {}
set densities {}
foreach pocket $pockets {
    lassign $pocket lx ux
    set density [bin_density [ord::microns_to_dbu $lx] $band_ly [ord::microns_to_dbu $ux] $band_uy]
    lappend densities [format "%.0f" [expr {100 * $density}]]
    if {$density > $pocket_limit} {
        lappend problems [format "pocket %.1f to %.1f um is %.0f %% full" $lx $ux [expr {100 * $density}]]
    }
}
verdict [format "pockets between the macros at most %.0f %% (%s %%)" [expr {100 * $pocket_limit}] [join $densities ", "]] $problems

# Pins
# Every pin stands on the edge and layer that the pin order gives, on a vertical layer north and
# south and a horizontal one west and east.
set order {}
set table [open $pin_order_file]
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match edge\t* $line] || $line eq ""} continue
    lassign [split $line \t] edge layer span pin
    dict set order $pin [list $edge $layer]
}
close $table

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    if {![dict exists $order $name]} {
        lappend problems "$name missing from the pin order"
        continue
    }
    lassign [dict get $order $name] edge layer
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend problems "$name not placed"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set placed_layer [[[lindex $boxes 0] getTechLayer] getName]
    set direction [[[lindex $boxes 0] getTechLayer] getDirection]
    set side [pin_side $bterm]
    if {$side ne $edge} {
        lappend problems "$name on the $side edge, ordered $edge"
    }
    if {$placed_layer ne $layer} {
        lappend problems "$name on $placed_layer, ordered $layer"
    }
    set wanted [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    if {$direction ne $wanted} {
        lappend problems "$name on $placed_layer ($direction) on the $side edge"
    }
}
if {$pin_count != [dict size $order]} {
    lappend problems "$pin_count pins in the design, [dict size $order] in the pin order"
}
verdict "$pin_count pins on their edges and layers" $problems

# Pass-through rows
set problems {}
for {set bit 0} {$bit < 512} {incr bit} {
    set west [$block findBTerm "pt_in\[$bit\]"]
    set east [$block findBTerm "pt_out\[$bit\]"]
    if {$west eq "NULL" || $east eq "NULL"} {
        lappend problems "bit $bit has no pin pair"
        continue
    }
    set west_box [lindex [[lindex [$west getBPins] 0] getBoxes] 0]
    set east_box [lindex [[lindex [$east getBPins] 0] getBoxes] 0]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] || [$west_box getTechLayer] ne [$east_box getTechLayer]} {
        lappend problems "bit $bit at [um [$west_box yMin]] um west, [um [$east_box yMin]] um east"
    }
}
verdict "pass-through bits on the same row west and east" $problems

# Routing layers
# Signals and clocks route on M1 to M7 and go no higher, and only the supplies use M8 and M9.
set problems {}
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend problems "$name routing reaches $layer"
        }
    }
    if {[lindex $layers end] ne "M7"} {
        lappend problems "$name routing tops out at [lindex $layers end], not M7"
    }
}
if {$supply_layers ne {M8 M9}} {
    lappend problems "supply mesh on $supply_layers"
}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$lowest < 1 || $highest != [[$tech findLayer M7] getRoutingLevel]} {
    lappend problems "the database routes on levels $lowest to $highest"
}
verdict "routing on [join $signal_layers -], clock [join $clock_layers -], supplies [join $supply_layers -]" $problems

# Supplies
# Every supply pin of every instance, macros and taps included, sits on the net of its kind.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $want"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend problems "$name has no grid"
    }
}
verdict "supply pins on VDD and VSS" $problems

# Scan chains
# Fifteen chains on core_clk and one on ring_clk hold every scan flop, and none ends on the
# first stage of a synchronizer.
set problems {}
set chain_report [setting SCAN_CHAINS $build_dir/scan_chains.rpt]
set flops 0
set unused_spares 0
foreach inst [$block getInsts] {
    if {[unused_spare_flop $inst]} {
        incr unused_spares
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "unused spare flops, on no chain: $unused_spares"
set core_chains 0
set ring_chains 0
set chained 0
set stream [open $chain_report]
gets $stream header
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain clock length wire first last
    incr chained $length
    if {$clock eq "core_clk"} {incr core_chains}
    if {$clock eq "ring_clk"} {incr ring_chains}
    if {[string match *first_stage* $last]} {
        lappend problems "chain $chain ends on $last"
    }
}
close $stream
if {$core_chains != 15 || $ring_chains != 1} {
    lappend problems "$core_chains core_clk and $ring_chains ring_clk chains"
}
if {$chained != $flops} {
    lappend problems "$chained flops on chains, $flops scan flops placed"
}

# Each chain is followed in the database from its scan_in pin, through buffers and inverters, from
# SI to QN, to its scan_out pin. A flop that no chain reaches fails, spare or not, unless it is an
# unused spare flop.
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {$pending ne {}} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $loads $ports]
}

set traced 0
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        lassign [scan_loads $net] loads ports
        if {[llength $loads] + [llength $ports] != 1} {
            lappend problems "chain $chain branches or stops after $length flops ([llength $loads] flops, ports $ports)"
            break
        }
        if {$ports ne {}} {
            if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on $ports"
            }
            break
        }
        set net [[[lindex $loads 0] findITerm QN] getNet]
        incr length
        if {$length > $flops} {
            lappend problems "chain $chain loops"
            break
        }
    }
    incr traced $length
}
if {$traced != $flops} {
    lappend problems "$traced flops traced on the chains, $flops scan flops placed"
}
verdict "scan chains: $core_chains on core_clk, $ring_chains on ring_clk, $chained flops" $problems

puts "$passed passed, $failed failed, $listed failed as listed in signoff/pending"
if {$failed > 0} {
    exit 1
}
