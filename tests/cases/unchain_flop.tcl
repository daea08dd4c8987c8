# Copy of the placed database with one functional flop of chain 7 taken off its chain: the flop
# after it reads the flop before it

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set stream [open $::env(SCAN_ORDER)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name
    if {$chain eq "7" && $position in {9 10}} {
        dict set picked $position [$block findInst $name]
    }
}
close $stream
set taken [dict get $picked 9]
set next [dict get $picked 10]
set before [[$taken findITerm SI] getNet]
set next_si [$next findITerm SI]
$next_si disconnect
$next_si connect $before
puts "took [$taken getName] off chain 7"
write_db $::env(BAD_DB)
