source [file join [file dirname [info script]] .. flow setup.tcl]

# An ECO round on the routed database, as 1.0's hold rounds are: setup
# repair at SS or hold repair in one mode at FF, timed on the extracted
# wires, then only what it touched is placed and routed again.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
read_sdc $::env(ECO_SDC)
if {$::env(ECO_MODE) eq "shift"} {
  hold_scan_inputs
}

# Sign-off holds every pin to the slew limit, scan enable pins too, which
# both modes' constraints hold constant. The design round sets scan_en free
# so that its nets are repaired.
if {$::env(ECO_REPAIR) eq "design"} {
  unset_case_analysis [get_ports scan_en]
}
wire_settings
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::flow_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_FROM).spef
}
set block [ord::get_db_block]

# places of the 1.0 layout's cells
set start {}
set channel [open $::env(ECO_SNAPSHOT)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    dict set start [lindex $line 1] [lrange $line 3 5]
  }
}
close $channel

# cells and net pins before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Repair runs with the 1.0 cells that still stand at their 1.0 places
# locked, because it otherwise pushes some of them aside by a site to make
# room. Between the passes of a setup round they may change threshold,
# which keeps their place.
proc lock_start {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start $name]
        && [dict get $::start $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
switch $::env(ECO_REPAIR) {
  setup {
    foreach pass {1 2} {
      set locked [lock_start]
      repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
      unlock $locked
      repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap
    }
  }
  design {
    # The patch hangs new flops on scan enable nets that had room, and the
    # placer spread them, so some of those nets have long wires.
    set locked [lock_start]
    repair_design
    unlock $locked
  }
  hold {
    set locked [lock_start]
    repair_hold $::env(ECO_HOLD_MARGIN)
    unlock $locked
  }
}

# Cells of the same place and width as before are locked while the others
# are legalized. A change of threshold alone keeps the pins, so its nets
# keep their wires.
proc width {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}
set status {}
set changed {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $cells $name]} {
    dict set changed $name 1
    continue
  }
  set old [dict get $cells $name]
  if {[lrange $old 1 end] ne [lrange $now 1 end] || [width [lindex $old 0]] != [width [lindex $now 0]]} {
    dict set changed $name 1
  } else {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {[lindex $old 0] ne [lindex $now 0]} {
      regsub {_ASAP7_75t_\w+$} [lindex $old 0] {} old_cell
      regsub {_ASAP7_75t_\w+$} [lindex $now 0] {} new_cell
      if {$old_cell ne $new_cell} {
        dict set changed $name 1
      }
      incr resized
    }
  }
}
detailed_placement
dict for {name old} $status {
  [$block findInst $name] setPlacementStatus $old
}
puts "eco round: [dict size $changed] cells added, moved or sized, $resized resized in place"

# nets whose pins changed, or sit on a changed cell, are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set again [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set again 1
    }
  }
  if {$again} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco round: $touched nets routed again"
set congestion $::env(REPORTS_DIR)/$::env(ECO_TO)_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(ECO_TO)
