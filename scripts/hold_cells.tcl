# Hold cells of a final database, by the path they serve

source [file join [file dirname [info script]] .. flow clos_sch setup.tcl]
set final_db [setting FINAL_DB $build_dir/6_final.odb]
set report_file [setting HOLD_REPORT $build_dir/hold_cells.rpt]

read_db $final_db
set block [ord::get_db_block]

# Hold cells
# repair_timing -hold names its buffers hold<N>, but those inside a module that the netlist keeps
# carry the module's path first (g_slice[3].u_intake/hold15413). So the last part of the name is
# matched, since full names that start with hold miss about one hold cell in eight.
set hold_cells {}
set top_level 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr placed
    }
    set name [$inst getName]
    if {[regexp {^hold\d+$} [lindex [split $name /] end]]} {
        lappend hold_cells $inst
        if {[string first / $name] < 0} {
            incr top_level
        }
    }
}
if {$hold_cells eq {}} {
    error "no hold cell in $final_db"
}

proc is_buffer {inst} {
    return [regexp {^(BUFx|HB\dx)} [[$inst getMaster] getName]]
}

# Pins that a net finally drives, through any buffers
# Each sink is an instance and pin, or port NAME for an output port.
set net_sinks {}
proc sinks_of {net} {
    set key [$net getId]
    if {[dict exists $::net_sinks $key]} {
        return [dict get $::net_sinks $key]
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[sinks_of [$output getNet]]
        } else {
            lappend sinks [list [plain_name $inst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    dict set ::net_sinks $key $sinks
    return $sinks
}

# Driver of a net, back through any buffers: an instance and pin, or port NAME
proc driver_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list [plain_name $inst] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
}

proc unit_of {name} {
    if {[regexp {^(g_slice\[\d+\]\.u_(intake|disp|cm))\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Groups
# A cell counts once. A cell fed from an input port, through any buffers, is a port cell. Otherwise
# a cell whose pins are all scan inputs fed from a flop's QN is a scan cell, and any other is
# functional, with its receiving unit the one that holds most of its functional pins. A cell
# that feeds scan inputs and functional pins together counts as functional and is listed in the
# shared count, since its delay is there for either.
set groups {port scan functional}
set counts {}
set types {}
set units {}
set ports {}
set shared 0
set spanning 0
set unclassified {}
foreach inst $hold_cells {
    set name [plain_name $inst]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {![is_buffer $inst] || $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        lappend unclassified "$name ([[$inst getMaster] getName]): not a connected buffer"
        continue
    }
    set driver [driver_of [$input getNet]]
    set sinks [sinks_of [$output getNet]]
    if {$driver eq {} || $sinks eq {}} {
        lappend unclassified "$name: no driver or no load"
        continue
    }
    set scan_pins 0
    set unit_pins {}
    foreach sink $sinks {
        lassign $sink sink_inst pin
        if {$pin eq "SI"} {
            incr scan_pins
        } else {
            dict incr unit_pins [expr {$sink_inst eq "port" ? "output port" : [unit_of $sink_inst]}]
        }
    }
    if {[lindex $driver 0] eq "port"} {
        set group port
        dict incr ports [regsub {\[\d+\]$} [lindex $driver 1] {}]
    } elseif {$scan_pins == [llength $sinks]} {
        if {[lindex $driver 1] ne "QN"} {
            lappend unclassified "$name: scan inputs fed from [join $driver /]"
            continue
        }
        set group scan
    } else {
        set group functional
        if {$scan_pins > 0} {
            incr shared
        }
        if {[dict size $unit_pins] > 1} {
            incr spanning
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $unit_pins] 0]
        dict incr units $unit
    }
    dict incr counts $group
    dict incr types "$group [[$inst getMaster] getName]"
}

# Report
set total [llength $hold_cells]
set report [open $report_file w]
puts $report "database $final_db"
puts $report [format "hold cells %d of %d placed cells (%.1f%%), %d at the top level and %d inside units" \
    $total $placed [expr {100.0 * $total / $placed}] $top_level [expr {$total - $top_level}]]
puts $report ""
foreach group $groups {
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    puts $report [format "%-12s %6d  %5.1f%%" $group $count [expr {100.0 * $count / $total}]]
}
puts $report ""
puts $report "by cell type"
foreach key [lsort [dict keys $types]] {
    puts $report [format "  %-40s %6d" $key [dict get $types $key]]
}
puts $report ""
puts $report "functional, by receiving unit"
foreach unit [lsort -dictionary [dict keys $units]] {
    puts $report [format "  %-24s %6d" $unit [dict get $units $unit]]
}
puts $report "  $spanning cells reach pins in more than one unit, $shared also feed scan inputs"
puts $report ""
puts $report "port, by input port"
foreach port [lsort -dictionary [dict keys $ports]] {
    puts $report [format "  %-24s %6d" $port [dict get $ports $port]]
}
if {$unclassified ne {}} {
    puts $report ""
    puts $report "unclassified [llength $unclassified]"
    foreach line [lrange $unclassified 0 19] {
        puts $report "  $line"
    }
}
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
if {$unclassified ne {}} {
    error "[llength $unclassified] of $total hold cells could not be classified"
}
