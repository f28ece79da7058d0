# hold in shift mode on the routed wires
# The shift-mode repair before routing works from placement estimates, and
# input ports, whose minimum delay is zero against scan_clk, came out a few
# ps short of hold at FF once routed. The scan enable is left free, as in
# that repair, so that gated registers stay timed.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set channel [open $::env(REPORTS_DIR)/5_eco_shift.rpt w]
puts $channel "shift mode after the edits, on the routed wires: setup wns [format %.1f [worst_slack -max]], hold wns [format %.1f [worst_slack -min]]"
close $channel
