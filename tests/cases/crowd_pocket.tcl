# Bad input for the floorplan check: 1,500 cells of slice 0's dispatcher moved into the pocket west
# of slice 0's SRAM, on a grid, in a copy of the placed database.

source [file join [file dirname [info script]] .. .. flow clos_sch setup.tcl]
read_db [setting PLACED_DB ""]
read_outline
set block [ord::get_db_block]

set west [expr {$core_lx + 1.0}]
set east [expr {[pair_boundary 0] - $sram_width - $sram_halo_x - 1.0}]
set south [expr {$sram_band_bottom + 1.0}]
set north [expr {$core_uy - 1.0}]
set columns 30
set rows 50
set moved 0
foreach inst [lrange [insts_under {g_slice\[0\].u_disp.*}] 0 [expr {$columns * $rows - 1}]] {
    set x [expr {$west + ($moved % $columns) * ($east - $west) / $columns}]
    set y [expr {$south + ($moved / $columns) * ($north - $south) / $rows}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
}
puts "crowd_pocket: $moved cells moved into the pocket west of slice 0's SRAM"
write_db [setting BAD_DB ""]
