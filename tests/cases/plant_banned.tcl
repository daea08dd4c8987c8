# Plants cells that the kit update bans in a copy of the frozen routed database, for the ECO test.
# Step gates turns 100 XOR2 and XNOR2 cells to their xp5 size and routes them to their new pins, and
# step flops then turns every flop of slice 3's intake to its SLVT twin and fills the rows.

source [file join [file dirname [info script]] .. .. flow clos_sch setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count

set step [setting PLANT_STEP ""]
set source_db [setting PLANT_FROM ""]
set planted_db [setting PLANT_TO ""]
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "gates"} {
    # The xp5 cells are narrower and have their pins elsewhere, so their nets are routed again, as
    # in a design that had been routed with them.
    remove_fillers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set snapshot [routed_snapshot]
    set_layer_adjustments
    global_route -start_incremental
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^X(N?)OR2x[12]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        }
    }
    set gates [lrange [lsort $gates] 0 99]
    foreach name $gates {
        set inst [$block findInst $name]
        regsub {x[12]_} [[$inst getMaster] getName] {xp5_} small
        $inst swapMaster [$db findMaster $small]
    }
    place_changes $snapshot
    set drc_report [file rootname $planted_db]_drc.rpt
    set rerouted [reroute_changes $snapshot $drc_report $planted_db]
    set markers [marker_count $drc_report]
    puts "planted: [llength $gates] xp5 XOR2 and XNOR2, [llength $rerouted] nets routed again, $markers router violations"
    if {[llength $gates] != 100 || $markers > 0} {
        error "plant: 100 gates and a clean route expected"
    }
} elseif {$step eq "flops"} {
    # The twins share the LVT cells' outline and pins, so the wires stay as they are.
    set flops 0
    foreach inst [insts_under {g_slice\[3\].u_intake.*}] {
        if {[regsub {^(SDFHx\d)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {\1_ASAP7_75t_SL} twin]} {
            $inst swapMaster [$db findMaster $twin]
            incr flops
        }
    }
    filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    global_connect
    puts "planted: $flops SLVT flops"
    if {$flops == 0} {
        error "plant: no flop found in slice 3's intake"
    }
    write_db $planted_db
} else {
    error "plant: PLANT_STEP must be gates or flops, not '$step'"
}
