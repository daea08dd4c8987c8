# clos_sch power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# The M6 pairs stand 1.053 um plus whole pitches above the die's south edge, which keeps the top 5 um free of
# them. A pair at the die's north edge lies under the north pins and shorts their routes as they leave M7.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {1.053 - $core_ly}]

# Stacks
# M6 reaches an M5 strap only through 1.3 ohm/um of sideways run, so the M7 stacks stand on the M5
# pairs, VSS just west of its strap and VDD just east of its own, one pair in each SRAM's column and
# otherwise every second pair. Two stacks of a net are never closer than 10.8 um, so the signals
# lose no more of M7 to the grid than they must. Over the SRAMs their own grids take over.
set m5_pitch 5.4
set m5_offset 0.300
set m5_spacing 0.192
set pin_inset 0.096
set stack_width 0.544
set stack_spacing 0.248
set stack_shift [expr {($stack_width + $stack_spacing - $m5_spacing) / 2}]
set last_pair [expr {int(($core_ux - $core_lx - $m5_offset - $m5_spacing - $stack_width) / $m5_pitch)}]

set srams {}
foreach inst [insts_under $sram_path] {
    set box [$inst getBBox]
    lappend srams [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$inst getName]]
}
set fed {}
foreach sram [lsort -real -index 0 $srams] {
    lassign $sram left right name
    set first [expr {int(ceil(($left + $pin_inset - $core_lx - $m5_offset) / $m5_pitch))}]
    set chosen ""
    for {set pair $first} {$core_lx + $m5_offset + $pair * $m5_pitch + $m5_spacing <= $right - $pin_inset} {incr pair} {
        if {[llength $fed] > 0 && $pair == [lindex $fed end]} {
            set chosen $pair
            break
        }
        if {[llength $fed] == 0 || $pair - [lindex $fed end] >= 2} {
            lappend fed $pair
            set chosen $pair
            break
        }
    }
    if {$chosen eq ""} {
        error "no M5 pair over $name is free for an M7 stack"
    }
}

set pairs {}
for {set pair [expr {[lindex $fed 0] % 2}]} {$pair < [lindex $fed 0]} {incr pair 2} {
    lappend pairs $pair
}
foreach pair $fed next [concat [lrange $fed 1 end] [expr {$last_pair + 2}]] {
    for {} {$pair <= $next - 2} {incr pair 2} {
        lappend pairs $pair
    }
}
foreach pair [lsort -unique -integer $pairs] {
    set vss_m5 [expr {$m5_offset + $pair * $m5_pitch}]
    add_pdn_stripe -grid core -layer M7 -nets {VSS VDD} -width $stack_width -spacing $stack_spacing \
        -pitch [expr {2 * $m5_pitch}] -offset [expr {$vss_m5 - $stack_shift}] -number_of_straps 1
}

# Mesh
# M8 and M9 carry only the supplies, so both are filled with straps of the greatest width and
# least spacing that the rules allow. pdngen silently drops a strap that comes within 2 um of one
# from another add_pdn_stripe, so each layer is one call whose net list sets the pattern.
# M9 forms columns under the bumps (see the feed points of the sign-off configuration), nine VSS
# straps under each VSS bump column, over an SRAM pair, and seven VDD straps under each VDD column.
# Over the SRAM band three M8 straps in four are VDD, which reaches the pairs sideways from the
# bumps between them, while VSS comes up M9 from the bump row just south of the band.
set mesh_width 2.0
set mesh_spacing 1.125
set mesh_pitch [expr {$mesh_width + $mesh_spacing}]
set bump_pitch 50.0
set vss_column 23.0
set vss_straps 9

set vss_zone [expr {$vss_straps * $mesh_pitch}]
set first [expr {$vss_column - ($vss_straps - 1) * $mesh_pitch / 2}]
while {$first - $mesh_pitch - $mesh_width / 2 >= $core_lx} {
    set first [expr {$first - $mesh_pitch}]
}
set nets {}
for {set x $first} {$x + $mesh_width / 2 <= $core_ux} {set x [expr {$x + $mesh_pitch}]} {
    set phase [expr {fmod($x - $vss_column + $vss_zone / 2 + 10 * $bump_pitch, $bump_pitch)}]
    lappend nets [expr {$phase < $vss_zone ? "VSS" : "VDD"}]
}
add_pdn_stripe -grid core -layer M9 -nets $nets -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {[llength $nets] * $mesh_pitch + 1}] -offset [expr {$first - $core_lx}]

# pdngen counts the offset to the centre of the first strap but wants offset plus pattern width
# to fit in the core, so the top strap stays a strap width below the core edge.
set top [expr {$core_uy - $mesh_width - 0.12}]
set nets {}
set index 0
for {set y $top} {$y - $mesh_width / 2 >= $core_ly} {set y [expr {$y - $mesh_pitch}]} {
    if {$y > $sram_band_bottom - $mesh_pitch} {
        set net [expr {$index % 4 == 1 ? "VSS" : "VDD"}]
    } else {
        set net [expr {[lindex $nets 0] eq "VDD" ? "VSS" : "VDD"}]
    }
    set nets [linsert $nets 0 $net]
    set bottom $y
    incr index
}
add_pdn_stripe -grid core -layer M8 -nets $nets -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {[llength $nets] * $mesh_pitch + 1}] -offset [expr {$bottom - $core_ly}]

# Connections
# Cut pitches above M6 are set by hand, because the default via arrays break the cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their M4 supply stripes run east-west, so the M5 straps that cross them take the current. At the core's
# pitch only one or two pairs of each net would cross an SRAM's pins, and which depends on where the SRAM
# stands against that pattern. So the SRAMs have a grid of their own, three M5 pairs at half the pitch
# centred on each macro, under M7 stacks at the core's pitch. The core's straps stop short of the halo
# and these start inside the macro, so the two patterns need not line up.
set sram_pitch [expr {$m5_pitch / 2}]
set sram_offset [expr {($sram_width - 2 * $sram_pitch - $m5_spacing) / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset $sram_offset
add_pdn_stripe -grid sram -layer M7 -width $stack_width -spacing $stack_spacing -pitch $m5_pitch \
    -offset [expr {$sram_offset - $stack_shift}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen
