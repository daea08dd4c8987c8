# clos_sch ECO finish: fill and the ECO's database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set stage_start [clock seconds]
set eco_dir [setting ECO_DIR $build_dir/eco]

read_corner_libraries
read_db $eco_dir/7_eco_routed.odb

# Fill
# The frozen design's fill rule: plain fillers of every threshold voltage.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog $eco_dir/7_eco.v

set report [open $eco_dir/7_eco_finish.rpt w]
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "eco finish %d s" [expr {[clock seconds] - $stage_start}]]
close $report
