# clos_sch finish: fill, final views, extraction and the routed timing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/5_5_hold.odb
set block [ord::get_db_block]

# Fill
# Plain fillers only, since decap cells placed over routed M1 can break its spacing. Each gap takes
# a filler of its neighbours' threshold voltage, so every flavour is offered.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef
read_built_sdc

set report [open $build_dir/6_final.rpt w]
puts $report "extracted: [slack_line]"
puts $report "           [electrical_line]"
puts $report [format "cell area %.1f um2" [cell_area]]
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/6_final_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $build_dir/6_final_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final_paths.rpt

# Picture
# The supply wires are taken out of this session's copy after the database is written, so that
# the cells and signal wires show. The session has no display and draws offscreen.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 $build_dir/6_final_full.png

set report [open $build_dir/6_final.rpt a]
puts $report [format "finish %d s" [expr {[clock seconds] - $stage_start}]]
close $report
