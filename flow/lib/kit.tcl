# ASAP7 views shared by the flow stages

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Standard-cell Liberty of one corner (SS, TT or FF), LVT first. The first file read sets the
# units of every SDC (ps and fF), so this list must be read before the SRAM's view.
proc kit_cell_libs {corner {vts {LVT RVT SLVT}}} {
    set dir $::kit_dir/lib/NLDM
    set files {}
    foreach vt $vts {
        lappend files \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAM has a typical view only, used at every corner
proc kit_sram_lib {} {
    return $::kit_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Technology, cell and SRAM abstracts
proc kit_lefs {} {
    set dir $::kit_dir/lef
    return [list $dir/asap7_tech_1x_201209.lef \
        $dir/asap7sc7p5t_28_L_1x_220121a.lef \
        $dir/asap7sc7p5t_28_R_1x_220121a.lef \
        $dir/asap7sc7p5t_28_SL_1x_220121a.lef \
        $dir/fakeregfile_64x64.lef]
}

# Cells the design must never use. Flops and clock gates stay LVT, and the kit update bans SLVT
# flops. DFFHQx4 has no scan twin, FAx1 and the smallest majority cells are banned by the kit
# update, and the platform keeps its *xp* and *x1p* cells out to ease routing.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* ICG* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    FAx1_* MAJx2_*
}

# A design built on the updated kit never uses the cells that the update bans. The list comes from
# the kit-update folder (BANNED_CELLS), one cell a line.
if {[info exists ::env(BANNED_CELLS)] && $::env(BANNED_CELLS) ne ""} {
    set banned_file [open $::env(BANNED_CELLS)]
    set banned_list [split [string trim [read $banned_file]] \n]
    close $banned_file
    if {$banned_list eq ""} {
        error "$::env(BANNED_CELLS) lists no cell"
    }
    lappend kit_dont_use {*}$banned_list
}
