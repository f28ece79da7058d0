source [file join [file dirname [info script]] setup.tcl]

# timing of the database after the ECO in one mode, which fails the stage
# on any setup or hold miss
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/5_eco.odb
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_MODE) eq "shift"} {
  hold_scan_inputs
}
wire_settings
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

if {$::env(REPORT_MODE) eq "func"} {
  source [file join [file dirname [info script]] report.tcl]
  report_stage 5_eco
  report_clocks 5_eco
} else {
  set channel [open $::env(REPORTS_DIR)/5_eco_shift.rpt w]
  puts $channel "shift mode on the routed wires: setup wns [format %.1f [worst_slack -max]], hold wns [format %.1f [worst_slack -min]]"
  close $channel
}
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error "$::env(REPORT_MODE) timing after the ECO: setup wns [worst_slack -max], hold wns [worst_slack -min]"
}
