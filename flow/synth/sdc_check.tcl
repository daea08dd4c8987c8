# One mode's SDC on the synthesized netlist at the slow corner, ideal clocks, no wire load

source [file dirname [info script]]/../lib/kit.tcl

set top clos_sch
set mode $::env(MODE)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# The kit's Liberty has output pins with timing groups, which the timer ignores.
suppress_message STA 1212
foreach lef [kit_lefs] {
    read_lef $lef
}
foreach lib [kit_cell_libs SS] {
    read_liberty $lib
}
read_liberty [kit_sram_lib]
read_verilog $out/$top.v
link_design $top

# Constraints
# Every message while the SDC is read fails the check, because each one is a name that matched
# nothing or a command that the timer ignored.
utl::teeStringBegin
read_sdc constraints/${top}_$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
    error "$mode: the SDC did not read cleanly"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register unclocked in shift. The check lifts that one case analysis to judge the constraints
# rather than this limit of the timer.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Setup checks
utl::teeStringBegin
check_setup -verbose
set problems [utl::teeStringEnd]

proc slack_line {label} {
    set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
    set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
    set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]
    return [format "%-34s setup WNS %8s TNS %11s   hold WNS %7s TNS %10s" \
        $label $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Slack as synthesized
set report $out/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set as_synthesized [slack_line "as synthesized"]

# Slack once high-fanout nets are buffered
# Synthesis buffers nothing across a unit's boundary, so the reset and the phase strobes each
# drive thousands of pins from one gate. Gain-based buffering, with no placement yet, shows what
# the logic itself leaves.
set_dont_use $kit_dont_use
repair_design -pre_placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/timing_${mode}_buffered.rpt
set buffered [slack_line "after pre-placement buffering"]

set summary [open $out/sdc_check_$mode.rpt w]
puts $summary "mode $mode, corner SS, ideal clocks, no wire load (ps)"
puts $summary $as_synthesized
puts $summary $buffered
puts $summary "check_setup: [expr {[string trim $problems] eq {} ? {clean} : {FAILED}}]"
puts -nonewline $summary $problems
close $summary

if {[string trim $problems] ne ""} {
    error "$mode: check_setup found unconstrained or unclocked paths"
}
