set mode $::env(CHECK_MODE)
set view_dir $::env(CHECK_VIEWS)
set design $::env(DESIGN_NAME)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$view_dir/${design}_$mode.sdc"}]

set failed 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $::mode constraints  $text"
}

# final netlist with its parasitics at SS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/$design.spef

# The hand-off copy must stand alone, so a file that still calls on the
# sign-off procedures fails here even where they could be found.
set channel [open $sdc]
set text [read $channel]
close $channel
set calls [regexp -all -line -inline {^[ \t]*(?:source|at_mean_arrival|mean_clock_arrival)\M.*$} $text]
verdict [expr {![llength $calls]}] "[file tail $sdc] is plain SDC[expr {[llength $calls] ? ", not: [string trim [lindex $calls 0]]" : ""}]"
if {[catch {read_sdc $sdc} message]} {
  verdict 0 "[file tail $sdc] reads: $message"
  exit 1
}
verdict 1 "[file tail $sdc] reads on the final netlist"

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
verdict [expr {[info exists unannotated]}] "[file tail $view_dir/$design.spef] annotates the netlist, [expr {[info exists unannotated] ? $unannotated : "?"}] drivers without parasitics"

# Every register shows two clocks through its root mux to the timer's check
# of multiple clocks, with the project's own constraints too, so that check
# is left out. In shift mode the timer passes no edge through a clock gate
# whose test enable is held at 1, so the registers behind the regional gates
# have no clock there and unconstrained endpoints are not counted.
set checks {-no_clock -loops -generated_clocks}
if {$mode ne "shift"} {
  lappend checks -unconstrained_endpoints
}
with_output_to_variable problems {
  check_setup -verbose {*}$checks
}
set problems [string trim $problems]
verdict [expr {$problems eq ""}] "check_setup clean[expr {$problems eq "" ? "" : ": [join [lrange [split $problems \n] 0 5] {, }]"}]"

puts [format "note  $mode constraints  worst setup %.1f ps, worst hold %.1f ps at SS, derated, with the view's parasitics" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
exit [expr {$failed > 0}]
