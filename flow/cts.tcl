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

# The core_clk tree is the deepest, so scan_clk reaches its root mux from the
# root buffer of the scan_clk tree, past the buffers that the tree builder
# put in front of it, each of which adds to scan_clk's insertion delay. The
# input climbs to the net of the buffer that the port drives, whatever else
# hangs on the nets in between, and a buffer left without loads goes.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set scan_input [[$block findInst u_core_clk_mux.u_mux] findITerm B1]
while {[set buffer [driver_of [set net [$scan_input getNet]]]] ne ""
       && [string match BUF* [[$buffer getMaster] getName]]
       && [driver_of [set upstream [[$buffer findITerm A] getNet]]] ne ""} {
  set name [$buffer getName]
  $scan_input disconnect
  $scan_input connect $upstream
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "scan_clk into u_core_clk_mux: $name removed"
  } else {
    puts "scan_clk into u_core_clk_mux: past $name"
  }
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
