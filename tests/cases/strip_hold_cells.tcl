# Bad input for the hold cell report: a copy of the final database with every hold cell taken out
# and its loads moved back onto its input net.

source [file join [file dirname [info script]] .. .. flow clos_sch setup.tcl]
read_db [setting FINAL_DB ""]
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
        odb::dbNet_destroy $output
    }
    incr removed
}
puts "strip_hold_cells: $removed hold cells taken out"
write_db [setting BAD_DB ""]
