# clos_sch timing model of one corner, and the LEF abstract

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

# One corner per session. With several corners loaded the fast model gets the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
    error "views: CORNER must be SS, TT or FF, not '$corner'"
}

# Routed database and its parasitics
# The extraction rules do not depend on the corner, so one SPEF serves all three models. A model
# without wire parasitics is no hand-off view, so a missing SPEF stops the session.
set views_db [setting VIEWS_DB $build_dir/eco/7_eco.odb]
set views_spef [setting VIEWS_SPEF $build_dir/eco/7_eco.spef]
foreach file [list $views_db $views_spef] {
    if {![file exists $file]} {
        error "views: $file is missing"
    }
}

read_libraries $corner
read_db $views_db
read_spef $views_spef

# Constraints without the port driver
# write_timing_model adds the input driving cell's delay (about 25 ps) to every arc from an input,
# so the model is written from a copy of the func SDC with set_driving_cell taken out.
set views_dir [setting VIEWS_DIR $build_dir/views]
file mkdir $views_dir/model
set model_sdc $views_dir/model/${design}_func_$corner.sdc
set original [open $sdc_file]
set copy [open $model_sdc w]
while {[gets $original line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $original
close $copy
set clock_tree_built 1
read_sdc $model_sdc

# Abstract
# Each layer that the block uses is blocked over the whole outline, so the chip reaches the block
# only through its edge pins and the supply straps.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

write_timing_model -library_name $design -cell_name $design $views_dir/${design}_$corner.lib
