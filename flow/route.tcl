source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 3_cts
wire_settings
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# global route, with a quarter of each layer's tracks held back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

# repair on routed wire estimates
# Slews keep a tenth in hand, as extracted wires come out a little slower.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# detailed route on M2 to M7, then fill
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 4_route
