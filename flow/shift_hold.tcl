source [file join [file dirname [info script]] setup.tcl]

# hold in shift mode
# Functional repair leaves the paths that only shift mode times: crossings
# between the functional clocks, which scan_clk makes synchronous, and the
# scan enable tree.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/3_cts.odb
read_sdc $::env(SHIFT_SDC_FILE)

hold_scan_inputs

wire_settings
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_hold $::env(HOLD_SLACK_MARGIN)
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $::env(REPORTS_DIR)/3_cts_shift.rpt w]
puts $channel "shift mode: setup wns [format %.1f [worst_slack -max]], hold wns [format %.1f [worst_slack -min]], tns [format %.1f [total_negative_slack -min]]"
close $channel
save_stage 3_cts
