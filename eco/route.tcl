source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_stage $::env(ECO_FROM)
wire_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cells and net pins of the start layout
set cells {}
set pins {}
set channel [open $::env(ECO_SNAPSHOT)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    cell { dict set cells [lindex $line 1] [lrange $line 2 5] }
    net { dict set pins [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# Nets whose pins changed since the start, or sit on a new, resized or
# moved cell, lose their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set now {}
  set moved 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend now $name/[[$iterm getMTerm] getName]
    if {[dict exists $changed $name]} {
      set moved 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend now [$bterm getName]
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort $now]} {
    lappend touched $net
  }
}

# global route of the changed nets, with the adjustment of the first route
set congestion $::env(REPORTS_DIR)/$::env(ECO_TO)_congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $congestion

# The report is written only where edges overflow, one entry an edge.
proc count_entries {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}
puts "eco route: [count_entries $congestion {^violation type:}] global route edges over capacity"

# detailed route
set violations $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $violations -verbose 1
puts "eco route: [count_entries $violations {^violation type:}] detailed route violations"

save_stage $::env(ECO_TO)
