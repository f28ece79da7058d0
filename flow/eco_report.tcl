source [file join [file dirname [info script]] setup.tcl]

# functional timing of the database after the ECO, which fails the stage on
# any setup or hold miss
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/5_eco.odb
read_sdc $::env(SDC_FILE)
wire_settings
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

source [file join [file dirname [info script]] report.tcl]
report_stage 5_eco
report_clocks 5_eco
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error "functional timing after the ECO: setup wns [worst_slack -max], hold wns [worst_slack -min]"
}
