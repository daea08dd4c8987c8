# Copy of the placed database without the spare modules of slices 3 and 4, for the distance check

read_db $::env(PLACED_DB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_s[34]r\d+_} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no spare module of slices 3 and 4 found"
}
puts "removed $removed spare cells"
write_db $::env(BAD_DB)
