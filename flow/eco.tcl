source [file join [file dirname [info script]] setup.tcl]

# An ECO round on a routed database: hold repair in one mode, timed on
# the extracted wires, then only what it touched is placed and routed again.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
# wires ahead of the constraints, as in the stage report
foreach corner $::flow_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_FROM).spef
}
read_sdc $::env(ECO_SDC)
if {$::env(ECO_MODE) eq "shift"} {
  hold_scan_inputs
}
wire_settings
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# cells as they stand before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)

# Cells that the edits left alone are locked while the new and resized ones
# are legalized, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [set net [$iterm getNet]] ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(ECO_TO)
