# clos_sch metal-only ECO: spare cells rewired to the changed netlist, changed nets routed again

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

set start_db [setting METAL_START_DB $build_dir/eco/7_eco.odb]
set metal_dir [setting METAL_DIR $build_dir/metal_eco]
set chains_in [setting METAL_CHAINS $build_dir/scan_chains]
source [setting METAL_PATCH $metal_dir/patch.tcl]

# The fast corner alone serves the shift hold estimate below. With both corners in one session the
# RVT hold cells, whose fast and slow views differ in their arcs, drop out of every path.
read_libraries FF
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A new gate takes a spare at most this far from its place. The modules stand so that nearly every
# register has one within 25 um, and a longer detour costs more delay than the spare gate itself.
set reach 25.0
# Spare buffers ahead of a new scan flop where the estimated shift hold at FF falls below this
set scan_hold_margin 10.0
set scan_hold_buffers 3

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point_text {point} {
    return [format "(%.2f, %.2f) um" {*}$point]
}

# Instances by their plain name, which is the synthesized name with the hierarchy flattened
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "metal eco: $name of the released netlist is not in $::start_db"
    }
    return [dict get $::instances $name]
}

# Spare inventory
# A gate is free while a tie cell drives every input and its output drives nothing. A flop is free
# while a tie cell drives its clock, whatever its other pins do.
proc tied {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set spare_modules [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> module kind number]} continue
    dict lappend spare_modules $module [centre $inst]
    if {$kind in {tiehi tielo}} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            if {$kind eq "sdfh" && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![tied $net]} {
                set used 1
            }
        } elseif {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $kind [list $inst [centre $inst] $module]
    }
}
dict for {module points} $spare_modules {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set spare_modules $module [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {[dict size $spare_modules] == 0} {
    error "metal eco: $start_db holds no spare cells"
}
puts "metal eco: [dict size $spare_modules] spare modules, free: [join [lmap {kind list} $free {string cat [llength $list] " " $kind}] {, }]"

proc nearest_module {point} {
    set best ""
    set best_distance Inf
    dict for {module centre} $::spare_modules {
        set d [distance $point $centre]
        if {$d < $best_distance} {
            set best $module
            set best_distance $d
        }
    }
    return $best
}

# Signals of the released design
# A released signal is found at its driver's pin, since repair may have buffered or renamed the net.
# An input port is taken behind its port buffer.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "metal eco: no port $name in $::start_db"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc reference_point {ref} {
    lassign $ref kind name pin
    switch $kind {
        old {return [centre [find_inst $name]]}
        port {return [centre [$::block findBTerm $name]]}
        new {return [dict get $::gate_points $name]}
        flop {return [dict get $::flop_points $name]}
        default {return ""}
    }
}

# Places of the new logic
# Each new gate and flop starts at the mean of the places it connects to, and the means are
# repeated until they settle. Spares taken so far hold their places.
set neighbours [dict create]
foreach gate $metal_gates {
    lassign $gate name kind pins
    foreach {pin ref} $pins {
        dict lappend neighbours $name $ref
        if {[lindex $ref 0] in {new flop}} {
            dict lappend neighbours [lindex $ref 1] [list new $name]
        }
    }
}
foreach sink $metal_sinks {
    lassign $sink kind target pin ref
    if {$kind eq "flop"} {
        set sink_ref [list flop $target]
    } elseif {$kind eq "port"} {
        set sink_ref [list port $target]
    } else {
        set sink_ref [list old $target]
    }
    dict lappend neighbours $target $ref
    if {[lindex $ref 0] in {new flop}} {
        dict lappend neighbours [lindex $ref 1] $sink_ref
    }
}
set gate_points [dict create]
set flop_points [dict create]
foreach gate $metal_gates {
    dict set gate_points [lindex $gate 0] ""
}
foreach flop $metal_flops {
    dict set flop_points [lindex $flop 0] ""
}
set taken [dict create]

proc settle {} {
    for {set round 0} {$round < 30} {incr round} {
        foreach table {gate_points flop_points} {
            foreach name [dict keys [set ::$table]] {
                if {[dict exists $::taken $name] || ![dict exists $::neighbours $name]} continue
                set x 0.0
                set y 0.0
                set count 0
                foreach ref [dict get $::neighbours $name] {
                    set point [reference_point $ref]
                    if {$point eq ""} continue
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                    incr count
                }
                if {$count > 0} {
                    dict set ::$table $name [list [expr {$x / $count}] [expr {$y / $count}]]
                }
            }
        }
    }
}

# The nearest free spare of a kind within reach, taken out of the free list
set taken_spares [dict create]

proc take_spare {kind point what} {
    set best -1
    set best_distance Inf
    set index 0
    set spares [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}]
    foreach spare $spares {
        set d [distance $point [lindex $spare 1]]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    if {$best < 0 || $best_distance > $::reach} {
        set before 0
        foreach spare [expr {[dict exists $::taken_spares $kind] ? [dict get $::taken_spares $kind] : {}}] {
            if {[distance $point [lindex $spare 1]] <= $::reach} {
                incr before
            }
        }
        set needed [expr {$kind eq "sdfh" ? [llength $::metal_flops] : [llength [lsearch -all -index 1 $::metal_gates $kind]]}]
        error [format "metal eco: the change needs %d %s spares, and %s at %s (nearest module %s) finds no free %s within %.0f um, where %d lay free before the change" \
            $needed $kind $what [point_text $point] [nearest_module $point] $kind $::reach $before]
    }
    set spare [lindex $spares $best]
    dict set ::free $kind [lreplace $spares $best $best]
    dict lappend ::taken_spares $kind $spare
    return $spare
}

# Spares for the new flops and gates
# Flops come first, since each module holds only two. Gates follow from the registers back to
# their inputs, each at the mean of its neighbours, with the spares already taken in place.
settle
set assigned [dict create]

foreach flop $metal_flops {
    set register [lindex $flop 0]
    set point [dict get $flop_points $register]
    if {$point eq ""} {
        error "metal eco: nothing places the new register $register"
    }
    set spare [take_spare sdfh $point "register $register"]
    dict set assigned $register $spare
    dict set taken $register 1
    dict set flop_points $register [lindex $spare 1]
    settle
}
foreach gate [lreverse $metal_gates] {
    lassign $gate name kind
    set point [dict get $gate_points $name]
    if {$point eq ""} {
        error "metal eco: nothing places gate $name ($kind)"
    }
    set spare [take_spare $kind $point "gate $name"]
    dict set assigned $name $spare
    dict set taken $name 1
    dict set gate_points $name [lindex $spare 1]
    settle
}

# Rewiring
# A used spare loses dont_touch before its pins move. Its output net is named after it.
set snapshot [routed_snapshot]
set_layer_adjustments
global_route -start_incremental

proc spare_output {name} {
    lassign [dict get $::assigned $name] inst
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_[string tolower $pin]]
        $iterm connect $net
    }
    return $net
}

# Repair has often buffered a released net into a tree. A new load takes the net of that tree
# whose driver is nearest, so that it adds no long branch to the tree's root, which on the core
# reset is the critical net of the design.
proc nearest_copy {net point} {
    set best $net
    set best_distance Inf
    set pending [list $net]
    while {$pending ne {}} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set d [distance $point [centre [$driver getInst]]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

proc reference_net {ref module {point ""}} {
    lassign $ref kind name pin
    switch $kind {
        old {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "metal eco: $name/$pin drives no net in $::start_db"
            }
            if {$point eq ""} {
                return [$iterm getNet]
            }
            return [nearest_copy [$iterm getNet] $point]
        }
        port {return [port_net $name]}
        const {
            set tie [$::block findInst spare_${module}_[expr {$name eq "1" ? "tiehi" : "tielo"}]_0]
            return [[$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] getNet]
        }
        new -
        flop {return [spare_output $name]}
    }
}

proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set used_kinds [dict create]
dict for {name spare} $assigned {
    lassign $spare inst point module
    $inst setDoNotTouch 0
}
foreach gate $metal_gates {
    lassign $gate name kind pins
    lassign [dict get $assigned $name] inst point module
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal eco: [[$inst getMaster] getName] has no pin $pin for gate $name ($kind)"
        }
        rewire $iterm [reference_net $ref $module $point]
    }
    spare_output $name
    dict incr used_kinds $kind
    puts "metal eco: $name $kind on [$inst getName] at [point_text $point]"
}
foreach sink $metal_sinks {
    lassign $sink kind target pin ref
    if {$kind eq "flop"} {
        lassign [dict get $assigned $target] inst point module
        set iterm [$inst findITerm D]
    } elseif {$kind eq "port"} {
        set net [[$block findBTerm $target] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "metal eco: output $target has no port buffer"
        }
        set iterm [[$driver getInst] findITerm A]
        set point [centre [$driver getInst]]
        set module [nearest_module $point]
    } else {
        set inst [find_inst $target]
        set iterm [$inst findITerm $pin]
        set point [centre $inst]
        set module [nearest_module $point]
    }
    rewire $iterm [reference_net $ref $module $point]
    puts "metal eco: $kind $target $pin takes [[$iterm getNet] getName]"
}

# New flops: clock, scan enable and chain
# The clock comes from the leaf net, below the register group's clock gate or the clock port,
# whose nearest flop is nearest. The tree adds buffers below each gate, and the leaves of other
# gates are not followed.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {$pending ne {}} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [centre $inst]
            }
        }
        if {$sinks ne {}} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

proc read_table {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [split [lindex $lines 0] \t]
    return [lmap line [lrange $lines 1 end] {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        set row
    }]
}

set chain_rows [read_table $chains_in.rpt]
set chain_order [dict create]
foreach row [read_table $chains_in.tsv] {
    dict lappend chain_order [dict get $row chain] [dict get $row instance]
}
set chain_clock [dict create]
foreach row $chain_rows {
    dict set chain_clock [dict get $row chain] [dict get $row clock]
}
set flop_notes {}
set chain_detour [dict create]

foreach flop $metal_flops {
    lassign $flop register clock root
    lassign [dict get $assigned $register] inst point module
    dict incr used_kinds sdfh

    lassign $clock clock_kind clock_name
    if {$clock_kind eq "cell"} {
        set top_net [[[find_inst $clock_name] findITerm GCLK] getNet]
    } else {
        set top_net [[$block findBTerm $clock_name] getNet]
    }
    set best_leaf ""
    set best_distance Inf
    foreach leaf [clock_leaves $top_net] {
        foreach sink [lindex $leaf 1] {
            if {[distance $point $sink] < $best_distance} {
                set best_distance [distance $point $sink]
                set best_leaf [lindex $leaf 0]
            }
        }
    }
    if {$best_leaf eq ""} {
        error "metal eco: no leaf net below $clock_name for $register"
    }
    rewire [$inst findITerm CLK] $best_leaf

    # The nearest flop of a chain on the same clock, but never a synchronizer's first stage, since
    # a first stage must feed its second stage alone. The spare goes in after it.
    set best_chain ""
    set best_distance Inf
    dict for {chain order} $chain_order {
        if {[dict get $chain_clock $chain] ne $root} continue
        set position 0
        foreach name $order {
            if {![string match *first_stage* $name]} {
                set d [distance $point [centre [$block findInst $name]]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best_chain $chain
                    set best_position $position
                }
            }
            incr position
        }
    }
    if {$best_chain eq ""} {
        error "metal eco: no scan chain on $root for $register"
    }
    set order [dict get $chain_order $best_chain]
    set previous [$block findInst [lindex $order $best_position]]
    if {$best_position + 1 < [llength $order]} {
        set next_scan [[$block findInst [lindex $order [expr {$best_position + 1}]]] findITerm SI]
    } else {
        set out_buffer [[[$block findBTerm "scan_out\[$best_chain\]"] getNet] getFirstOutput]
        set next_scan [[$out_buffer getInst] findITerm A]
    }
    set scan_net [$next_scan getNet]
    set next_point [centre [$next_scan getInst]]
    dict incr chain_detour $best_chain [expr {round([distance [centre $previous] $point] + [distance $point $next_point] \
        - [distance [centre $previous] $next_point])}]
    rewire $next_scan [spare_output $register]
    rewire [$inst findITerm SI] $scan_net
    rewire [$inst findITerm SE] [[$previous findITerm SE] getNet]
    dict set chain_order $best_chain [linsert $order [expr {$best_position + 1}] [$inst getName]]
    lappend flop_notes [list $register $inst $best_leaf $best_chain $previous $next_scan]
    puts [format "metal eco: register %s on %s at %s, clock %s, chain %d after %s" $register [$inst getName] \
        [point_text $point] [$best_leaf getName] $best_chain [$previous getName]]
}

# Shift hold at the new flops
# Estimated on placement, spare buffers go ahead of a scan input whose hold at FF falls short of the
# margin (the new flop's, or that of the flop after it in the chain), one more at a time up to three.
# A spare flop's scan input can need two, because its leaf may come well after the flop before it.
# Spare and net names are plain, while a flop's name may hold escaped brackets. A pin is therefore
# looked up by its spare instance, or on its net, which is a spare's output net here.
proc sta_pin {iterm} {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
        return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    error "metal eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
}

proc scan_hold {iterm} {
    set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay min] 0]
    return [expr {$path eq "" ? Inf : [get_property $path slack]}]
}

set hold_notes {}
if {$flop_notes ne {}} {
    set_stage_rc
    estimate_parasitics -placement
    set clock_tree_built 1
    read_sdc $repo_dir/constraints/${design}_shift.sdc
    # OpenSTA passes no edge through a clock gate whose SE is held at 1, which leaves every gated
    # chain untimed, so scan_en is let free here as in the flow's repair.
    unset_case_analysis [get_ports scan_en]
    foreach note $flop_notes {
        lassign $note register inst leaf chain previous next_scan
        foreach iterm [list [$inst findITerm SI] $next_scan] {
            set slack [scan_hold $iterm]
            puts [format "metal eco: shift hold at %s/%s %.1f ps at FF (estimated)" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] $slack]
            if {$slack >= $scan_hold_margin} {
                lappend hold_notes [format "%s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
                continue
            }
            set buffers {}
            set repaired $slack
            while {$repaired < $scan_hold_margin && [llength $buffers] < $scan_hold_buffers} {
                set spare [take_spare buf [centre [$iterm getInst]] "the scan input of [[$iterm getInst] getName]"]
                set buffer [lindex $spare 0]
                $buffer setDoNotTouch 0
                rewire [$buffer findITerm A] [$iterm getNet]
                dict set assigned [$buffer getName] $spare
                rewire $iterm [spare_output [$buffer getName]]
                dict incr used_kinds buf
                lappend buffers [$buffer getName]
                estimate_parasitics -placement
                set repaired [scan_hold $iterm]
            }
            lappend hold_notes [format "%s/%s %.1f ps, %.1f ps behind %s" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] $slack $repaired [join $buffers ", "]]
            if {$repaired < 0} {
                error [format "metal eco: shift hold at %s/%s is %.1f ps at FF even behind spares %s" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $repaired [join $buffers ", "]]
            }
        }
    }
}

foreach note $hold_notes {
    puts "metal eco: shift hold $note"
}

# Nothing but wiring may change
set moved [llength [changed_cells $snapshot]]
set removed [removed_cells $snapshot]
if {$moved > 0 || $removed > 0 || [llength [$block getInsts]] != [dict size [lindex $snapshot 0]]} {
    error "metal eco: $moved cells added, moved or resized and $removed removed"
}

# Chain report with the new flops
# The stitch's columns. A chain that took a flop gets its new length and last flop, and its wire
# grows by the detour through the new flop.
set report [open $metal_dir/scan_chains.rpt w]
puts $report "chain\tclock\tlength\twire_um\tfirst\tlast"
foreach row $chain_rows {
    set chain [dict get $row chain]
    set order [dict get $chain_order $chain]
    set wire [expr {[dict get $row wire_um] + ([dict exists $chain_detour $chain] ? [dict get $chain_detour $chain] : 0)}]
    puts $report [format "%s\t%s\t%d\t%.0f\t%s\t%s" $chain [dict get $row clock] [llength $order] $wire \
        [lindex $order 0] [lindex $order end]]
}
close $report
set order_file [open $metal_dir/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance"
dict for {chain order} $chain_order {
    set position 0
    foreach name $order {
        puts $order_file "$chain\t$position\t$name"
        incr position
    }
}
close $order_file

# Rerouting
# Only nets whose pins changed lose their wires. The router runs in sessions of its own.
set routed_db $metal_dir/8_metal_routed.odb
file delete -force $routed_db
set drc_report $metal_dir/8_metal_drc.rpt
set rerouted_nets [reroute_changes $snapshot $drc_report $routed_db]
set markers [marker_count $drc_report]
set nets_file [open $metal_dir/8_metal_nets.txt w]
puts $nets_file [join $rerouted_nets \n]
close $nets_file

set report [open $metal_dir/8_metal.rpt w]
puts $report "start:    $start_db"
puts $report "gates:    [llength $metal_gates] new, flops [llength $metal_flops] new, sinks [llength $metal_sinks] rewired"
puts $report "spares:   [join [lmap {kind count} $used_kinds {string cat $count " " $kind}] {, }]"
dict for {name spare} $assigned {
    lassign $spare inst point module
    puts $report [format "          %-24s %-34s %s, module %s" $name [$inst getName] [point_text $point] $module]
}
foreach note $flop_notes {
    lassign $note register inst leaf chain previous
    puts $report "flop:     $register on [$inst getName], clock [$leaf getName], chain $chain ([dict get $chain_clock $chain]) after [$previous getName]"
}
foreach note $hold_notes {
    puts $report "hold:     $note (shift, FF, estimated)"
}
puts $report "reroute:  [llength $rerouted_nets] nets in $reroute_rounds rounds, router violations $markers"
puts $report "kept:     cells added, moved or resized 0, removed 0"
puts $report [format "metal eco %d s" [expr {[clock seconds] - $stage_start}]]
close $report

if {$markers > 0} {
    file rename -force $routed_db $metal_dir/8_metal_failed.odb
    error "metal eco: $markers router violations"
}
