source [file join [file dirname [info script]] setup.tcl]

# timing of a routed stage in one mode at one corner, on its extracted
# wires; with REPORT_STRICT set, any setup or hold miss fails the stage
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
# The wires are read ahead of the constraints, whose port delays count from
# the registers' mean clock arrival as extracted, as sign-off reads them.
read_spef -corner $::flow_corners $::env(RESULTS_DIR)/$stage.spef
read_sdc $::env(REPORT_SDC)
if {$mode eq "shift"} {
  hold_scan_inputs
}
wire_settings
set_propagated_clock [all_clocks]

if {$mode eq "func" && $::flow_corners eq "slow"} {
  source [file join [file dirname [info script]] report.tcl]
  report_stage $stage
  report_clocks $stage
}
set channel [open $::env(REPORTS_DIR)/${stage}_${mode}_$::flow_corners.rpt w]
puts $channel [format "%s %s: setup wns %.1f, hold wns %.1f" $mode $::flow_corners [worst_slack -max] [worst_slack -min]]
close $channel
if {[info exists ::env(REPORT_STRICT)] && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
  error "$mode timing of $stage at $::flow_corners: setup wns [worst_slack -max], hold wns [worst_slack -min]"
}
