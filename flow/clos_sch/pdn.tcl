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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# M8 straps sit between the M6 pairs, so no via to M6 ever lands under an M8 strap of the other
# net. Over the macro band a second set fills every gap, halving the M8 pitch where the SRAMs draw
# most of the current. M7 carries a narrow strap under each M9 strap to stack the vias from M6.
set mesh_width 1.6
set mesh_spacing 1.08
set mesh_pitch 10.8
set mesh_offset 1.32
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

set band_offset [expr {$mesh_offset + $mesh_pitch / 2}]
while {$core_ly + $band_offset < $sram_band_bottom - $mesh_pitch / 2} {
    set band_offset [expr {$band_offset + $mesh_pitch}]
}
set band_straps [expr {int(($core_uy - $core_ly - $band_offset - 2 * $mesh_width - $mesh_spacing) / $mesh_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $band_offset -number_of_straps $band_straps

set stack_width 0.544
set stack_offset [expr {$mesh_offset + ($mesh_width - $stack_width) / 2}]
set stack_spacing [expr {$mesh_width + $mesh_spacing - $stack_width}]
add_pdn_stripe -grid core -layer M7 -width $stack_width -spacing $stack_spacing -pitch $mesh_pitch -offset $stack_offset

# Connections
# Cut pitches above M6 are set by hand, because the default via arrays break the cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their M4 supply stripes run east-west, so the M5 straps that cross them take the current.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
