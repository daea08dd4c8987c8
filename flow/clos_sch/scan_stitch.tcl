# clos_sch scan chains, stitched by location after global placement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_chain_count 15

# Clock domains
# Each clock net is followed through buffers and clock gates (CLK to GCLK) to the flops it
# reaches, so a gated flop stays on its clock's chains. A gate whose SE is not scan_en would
# hold its flops still in shift, and one found stops the run.
proc clock_domain {block clock_port scan_enable} {
    set flops {}
    set pending [list [[$block findBTerm $clock_port] getNet]]
    while {$pending ne {}} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                if {[[$inst findITerm SE] getNet] ne $scan_enable} {
                    error "clock gate [$inst getName] has no scan_en at SE"
                }
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend pending $gated
                }
            } elseif {[string match BUF* $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {![$master isBlock]} {
                error "$clock_port reaches [$inst getName]/$pin ($master_name)"
            }
        }
    }
    return $flops
}

set domains [dict create \
    core_clk [clock_domain $block core_clk $scan_enable] \
    ring_clk [clock_domain $block ring_clk $scan_enable]]

# Unused spare flops, clocked from a tie cell, stay off the chains and are counted apart.
set scan_flops {}
set unused_spares 0
foreach inst [$block getInsts] {
    if {[unused_spare_flop $inst]} {
        incr unused_spares
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set reached [concat {*}[dict values $domains]]
if {[llength [lsort -unique $reached]] != [llength $reached]} {
    error "some scan flops are clocked from both core_clk and ring_clk"
}
if {[llength $reached] != [llength $scan_flops]} {
    set lost {}
    foreach inst $scan_flops {
        if {$inst ni $reached} {
            lappend lost [$inst getName]
        }
    }
    error "[llength $lost] scan flops on neither clock: [lrange $lost 0 9]"
}

# Synchronizers
# Every stage of a synchronizer but the last may feed only the next stage, in shift as in
# function. A first stage therefore goes on its chain just ahead of its own second stage,
# whose SI reads the first stage's QN, so no chain passes on or ends at a first stage.
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "synchronizer [$inst getName] feeds [llength $loads] pins"
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        set master_name [[$next getMaster] getName]
        if {[regexp {^(INV|BUF)} $master_name]} {
            set net [[$next findITerm Y] getNet]
        } elseif {[string match SDFH* $master_name] && [[$load getMTerm] getName] eq "D"
                  && [string match *second_stage* [$next getName]]} {
            return $next
        } else {
            error "synchronizer [$inst getName] feeds [$next getName] ($master_name)"
        }
    }
}

set pairs {}
foreach inst $scan_flops {
    if {[string match *first_stage* [$inst getName]]} {
        set second [second_stage $inst]
        dict for {clock flops} $domains {
            if {($inst in $flops) != ($second in $flops)} {
                error "synchronizer stages [$inst getName] and [$second getName] on different clocks"
            }
        }
        dict set pairs $inst $second
    }
}

# Chain units
# A unit is one flop, or a synchronizer pair that must stay together, at its first flop's centre.
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_units {flops pairs} {
    set seconds [dict values $pairs]
    set units {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        lassign [centre $inst] x y
        if {[dict exists $pairs $inst]} {
            lappend units [list $x $y [list $inst [dict get $pairs $inst]]]
        } else {
            lappend units [list $x $y [list $inst]]
        }
    }
    return [lsort -integer -index 0 $units]
}

# Serpentine through bands of rows, upward or downward, alternating direction in each band
proc serpentine {units band direction} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# A chain climbs its west half and comes down its east half, so both ends are at the south
# edge where the scan pins are.
proc chain_order {units band} {
    set half [expr {[llength $units] / 2}]
    set west [lrange $units 0 [expr {$half - 1}]]
    set east [lrange $units $half end]
    set order {}
    foreach unit [concat [serpentine $west $band up] [serpentine $east $band down]] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Core chains
# The core_clk flops are cut into vertical strips of equal flop count, west to east, one chain each.
set units [chain_units [dict get $domains core_clk] $pairs]
set flop_count [llength [dict get $domains core_clk]]
set chains {}
set taken 0
set strip {}
foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    set chain [llength $chains]
    if {$taken >= round(($chain + 1) * double($flop_count) / $core_chain_count)} {
        lappend chains [list core_clk [chain_order $strip $band]]
        set strip {}
    }
}
if {[llength $chains] != $core_chain_count} {
    error "core flops split into [llength $chains] chains"
}

# Ring chain
lappend chains [list ring_clk [chain_order [chain_units [dict get $domains ring_clk] $pairs] $band]]

# Stitching
# Each chain stays on one clock, so no lockup latch is needed.
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/scan_chains.rpt w]
set order_file [open $build_dir/scan_chains.tsv w]
puts $report "chain\tclock\tlength\twire_um\tfirst\tlast"
puts $order_file "chain\tposition\tinstance"

set chain 0
foreach item $chains {
    lassign $item clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {[llength [$previous getITerms]] != 0} {
        error "scan_in\[$chain\] is already connected"
    }
    set point [centre $scan_in]
    set wire 0

    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
        incr wire [distance $point [centre $inst]]
        set point [centre $inst]
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
    }
    incr wire [distance $point [centre $scan_out]]

    # The RTL ties scan_out low. Its tie cell goes if it drives nothing else.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set ties {}
    set others 0
    foreach iterm [$tie_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$others == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous

    puts $report [format "%d\t%s\t%d\t%.0f\t%s\t%s" $chain $clock [llength $order] \
        [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $order_file
close $report

# Scan port buffers
# Placement buffered the ports before the chains existed, so each scan port gets its buffer here,
# placed at its pin and legalized with the rest.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc buffer_scan_port {bterm} {
    set name [string map {\[ _ \] {}} [$bterm getName]]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $::block ${name}_buffered]
    set buffer [odb::dbInst_create $::block $::port_buffer_master ${name}_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    }
    lassign [centre $bterm] x y
    set x [expr {min(max($x, round($::core_lx * $::dbu)), round($::core_ux * $::dbu) - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, round($::core_ly * $::dbu)), round($::core_uy * $::dbu) - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

for {set index 0} {$index < $chain} {incr index} {
    buffer_scan_port [$block findBTerm "scan_in\[$index\]"]
    buffer_scan_port [$block findBTerm "scan_out\[$index\]"]
}
puts "scan stitch: [llength $scan_flops] flops in $chain chains, [dict size $pairs] synchronizer pairs kept together"
puts "scan stitch: $unused_spares unused spare flops left out"
set report [open $build_dir/scan_chains.rpt]
puts [read $report]
close $report
