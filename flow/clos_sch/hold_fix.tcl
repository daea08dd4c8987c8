# clos_sch hold on extracted parasitics, with a hold cell at each endpoint that the routed repair left short

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

# Extraction
# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own, which writes only the SPEF. This session then reads the routed database as it is.
set spef $build_dir/5_5_hold_extracted.spef
if {[setting HOLD_EXTRACT 0]} {
    read_db $build_dir/5_4_fix.odb
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    exit
}
set ::env(HOLD_EXTRACT) 1
exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
unset ::env(HOLD_EXTRACT)

# The routed repair times the nets that it changes on placement estimates over the extracted SPEF,
# and a net that it touches and leaves as it was can keep its estimate. On a short net the two can
# differ by a third (7.8 fF estimated against 5.4 fF extracted on one flop's QN net), which is about
# 6 ps of hold at the scan input that the net feeds. Here every endpoint
# that the extracted database puts under the margin at any corner gets one hold cell in front of
# it, placed at the endpoint. The margin is in ps. The cell is the smallest of the configuration's
# hold cells, or a plain RVT buffer where it has none (the grade's hold cells are plain buffers).
set final_hold_margin 1
set final_hold_cell [expr {$hold_cells ne {} ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]

read_corner_libraries
read_db $build_dir/5_4_fix.odb
set_stage_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_built_sdc
apply_dont_use
set block [ord::get_db_block]
# The placement estimate goes in first, for the nets that this stage makes.
estimate_parasitics -placement
read_corner_spef $spef
read_built_sdc
set extracted_slack [slack_line]
puts "extracted: $extracted_slack"

set short {}
foreach path [find_timing_paths -path_delay min -slack_max $final_hold_margin -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    lappend short [list [get_full_name $pin] [get_property $path slack]]
}

set report [open $build_dir/5_5_hold.rpt w]
puts $report "extracted: $extracted_slack"
puts $report [format "endpoints under %.1f ps of hold: %d" $final_hold_margin [llength $short]]
if {[llength $short] > 20} {
    close $report
    error "hold fix: [llength $short] endpoints under the margin, which is the routed repair's work, not this stage's"
}

if {$short eq {}} {
    file copy -force $build_dir/5_4_fix.odb $build_dir/5_5_hold.odb
    puts $report "nothing to repair"
} else {
    set snapshot [routed_snapshot]
    set_layer_adjustments
    global_route -start_incremental
    set index 0
    foreach item $short {
        lassign $item name slack
        set endpoint [get_pins $name]
        set sink [sta::sta_to_db_pin $endpoint]
        if {$sink eq "NULL" || $sink eq ""} {
            error "hold fix: endpoint $name is no cell pin"
        }
        lassign [$sink getAvgXY] found x y
        set buffer hold_fix_$index
        insert_buffer -buffer_cell $final_hold_cell -net [get_nets -of_objects $endpoint] -load_pins $endpoint \
            -buffer_name $buffer -net_name ${buffer}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set hold_now [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
        set setup_now [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
        set line [format "%s: hold %.1f ps, %.1f ps behind %s (%s); setup %.1f ps" $name $slack $hold_now \
            $buffer $final_hold_cell $setup_now]
        puts "hold fix: $line"
        puts $report $line
        if {$setup_now < $routed_setup_margin} {
            close $report
            error "hold fix: $name keeps only $setup_now ps of setup behind $buffer"
        }
        incr index
    }
    read_built_sdc
    place_changes $snapshot
    set rerouted_nets [reroute_changes $snapshot $build_dir/5_5_hold_drc.rpt $build_dir/5_5_hold.odb]
    set markers [marker_count $build_dir/5_5_hold_drc.rpt]
    puts $report "reroute: [llength $rerouted_nets] nets in $reroute_rounds rounds, router violations $markers"
    if {$markers > 0} {
        close $report
        error "hold fix: $markers router violations after the reroute"
    }
}
puts $report [format "hold fix %d s" [expr {[clock seconds] - $stage_start}]]
close $report
