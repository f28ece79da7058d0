source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 1_floorplan
wire_settings
set_dont_use $::env(DONT_USE_CELLS)

# first placement, to stitch the chains by location
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every port that switches gets a buffer of its own, placed with the rest.
buffer_ports -inputs -outputs

# timing-driven placement from there
global_placement -incremental -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# clock structure
# The root muxes go to their clock pins, and the regional gates to the hub
# at the centre of the die, each beside the flop that registers its enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc move_to {inst x y} {
  global core dbu
  set x [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, round($x)))}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - 2 * $dbu, round($y)))}]
  $inst setLocation $x $y
}
proc enable_register {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    return [enable_register [$inst findITerm A]]
  }
}
foreach {clock mux} {core_clk u_core_clk_mux link_clk u_link_clk_mux fabric_clk u_fabric_clk_mux} {
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach cell {u_mux u_sel_inv} {
    move_to [$block findInst $mux.$cell] $x $y
  }
}
set die [$block getDieArea]
set hub_x [expr {([$die xMin] + [$die xMax]) / 2}]
set hub_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {region dx dy} {link -1 -1 buf 1 -1 txn -1 1 dma 1 1} {
  set gate [$block findInst u_gate_$region.u_icg]
  set x [expr {$hub_x + $dx * 2 * $dbu}]
  set y [expr {$hub_y + $dy * $dbu}]
  move_to $gate $x $y
  move_to [enable_register [$gate findITerm ENA]] [expr {$x + $dx * 3 * $dbu}] $y
}

# Each SRAM's clock gate stands beside the macro's clock pin, on the side
# that faces the pins, with the register of its enable next to it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives [$inst getName]/clk"
  }
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? -1 : 1}]
  set x [expr {$dx < 0 ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  move_to $gate $x $y
  move_to [enable_register [$gate findITerm ENA]] [expr {$x + $dx * 3 * $dbu}] $y
}

# repair and legalize
# test_mode is a constant under both modes' constraints, which hides its
# slew from repair, so it is repaired with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the stage fails on an unconstrained endpoint or a cell off its supplies
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# Spare flops have the clock tied low until a fix, so their clock pins are
# taken out of the list of unclocked registers, and only theirs.
set kept {}
set spare_clocks 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+(spare_\S+)/CLK$} $line -> name]} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr spare_clocks
      continue
    }
  }
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    continue
  }
  if {[string trim $line] ne ""} {
    lappend kept $line
  }
}
puts "spare flops with the clock tied low: $spare_clocks"
if {[llength $kept]} {
  puts [join $kept "\n"]
  error "timing setup is incomplete"
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
if {[llength $unpowered]} {
  error "[llength $unpowered] cells with a supply pin unconnected, such as [lindex $unpowered 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] report.tcl]
report_stage 2_place
save_stage 2_place
