# clos_sch physical settings, read by every stage and by the floorplan check

set design clos_sch
set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file normalize $flow_dir/../..]
source $repo_dir/flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir [setting PNR_DIR $repo_dir/build/$design]
set netlist [setting SYNTH_NETLIST $build_dir/synth/$design.v]
set sdc_file [setting FUNC_SDC $repo_dir/constraints/${design}_func.sdc]
set pin_order_file $flow_dir/pin_order.tsv
set thread_count [setting THREADS 8]

# Kit views that the kit update replaces
# The 1 GHz grade is built on the updated kit, so its RC estimates and extraction rules come from
# the kit-update folder (its banned cells are added in kit.tcl).
set rc_estimates [setting RC_ESTIMATES $kit_dir/setRC.tcl]
set rcx_rules [setting RCX_RULES $kit_dir/rcx_patterns.rules]

# Views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $kit_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}]
set sram_master fakeregfile_64x64
set sram_lef $kit_dir/lef/$sram_master.lef

# Floorplan
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set start_utilization 0.47
set die_aspect 1.5
# The outline was sized from the first synthesis at the starting utilization. It is now fixed, because
# the chip's bump map and both neighbours' pin order are built around it.
set die_sites 3630
set die_rows 484
# The core meets the die's north and south edges and leaves 0.216 um free on the west and east. A
# north margin must be a multiple of 2.16 um to keep the rows on the M2 grid and the macro pins on M4
# tracks, a south one a whole number of rows, and the west one a multiple of 0.108 um, the step at
# which the sites meet the M1 and M3 tracks.
set core_margin_x 0.216
set core_margin_south 0.0
set core_margin_north 0.0
set slice_count 8
set sram_path {g_slice\[*\].u_intake.u_ram.u_sram}

# The macro's M4 pins sit at 0.108 + 0.096n um from its edge and the M4 tracks at 0.012 + 0.048m um
# from the die origin, so a macro mirrored about x and flush with the core top only lands its pins
# on tracks when the core top is 0.024 um above a multiple of 0.048 um.
set m4_track_offset 0.012
set m4_track_pitch 0.048
set sram_pin_offset 0.108

# Keep-outs
# Rows are cut this far from each macro's pin and south edges. Beyond the halo a strip along the
# pin side and the rows under the macro are fenced off at placement and kept for the hold buffers
# that the SRAM inputs will need.
set sram_halo_x 1.08
set sram_halo_y 1.08
# Strips 80 sites wide keep the hold buffers of each SRAM's inputs inside the strip, out of the
# crowded pocket beside slice 0's SRAM.
set hold_strip_width 4.32
set hold_strip_depth 1.08
set tap_distance 25

# Pins
# The pass-through band runs from just below the macro band down to a fraction of the height under it.
set pass_gap 2.16
set pass_floor 0.35
set south_middle_width 8.0
set ring_span 13.5

# Fences
# The pass-through columns are filled to 45% only, which leaves room for the pass-through input hold
# chains and output buffers beside their flops instead of 50 um away.
set pass_column_density 0.45
set ring_density 0.5
set intake_density 0.6
set slice_channel 2.16

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# Placement
set place_density 0.62
set cell_padding 1

# Speed grade
# These defaults are the 900 MHz product's. A grade's own file sets what differs.
set resizable_flops {}
# The core reset synchronizer's first stage takes its clock two tree levels above its leaf (see
# Early clock in cts.tcl). Its D input is the raw core_rst_n pin, whose shift-mode hold at FF and
# 555 ps bound at SS pull against each other. With the stage on its leaf the pin needs a delay
# buffer for hold, which leaves the bound about 9 ps, less than the kit update takes there. Two
# levels up, the net's driver stands 62 um from the stage with two other loads. One level up the
# slew at the stage is higher, as that net drives 17 loads.
set early_clock_registers {u_core_reset.first_stage* 2}
set leaf_gates {}
set leaf_gate_master ICGx1_ASAP7_75t_L
set leaf_gate_levels 0
set sram_clock_levels 0
set port_register_margin {}
set reset_pin_step 0
set setup_margin 0
set routed_setup_margin 0
set routed_hold_margin 2
set hold_cells {HB*xp67_ASAP7_75t_R}

# Floorplan check
# Bins of this size run down the pin side and along the south side of each macro.
set side_bin_width 5.0
set side_bin_height 7.0
set side_bin_limit 0.80
set pocket_limit 0.50

set grade [setting GRADE 900mhz]
if {$grade ne "900mhz"} {
    source $flow_dir/grade_$grade.tcl
}

# Hold repair
# The product frees the kit's RVT hold delay cells for this repair alone, which halves the hold cells.
# A grade may keep them out, and a hold cell is never placed where it would leave less than the
# setup margin.
proc repair_hold {hold_margin setup_margin} {
    if {$::hold_cells ne {}} {
        unset_dont_use [get_lib_cells $::hold_cells]
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    if {$::hold_cells ne {}} {
        set_dont_use [get_lib_cells $::hold_cells]
    }
}

# Cells kept out of placement and repair. Scan flops are swapped in by odb and only a grade's
# resizable flops may change size.
proc apply_dont_use {} {
    set_dont_use $::kit_dont_use
    if {$::resizable_flops ne {}} {
        unset_dont_use [get_lib_cells $::resizable_flops]
    }
}

# Tcl-visible names never carry the netlist's escapes or hierarchy separators, so a path such as
# g_slice[3].u_intake matches whether synthesis kept the unit as a module or flattened it.
proc plain_name {inst} {
    return [string map {\\ {} / .} [$inst getName]]
}

proc insts_under {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# An unused spare flop is named spare_ and clocked from a tie cell. It is on no chain and no tree.
proc unused_spare_flop {inst} {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Area of a cell after scan insertion: a plain flop counts at the size of its scan twin
proc scan_area {master} {
    set name [$master getName]
    if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin_name]} {
        set twin [[$master getLib] findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc read_libraries {corner} {
    suppress_message STA 1212
    suppress_message ORD 2011
    foreach lib [kit_cell_libs $corner] {
        read_liberty $lib
    }
    read_liberty [kit_sram_lib]
}

# Core outline and the bands derived from it, in um
proc read_outline {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set ::core_lx [expr {[$core xMin] / $dbu}]
    set ::core_ly [expr {[$core yMin] / $dbu}]
    set ::core_ux [expr {[$core xMax] / $dbu}]
    set ::core_uy [expr {[$core yMax] / $dbu}]
    set ::die_ux [expr {[$die xMax] / $dbu}]
    set ::die_uy [expr {[$die yMax] / $dbu}]
    set ::slice_width [expr {($::core_ux - $::core_lx) / $::slice_count}]
    set master [[ord::get_db] findMaster $::sram_master]
    set ::sram_width [expr {[$master getWidth] / $dbu}]
    set ::sram_height [expr {[$master getHeight] / $dbu}]
    set ::sram_band_bottom [expr {$::core_uy - $::sram_height - $::sram_halo_y}]
    set ::pass_top [expr {$::sram_band_bottom - $::pass_gap}]
    set ::pass_bottom [expr {$::core_ly + $::pass_floor * ($::sram_band_bottom - $::core_ly)}]
}

# Boundary between slices 2m and 2m+1, where macro pair m stands, on the site grid
proc pair_boundary {pair} {
    set sites [expr {round((2 * $pair + 1) * $::slice_width / $::site_width)}]
    return [expr {$::core_lx + $sites * $::site_width}]
}
