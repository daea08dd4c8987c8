# clos_sch extraction of a routed database with given rules

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

set database [setting EXTRACT_DB $build_dir/6_final.odb]
set rules [setting EXTRACT_RULES $kit_dir/rcx_patterns.rules]
set spef [setting EXTRACT_SPEF [file rootname $database].spef]
set report_file [setting EXTRACT_REPORT [file rootname $spef]_extract.rpt]

# Extraction leaves the session's wires unusable for the detailed router, so the session only
# reads, extracts and writes the SPEF.
read_db $database
extract_parasitics -ext_model_file $rules
write_spef $spef

set report [open $report_file w]
puts $report "database: $database"
puts $report "rules:    $rules"
puts $report [format "extraction %d s" [expr {[clock seconds] - $stage_start}]]
close $report
