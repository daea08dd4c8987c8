# Bad input for the floorplan check: a copy of the placed database with slice 0's SRAM turned from MX to R0
read_db $::env(PLACED_DB)
set inst [[ord::get_db_block] findInst {g_slice\[0\].u_intake/u_ram.u_sram}]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(BAD_DB)
