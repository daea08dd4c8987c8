# clos_sch scan flops: every plain flop becomes its scan twin

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to swap
# Only rising-edge QN flops have a twin (SDFH has QN only and no reset), so any other
# sequential cell stops the run rather than stay out of the chains unnoticed.
set plain_flops {}
set unexpected {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        lappend plain_flops $inst SDFHx1_ASAP7_75t_$vt
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend unexpected "[$inst getName] ($master_name)"
    }
}
if {$unexpected ne {}} {
    error "no scan twin for [llength $unexpected] cells: [lrange $unexpected 0 9]"
}

# Swap
# The master cannot be swapped in place because the pin lists differ, so each flop is rebuilt
# under its own name with its connections, placement and supplies. SE goes to scan_en now. SI
# reads the flop's own QN until stitching, which keeps it from floating without a tie net to
# thousands of pins.
foreach {inst twin_name} $plain_flops {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no LEF view of $twin_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }

    [$inst findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_QN]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
}
puts "scan swap: [expr {[llength $plain_flops] / 2}] flops now scan flops"
