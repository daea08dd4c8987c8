# clos_sch synthesis at the slow corner

yosys -import
source [file dirname [info script]]/../lib/kit.tcl

set top clos_sch
set out $::env(SYNTH_DIR)

# Cell views
foreach lib [kit_cell_libs SS] {
    read_liberty -lib $lib
}
read_liberty -lib [kit_sram_lib]

# RTL
read_slang --top $top --keep-hierarchy --ignore-assertions -j $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units keep their own module, so that every cell name carries the instance path that the
# floorplan groups by. Leaf modules (arbiters, synchronizers, wrappers) fold into their unit.
set units {notice_intake im_dispatcher cm_stage config_builder pass_pipe ring_node cell_timer}
foreach module [tee -q -s result.string select -list-mod *] {
    set base [lindex [split $module \$] 0]
    if {$base ni $units} continue
    set name $base
    if {[regexp {g_slice\[(\d+)\]} $module -> index]} {
        set name ${base}_$index
    }
    yosys rename $module $name
    chtype -map $module $name
    setattr -mod -set keep_hierarchy 1 $name
}

# Generic synthesis
synth -top $top -flatten -noabc

# Register names
# Each flop takes the name of the net it drives, which signoff's equivalence matches against the RTL.
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use [concat {*}[lmap cell $kit_dont_use {list -dont_use $cell}]]
dfflibmap -liberty [lindex [kit_cell_libs SS LVT] end] {*}$dont_use
opt -purge
setundef -zero

# Gates
# The flow's speed script (rounds of &if and &nf, then buffering and sizing on ABC's own timer)
# leaves the most slack before placement. Yosys's default script, given the period, left the
# counter read-modify-write path short of it.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
set abc_libs {}
foreach lib [kit_cell_libs SS] {
    lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr {*}$abc_libs {*}$dont_use

# Netlist clean-up
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
check -assert -mapped

# Reports
tee -o $out/stat.rpt stat -top $top {*}$abc_libs -liberty [kit_sram_lib]
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
