# Distance from every register to the nearest spare-cell module, held to the spares' reach

source [file join [file dirname [info script]] .. flow clos_sch setup.tcl]
set placed_db [setting PLACED_DB $build_dir/3_place.odb]
set distance_file [setting SPARE_DISTANCES $build_dir/spare_distance.tsv]
set reach 25.0

read_db $placed_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Modules
# A module's place is the mean centre of its cells, named spare_<module>_<kind>_<n>.
set sums [dict create]
set spare_cells 0
set spare_area 0.0
set unused_flops 0
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_([^_]+)_} $name -> module]} {
        lassign [centre $inst] x y
        if {[dict exists $sums $module]} {
            lassign [dict get $sums $module] count sum_x sum_y
        } else {
            lassign {0 0.0 0.0} count sum_x sum_y
        }
        dict set sums $module [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        incr spare_cells
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[unused_spare_flop $inst]} {
            incr unused_flops
        }
        continue
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend registers $inst
    }
}
set modules [dict create]
dict for {module sum} $sums {
    lassign $sum count sum_x sum_y
    dict set modules $module [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach module [lsort -dictionary [dict keys $modules]] {
    puts [format "module %-5s at (%.1f, %.1f) um, %d cells" $module {*}[dict get $modules $module] \
        [lindex [dict get $sums $module] 0]]
}
puts [format "spare modules: %d, %d cells, %.1f um2, %d unused spare flops" [dict size $modules] $spare_cells \
    $spare_area $unused_flops]
if {[dict size $modules] == 0 || [llength $registers] == 0} {
    puts "FAIL [dict size $modules] spare modules and [llength $registers] registers found"
    exit 1
}

# Distances
set out [open $distance_file w]
puts $out "register\tx_um\ty_um\tmodule\tdistance_um"
set worst -1.0
set over 0
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest {}
    set distance Inf
    dict for {module point} $modules {
        lassign $point mx my
        set candidate [expr {abs($x - $mx) + abs($y - $my)}]
        if {$candidate < $distance} {
            set distance $candidate
            set nearest $module
        }
    }
    puts $out [format "%s\t%.3f\t%.3f\t%s\t%.3f" [$inst getName] $x $y $nearest $distance]
    if {$distance > $reach} {
        incr over
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_line [format "%.1f um, %s at (%.1f, %.1f) to module %s" $distance [$inst getName] $x $y $nearest]
    }
}
close $out
puts "registers: [llength $registers], largest distance to a module $worst_line"
if {$over > 0} {
    puts "FAIL $over registers lie more than $reach um from every spare module"
    exit 1
}
puts "PASS every register within $reach um of a spare module"
