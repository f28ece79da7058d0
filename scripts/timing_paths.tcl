source [file join [file dirname [info script]] .. flow setup.tcl]

# Setup paths of one layout at the slow corner, written as JSON for
# scripts/timing_paths.py: the worst path to every endpoint within
# PATHS_SLACK_MAX ps. The layout is timed on its extracted wires where
# PATHS_SPEF names them, else on placement estimates with ideal clocks.
read_def $::env(PATHS_DEF)
set wires estimated
set ::clock_tree_built 0
if {$::env(PATHS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef -corner slow $::env(PATHS_SPEF)
  set wires extracted
}
read_sdc $::env(PATHS_SDC)
if {$::env(PATHS_MODE) eq "shift"} {
  hold_scan_inputs
}
wire_settings
if {$wires eq "extracted"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK_MAX) -sort_by_slack -format json
}
set channel [open $::env(PATHS_JSON) w]
puts $channel $text
close $channel

set channel [open $::env(PATHS_JSON).summary w]
set cells [get_cells * -filter "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL*"]
puts $channel [format "mode %s\nwires %s\nwns %.3f\ntns %.3f\ncells %d" $::env(PATHS_MODE) $wires \
  [worst_slack -max] [total_negative_slack -max] [llength $cells]]
close $channel
