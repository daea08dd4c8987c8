# clos_sch pins, placed from the pin order table

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Spans
# North pins of slice k stand over its pocket beside the macro, south pins over the whole slice.
# The pass-through uses one band on both edges, so bit b meets the same tracks west and east.
set span_range {}
for {set k 0} {$k < $slice_count} {incr k} {
    set west [expr {$core_lx + $k * $slice_width}]
    set east [expr {$west + $slice_width}]
    set boundary [pair_boundary [expr {$k / 2}]]
    if {$k % 2 == 0} {
        set pocket [list [expr {$west + 0.5}] [expr {$boundary - $sram_width - $sram_halo_x - 0.5}]]
    } else {
        set pocket [list [expr {$boundary + $sram_width + $sram_halo_x + 0.5}] [expr {$east - 0.5}]]
    }
    dict set span_range north slice$k $pocket
    set south [list [expr {$west + 0.5}] [expr {$east - 0.5}]]
    if {$k == $slice_count / 2 - 1} {
        lset south 1 [expr {$east - $south_middle_width / 2}]
    } elseif {$k == $slice_count / 2} {
        lset south 0 [expr {$west + $south_middle_width / 2}]
    }
    dict set span_range south slice$k $south
}
set middle [expr {($core_lx + $core_ux) / 2}]
dict set span_range south middle [list [expr {$middle - $south_middle_width / 2 + 0.25}] [expr {$middle + $south_middle_width / 2 - 0.25}]]
dict set span_range west pass [list $pass_bottom $pass_top]
dict set span_range east pass [list $pass_bottom $pass_top]
dict set span_range east ring [list [expr {$core_uy - $ring_span}] [expr {$core_uy - 0.5}]]

# Free tracks
# A track is left out where a supply shape on its layer would cross the pin's way into the core.
proc supply_lanes {layer vertical} {
    set lanes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set boxes {}
                    if {$layer in [list [$via getTopLayer] [$via getBottomLayer]]} {
                        set boxes [list $sbox]
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    set boxes [list $sbox]
                } else {
                    set boxes {}
                }
                foreach box $boxes {
                    if {$vertical} {
                        lappend lanes [list [$box xMin] [$box xMax]]
                    } else {
                        lappend lanes [list [$box yMin] [$box yMax]]
                    }
                }
            }
        }
    }
    return $lanes
}

set lane_cache {}
proc free_tracks {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    if {![dict exists $::lane_cache $layer_name]} {
        dict set ::lane_cache $layer_name [supply_lanes $layer $vertical]
    }
    set lanes [dict get $::lane_cache $layer_name]
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set blocked 0
        foreach lane $lanes {
            if {$track + $clearance > [lindex $lane 0] && $track - $clearance < [lindex $lane 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $track
        }
    }
    return $free
}

# Pin order
set groups {}
set table [open $pin_order_file]
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match edge\t* $line] || $line eq ""} continue
    lassign [split $line \t] edge layer span pin
    dict lappend groups [list $edge $span $layer] $pin
}
close $table

# Placement
# Pins of one layer in a span take evenly spaced free tracks, west to east or north to south.
# The placer reports every pin that it pulls onto the die edge, which is all of them.
suppress_message PPL 70
set pin_length 0.24
dict for {key pins} $groups {
    lassign $key edge span layer_name
    lassign [dict get $span_range $edge $span] low high
    set tracks [free_tracks $layer_name $low $high]
    if {$edge in {west east}} {
        set tracks [lreverse $tracks]
    }
    set count [llength $pins]
    if {[llength $tracks] < $count} {
        error "span $edge $span has [llength $tracks] free $layer_name tracks for $count pins"
    }
    set width [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
        set position [ord::dbu_to_microns $track]
        switch $edge {
            north { set location [list $position $die_uy]; set size [list $width $pin_length] }
            south { set location [list $position 0]; set size [list $width $pin_length] }
            west { set location [list 0 $position]; set size [list $pin_length $width] }
            east { set location [list $die_ux $position]; set size [list $pin_length $width] }
        }
        place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "pins missing from the pin order: $unplaced"
}
write_pin_placement $build_dir/pin_placement.tcl
