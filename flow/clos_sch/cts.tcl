# clos_sch clock trees, post-tree repair at SS and FF, and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_corner_libraries
read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_stage_rc
apply_dont_use
read_outline
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the intake
# registers. Their clock pins are taken off here and hung on the intake register tree below.
foreach inst [insts_under $sram_path] {
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] disconnect
    }
}

# Trees
# Both trees start at their pins: core_clk at the south middle, ring_clk at the north end of the
# east edge, whose registers all stand in the ring fence nearby. Buffers are LVT.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, a twin of the leaf buffer of the nearest
# ungated intake register of its slice and fed from the same net, so the macro is clocked with the
# registers that drive its address and write pins. Hung on a register leaf itself, as before, the
# macro took slice 7's leaf to 88 ps of clock slew. A leaf buffer can stand below a clock gate, so the
# whole way back to the clock port is searched for one.
# Name of the clock port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc ungated {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    return 1
}

proc nearest_leaf {slice x y} {
    set best_net NULL
    set best_distance 1e30
    foreach inst [insts_under "g_slice\\\[$slice\\\].u_intake.*"] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {[$net getFirstOutput] eq "NULL" || ![ungated $net]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    return $best_net
}

# A grade may feed each macro's buffer from sram_clock_levels tree levels further up, so that the
# macro sees the edge earlier than its registers. That eases the hold of its inputs, which need 50 ps
# at every corner, and gives its read data more time, at the cost of setup into its inputs.
foreach inst [insts_under $sram_path] {
    regexp {g_slice\[(\d+)\]} [plain_name $inst] -> slice
    lassign [[$inst findITerm rclk] getAvgXY] found x y
    set leaf [nearest_leaf $slice $x $y]
    if {$leaf eq "NULL"} {
        error "no ungated intake register leaf found for [plain_name $inst]"
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$slice]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$slice]
    $net setSigType CLOCK
    set source [[$leaf_buffer findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    puts "[plain_name $inst] on [$net getName], beside [$leaf getName]"
}

# Early clock
# A register that launches a wide, deep fanout can take its clock from a tree buffer some levels
# above its leaf, so that it launches earlier by the delay of those levels. The grade uses this for
# the core reset synchronizer's second stage, whose reset net reaches about 2,900 endpoints through
# seven or eight buffers, the bitmap clock-gate enables among them. Its only inputs come from the
# first stage and the scan chain, which keep most of a cycle. Both configurations clock the first
# stage some levels up, which eases that stage's shift-mode hold from the raw reset pin at no cost
# to the pin's bound. The scan path from the first stage to the second then gets hold buffers from
# the repairs. early_clock_registers pairs each pattern with its number of levels.
foreach {pattern levels} $early_clock_registers {
    foreach inst [insts_under $pattern] {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "early clock: [plain_name $inst] has no buffer $level levels up its clock"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        $clock_pin disconnect
        $clock_pin connect $net
        puts "early clock: [plain_name $inst] on [$net getName], $levels levels up"
    }
}

# Clock gates on the leaves
# The tree builder gives every gated net a tree of its own, two buffers deep even under a gate of
# four flops, and clocks the gate that much earlier than the registers, which takes 130 to 190 ps
# from the path into its enable. Under the gates named in leaf_gates the buffers come out and the
# gate, resized to leaf_gate_master, drives its registers itself. Its clock pin moves to the net
# leaf_gate_levels above the leaf of the nearest ungated register of its clock, so that the gate sees
# the edge one leaf buffer before the registers and its own registers see it about with them.
if {$leaf_gates ne {}} {
    set leaves {}
    set leaf_ungated {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set name [$net getName]
        if {![dict exists $leaf_ungated $name]} {
            dict set leaf_ungated $name [expr {[$net getFirstOutput] ne "NULL" && [ungated $net]}]
        }
        if {[dict get $leaf_ungated $name]} {
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            set source $net
            for {set level 0} {$level < $leaf_gate_levels} {incr level} {
                set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
            }
            if {$leaf_gate_levels > 0} {
                # Above the leaf a net spans a wide area, so the gate takes the one whose buffer is
                # nearest, which keeps its wire short.
                lassign [[[$source getFirstOutput] getInst] getLocation] x y
            }
            dict lappend leaves [clock_root $net] [list $x $y $source]
        }
    }
    set moved_gates 0
    set removed_buffers 0
    set gates_by_net {}
    set gates {}
    foreach pattern $leaf_gates {
        lappend gates {*}[insts_under $pattern]
    }
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set buffers {}
        set sinks {}
        set pending [list $gated]
        while {$pending ne {}} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    # Dummy loads that balance the tree are buffers with no output net.
                    lappend buffers $inst
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend pending $out
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $gated
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed_buffers
        }
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        set best_net NULL
        set best_distance 1e30
        foreach leaf [dict get $leaves [clock_root [[$gate findITerm CLK] getNet]]] {
            lassign $leaf leaf_x leaf_y net
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_net $net
            }
        }
        dict lappend gates_by_net $best_net $gate
        $gate swapMaster [[ord::get_db] findMaster $leaf_gate_master]
        incr moved_gates
    }

    # Drivers for the gates
    # A gate's clock pin loads a net as much as two or three leaf buffers (2.1 fF against 0.8 fF),
    # and the tree builder balanced the nets above the leaves without them. Eleven gates of slices 5
    # and 6 on one such net take its slew at SS to 80 ps and its registers to 56 ps after the mean
    # arrival. The gates of each net therefore take a twin of its driver, fed from the same net above
    # and placed among them, so that they keep their level and the net keeps the load it was built for.
    set twins 0
    dict for {net net_gates} $gates_by_net {
        set driver [[$net getFirstOutput] getInst]
        set x_sum 0
        set y_sum 0
        foreach gate $net_gates {
            lassign [[$gate findITerm CLK] getAvgXY] found x y
            incr x_sum $x
            incr y_sum $y
        }
        set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_gates_$twins]
        $twin setLocation [expr {$x_sum / [llength $net_gates]}] [expr {$y_sum / [llength $net_gates]}]
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block clknet_gates_$twins]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach gate $net_gates {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $twin_net
        }
        incr twins
    }
    puts "leaf gates: $moved_gates clock gates moved to register leaves, $removed_buffers buffers under them removed, $twins drivers added"
}

legalize
estimate_parasitics -placement
read_built_sdc

# Port registers
# Registers on port paths must stand within 5% of the period of the mean arrival at every corner.
# They are counted as sign-off counts them, as the registers that the paths from an input end at
# or the paths to an output start from. The raw resets reach their first stages under a bound
# alone, so those stages are left out.
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match *_rst_n [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[$pin instance] ne "NULL"} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

# Port registers off the mean
# A grade with a port register margin measures its port registers at SS once the tree is built.
# Where one stands more than the margin after the mean arrival, the two buffers above its leaf are
# swapped for BUFx24. Where one stands more than the margin before it, its leaf buffer gets a twin
# ahead of it as a delay.
if {$port_register_margin ne {}} {
    set port_regs [port_registers]
    set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set resized 0
    set delayed 0
    for {set pass 0} {$pass < 3} {incr pass} {
        # The estimate above ran while the clocks were ideal and left the clock nets without
        # parasitics, so it is repeated before the arrivals are read.
        estimate_parasitics -placement
        lassign [::clock_arrival::measure core_clk] name pins means
        set mean [dict get $means SS]
        set late {}
        set early {}
        dict for {pin corners} $pins {
            if {![dict exists $port_regs [get_full_name [$pin instance]]]} continue
            set offset [expr {([dict get $corners SS] - $mean) * 1e12}]
            set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            if {$offset > $port_register_margin} {
                dict set late $leaf 1
            } elseif {$offset < -$port_register_margin} {
                dict set early $leaf 1
            }
        }
        set changes 0
        foreach leaf [dict keys $late] {
            set driver $leaf
            for {set level 0} {$level < 2} {incr level} {
                set input [$driver findITerm A]
                if {$input eq "NULL"} {
                    set input [$driver findITerm CLK]
                }
                set driver [[[$input getNet] getFirstOutput] getInst]
                if {[[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
                    $driver swapMaster $strong_master
                    incr resized
                    incr changes
                }
            }
        }
        foreach leaf [dict keys $early] {
            set input [$leaf findITerm A]
            if {$input eq "NULL"} {
                set input [$leaf findITerm CLK]
            }
            set master [$leaf getMaster]
            if {![string match BUF* [$master getName]]} {
                set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
            }
            set buffer [odb::dbInst_create $block $master clkbuf_delay_$delayed]
            lassign [$leaf getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clknet_delay_$delayed]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$input getNet]
            [$buffer findITerm Y] connect $net
            $input disconnect
            $input connect $net
            incr delayed
            incr changes
        }
        puts [format "port registers, pass %d: mean %.1f ps at SS, %d leaves late, %d early" \
            $pass [expr {$mean * 1e12}] [dict size $late] [dict size $early]]
        if {$changes == 0} break
    }
    puts "port registers: $resized tree buffers resized, $delayed delay buffers added"
    legalize
    estimate_parasitics -placement
}

set before_repair [slack_line]
puts "after the tree: $before_repair"

# Repair
# The SDC already carries 8 ps of hold uncertainty and 5% derates, so the margin here covers only
# the 4 to 6 ps by which hold inside a block has read worse in flat timing at the top.
set hold_margin 5
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold delay cells
# The kit's hold buffers are barred with the other *xp* cells. Freed for this repair alone (hold_cells),
# they take the place of BUFx2 chains on the pass-through and macro inputs, with half as many cells.
repair_hold $hold_margin $setup_margin
legalize
estimate_parasitics -placement

# Setup again
# Legalizing about 11,000 hold buffers moves their neighbours too, so setup is repaired once more.
puts "after hold repair: [slack_line]"
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
legalize
estimate_parasitics -placement
set after_repair [slack_line]
puts "after repair: $after_repair"
write_db $build_dir/4_cts.odb

# Clock report
set port_regs [port_registers]

set report [open $build_dir/4_cts.rpt w]
puts $report "after the tree: $before_repair"
puts $report "after repair:   $after_repair"
foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set spread 0.0
        set port_spread 0.0
        set lowest 1e9
        set highest -1e9
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set latency [dict get $corners $corner]
            set offset [expr {abs($latency - $mean)}]
            set spread [expr {max($spread, $offset)}]
            set lowest [expr {min($lowest, $latency)}]
            set highest [expr {max($highest, $latency)}]
            if {[dict exists $port_regs [get_full_name [$pin instance]]]} {
                set port_spread [expr {max($port_spread, $offset)}]
            }
        }
        puts $report [format "%s %s: mean latency %.1f ps, %.1f to %.1f ps, farthest register %.1f ps, farthest port register %.1f ps" \
            $clock $corner [expr {$mean * 1e12}] [expr {$lowest * 1e12}] [expr {$highest * 1e12}] \
            [expr {$spread * 1e12}] [expr {$port_spread * 1e12}]]
    }
}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    foreach port {rclk wclk} {
        set pin [$cell find_pin $port]
        dict for {corner latency} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
            puts $report [format "%s %s: latency %.1f ps" [get_full_name $pin] $corner [expr {$latency * 1e12}]]
        }
    }
}
puts $report [format "cell area %.1f um2" [cell_area]]
puts $report [format "clock tree and repair %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_clock_skew -setup -corner SS -digits 1 > $build_dir/4_cts_paths.rpt
report_clock_skew -hold -corner FF -digits 1 >> $build_dir/4_cts_paths.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -format end >> $build_dir/4_cts_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $build_dir/4_cts_paths.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/4_cts_paths.rpt
