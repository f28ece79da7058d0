source [file join [file dirname [info script]] setup.tcl]

read_stage 2_place
wire_settings
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated as M5, on which most of the trees run, and
# not with the platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# trees
# SLVT buffers throughout keep the longest core_clk branch, from the south
# pin to the north-west corner, within the insertion budget.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr root_only

# The trunk's first buffer stands in the clock entry, 12 um north of the
# root mux. Left to the tree builder it was placed up to 29 um west, in the
# channel of the east bank pair, which put 16 ps on every core_clk sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux [$block findInst u_core_clk_mux.u_mux]
set first ""
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set first [$iterm getInst]
  }
}
if {$first eq "" || ![string match BUF* [[$first getMaster] getName]]} {
  error "no buffer after the core_clk root mux"
}
lassign [$mux getLocation] mux_x mux_y
$first setLocation $mux_x [expr {$mux_y + 12 * $dbu}]
puts "clock trunk: [$first getName] moved to the clock entry"
estimate_parasitics -placement

# trunk
# The core_clk nets that every regional gate shares, from the root mux at
# the south pin to the hub, form the trunk. They get double width and
# spacing on M6 and M7.
proc clock_path {iterm} {
  set nets {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [string match AO22* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [lindex [lmap pin [[$driver getInst] getITerms] {
      expr {[$pin isInputSignal] ? $pin : [continue]}
    }] 0]
  }
  return $nets
}
set block [ord::get_db_block]
set trunk_nets {}
foreach gate {u_gate_link u_gate_buf u_gate_txn u_gate_dma} {
  set path [clock_path [[$block findInst $gate.u_icg] findITerm CLK]]
  set trunk_nets [expr {[llength $trunk_nets] ? [lmap net $trunk_nets { expr {$net in $path ? $net : [continue]} }] : $path}]
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets"

# Every core_clk register lies behind the trunk, but the tree builder sizes
# its buffers by their load alone (a BUFx8 on the run to the hub, 58 ps), so
# they take the root buffer's cell, which is 14 ps faster there.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [[$inst getMaster] getName] ne $::env(CTS_ROOT_BUF)} {
      puts "clock trunk: [$inst getName] from [[$inst getMaster] getName] to $::env(CTS_ROOT_BUF)"
      replace_cell $inst $::env(CTS_ROOT_BUF)
    }
  }
}
estimate_parasitics -placement

# scan_clk branches
# In shift mode scan_clk reaches every register through the three root
# muxes. The link and fabric trees are shallower than core_clk's, so their
# scan_clk branches get delay cells until all three end together.
proc mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc shift_arrival {root clock} {
  set mux [get_pins $root.u_mux/A1]
  set scan [get_pins $root.u_mux/B1]
  expr {[get_property $scan arrival_max_rise] + [mean_arrival $clock] - [get_property $mux arrival_max_rise]}
}

# scan_clk tree
# The tree builder takes the three root muxes for scan_clk's only sinks and
# places its buffers freely: in the 1.5 layouts its root buffer stood 30 um
# from the pin and the fabric branch ran back to the pin before it went
# north. Its buffers are replaced by a root buffer at the pin, which drives
# u_core_clk_mux directly since the core_clk tree is the deepest, and by a
# chain of root buffers along a set route to each of the other two muxes,
# 72 um apart on the trunk's wide wires.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set scan_net [$block findNet scan_clk]
set scan_loads {}
set scan_buffers {}
set pending [list $scan_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
set load_names [lsort [lmap iterm $scan_loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]]
if {$load_names ne {u_core_clk_mux.u_mux/B1 u_fabric_clk_mux.u_mux/B1 u_link_clk_mux.u_mux/B1}} {
  error "scan_clk reaches $load_names"
}
foreach iterm $scan_loads {
  $iterm disconnect
}
foreach inst $scan_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $scan_loads {
  $iterm connect $scan_net
}
puts "scan_clk tree: [llength $scan_buffers] buffers of the tree builder removed"

proc scan_buffer {mux name x y} {
  global block dbu
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins [get_pins $mux.u_mux/B1] \
    -buffer_name $name -net_name $name
  set iterm [[$block findInst $mux.u_mux] findITerm B1]
  set buffer [driver_of [$iterm getNet]]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$iterm getNet] setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [[[$buffer findITerm A] getNet] getName]
  return $buffer
}

set pin_box [lindex [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMax] / double($dbu) + 2.0}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) \
  -load_pins [get_pins {u_core_clk_mux.u_mux/B1 u_link_clk_mux.u_mux/B1 u_fabric_clk_mux.u_mux/B1}] \
  -buffer_name scan_clk_root -net_name scan_clk_root
set root [driver_of [[[$block findInst u_core_clk_mux.u_mux] findITerm B1] getNet]]
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus PLACED
[[$root findITerm Y] getNet] setSigType CLOCK

# The link route climbs past the south bank row before it turns west.
set bank_top 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lassign [[$inst getBBox] getBox] x0 y0 x1 y1
    if {$y0 < [[$block getDieArea] yMax] / 4 && $y1 > $bank_top} {
      set bank_top $y1
    }
  }
}
set turn_y [expr {$bank_top / double($dbu) + 10.0}]
set scan_stage 72.0
foreach mux {u_link_clk_mux u_fabric_clk_mux} {
  lassign [[$block findInst $mux.u_mux] getLocation] mux_x mux_y
  set mux_x [expr {$mux_x / double($dbu)}]
  set mux_y [expr {$mux_y / double($dbu)}]
  if {$mux eq "u_link_clk_mux"} {
    set points [list $root_x $root_y $root_x $turn_y $mux_x $turn_y $mux_x $mux_y]
  } else {
    set points [list $root_x $root_y $root_x $mux_y $mux_x $mux_y]
  }
  set legs {}
  set length 0.0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int(ceil($length / $scan_stage)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      set x $x1
      set y $y1
      if {$along <= $size} {
        set x [expr {$x0 + ($x1 - $x0) * $along / $size}]
        set y [expr {$y0 + ($y1 - $y0) * $along / $size}]
        break
      }
      set along [expr {$along - $size}]
    }
    scan_buffer $mux ${mux}_scan_$step $x $y
  }
  assign_ndr -ndr clock_trunk -net [[[[$block findInst $mux.u_mux] findITerm B1] getNet] getName]
  puts [format "scan_clk tree: %d buffers over %.0f um to %s" $count $length $mux]
}
estimate_parasitics -placement

set target [shift_arrival u_core_clk_mux core_clk]
set delay_cell $::env(CTS_DELAY_CELL)
foreach {root clock} {u_link_clk_mux link_clk u_fabric_clk_mux fabric_clk} {
  set step 0
  while {[set short [expr {$target - [shift_arrival $root $clock]}]] > 10 && $step < 12} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $root.u_mux/B1] \
      -buffer_name ${root}_scan_delay -net_name ${root}_scan_delay
    estimate_parasitics -placement
    incr step
  }
  puts [format "scan_clk into %s: %d delay cells, %.1f ps short of core_clk" $root $step $short]
}

if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}

# Port budgets count from the trees' mean arrival, so the constraints are
# read again now that the trees stand.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report.tcl]
report_stage 3_cts
report_clocks 3_cts
save_stage 3_cts
