# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# die, core and keep-out, in dbu
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set keepout [list [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 3 / 4}] [$die yMin] \
    [$die xMax] [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 3}]]
  list $die $core $keepout
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
lassign [outline] die core keepout
lassign $keepout kx0 ky0 kx1 ky1

# outline and utilization
# Utilization is held at the floorplan, before placement adds buffers. The
# outline is given, so a netlist smaller than the one that sized it (register
# banks behind clock gates lose their enable multiplexers) fills less of it;
# only a fill above the target fails.
set core_area [expr {double([$core dx]) * [$core dy]}]
set cut_x [expr {max(0, min($kx1, [$core xMax]) - max($kx0, [$core xMin]))}]
set cut_y [expr {max(0, min($ky1, [$core yMax]) - max($ky0, [$core yMin]))}]
set usable [expr {$core_area - double($cut_x) * $cut_y}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / $usable}]
set detail [format "%.2f%% of the core less the keep-out at the %s, target %s%%" \
  $utilization $::env(CHECK_STAGE) $::env(CORE_UTILIZATION)]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  verdict [expr {$utilization <= $::env(CORE_UTILIZATION) + 0.5}] utilization $detail
} else {
  puts "note  utilization: $detail"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.5) < 0.005}] outline \
  [format "%.3f x %.3f um, width to height %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# keep-out
set inside {}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] {*}$keepout]} {
    lappend inside [$inst getName]
  }
}
verdict [expr {![llength $inside]}] "keep-out cells" \
  "[llength $inside] instances in the keep-out [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlap [$row getBBox] {*}$keepout]} {
    incr rows
  }
}
verdict [expr {$rows == 0}] "keep-out rows" "$rows rows reach into the keep-out"
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set covered 1
  }
}
verdict $covered "keep-out placement blockage" "a hard blockage covers the keep-out"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer {M1 M2 M3 M4} { expr {$layer in $blocked ? [continue] : $layer} }]
verdict [expr {![llength $open_layers]}] "keep-out routing blockage" "layers below M5 left open: [join $open_layers]"
set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getBottomLayer]
      } else {
        set layer [[$box getBlockVia] getBottomLayer]
      }
      if {[$layer getName] in {M1 M2 M3 M4} && [overlap $box {*}$keepout]} {
        lappend wires [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlap $box {*}$keepout]} {
      lappend wires [$net getName]
    }
  }
}
verdict [expr {![llength $wires]}] "keep-out wires" "[llength $wires] wires below M5 in the keep-out [lrange [lsort -unique $wires] 0 4]"

# pin sides
proc side {bterm} {
  lassign [outline] die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set beside 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    link_* { set want west }
    axi_* - cmd_* - irq - fabric_* { set want north }
    core_* - scan_* - test_mode { set want south }
    default { set want unknown }
  }
  set have [side $bterm]
  if {$have ne $want} {
    lappend wrong "$name $have"
  } elseif {$want eq "south"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMax] > $kx0 || [$box xMin] < $kx0 - 30 * [$block getDbUnitsPerMicron]} {
      lappend wrong "$name not within 30 um west of the keep-out"
    }
  }
}
verdict [expr {![llength $wrong]}] "pin sides" "[llength $wrong] pins off their side [lrange $wrong 0 4]"

# macros
# The side of a macro that holds its signal pins, from their placed shapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {0 0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lset sums 0 [expr {[lindex $sums 0] + ([$pin xMin] + [$pin xMax]) / 2.0}]
    lset sums 1 [expr {[lindex $sums 1] + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {([lindex $sums 0] / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set y [expr {([lindex $sums 1] / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($x) > abs($y)} {
    return [expr {$x < 0 ? "west" : "east"}]
  }
  return [expr {$y < 0 ? "south" : "north"}]
}
set banks {}
set caches {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram_256x128 { lappend caches $inst }
  }
}

# A macro against an edge of the core stands at most half a micron from it.
# The south row stands one halo and one spare group, 2.16 um, above the
# core's edge, so that its channels open at both ends.
set near [expr {[$block getDbUnitsPerMicron] / 2}]
set south_row [expr {[$core yMin] + round(2.16 * [$block getDbUnitsPerMicron])}]
set south {}
set east {}
foreach bank $banks {
  set box [$bank getBBox]
  if {abs([$box yMin] - $south_row) <= $near && [$box xMax] <= $kx0} {
    lappend south [list [$box xMin] $bank]
  } elseif {[$box xMin] >= $kx0 && [$box yMin] >= $ky1} {
    lappend east [list [$box yMin] [$box xMin] $bank]
  }
}
verdict [expr {[llength $south] == 4 && [llength $east] == 4}] "bank places" \
  "[llength $south] banks 2.16 um above the south edge west of the keep-out, [llength $east] up the east edge above it"
set faces {}
foreach {first second} [lsort -integer -index 0 $south] {
  lappend faces [pin_side [lindex $first 1]] [pin_side [lindex $second 1]]
}
verdict [expr {$faces eq {east west east west}}] "south bank pairs" "pins face $faces, west to east"

# Each east pair is two banks side by side, the eastern one against the
# core's edge.
set faces {}
set flush 1
foreach {first second} [lsort -integer -index 0 $east] {
  lassign [lsort -integer -index 1 [list $first $second]] west east_bank
  if {[lindex $west 0] != [lindex $east_bank 0]
      || abs([[[lindex $east_bank 2] getBBox] xMax] - [$core xMax]) > $near} {
    set flush 0
  }
  lappend faces [pin_side [lindex $west 2]] [pin_side [lindex $east_bank 2]]
}
verdict [expr {$flush && $faces eq {east west east west}}] "east bank pairs" \
  "pins face $faces, south to north, each pair against the east edge"

set cache [lindex $caches 0]
set box [$cache getBBox]
set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
verdict [expr {[llength $caches] == 1 && abs([$box yMax] - [$core yMax]) <= $near && $offset < 0.1 && [pin_side $cache] eq "west"}] "trb cache" \
  [format "against the north edge, %.1f%% of the width off centre, pins %s" [expr {100 * $offset}] [pin_side $cache]]

# scan chains
# Each chain is traced from scan_in through buffers and inverter pairs to
# scan_out, and each flop's domain by its clock pin back through buffers,
# gates and root muxes.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { return [clock_port [$inst findITerm CLK]] }
      AO22* { return [clock_port [$inst findITerm A1]] }
      BUF* - INV* - HB* - CKINV* { return [clock_port [$inst findITerm A]] }
    }
  }
  return ""
}
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} { return 1 }
      }
    }
  }
  return 0
}
if {$::env(CHECK_STAGE) ne "placed"} {
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
set domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 link_clk 7 fabric_clk}
set chained {}
dict for {index domain} $domains {
  set problems {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set previous ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      if {[reaches_port $net "scan_out\[$index\]"]} {
        break
      }
      lappend problems "[llength $loads] scan inputs after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $chained $inst]} {
      lappend problems "loops back to [$inst getName]"
      break
    }
    dict set chained $inst $index
    incr length
    if {[set clock [clock_port [$inst findITerm CLK]]] ne $domain} {
      lappend problems "[$inst getName] on '$clock'"
    }
    if {$previous ne "" && [string match *stage1_q* [$previous getName]]
        && [$inst getName] ne [string map {stage1_q stage2_q} [$previous getName]]} {
      lappend problems "[$previous getName] is followed by [$inst getName]"
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$previous ne "" && [string match *stage1_q* [$previous getName]]} {
    lappend problems "ends on the first stage [$previous getName]"
  }
  verdict [expr {![llength $problems] && $length > 0}] "scan chain $index" \
    "$length flops on $domain[expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]"
}
set unchained {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match SDFH* $cell]
    continue
  }
  if {[string match SDFH* $cell] && ![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
  if {[string match DFFHQN* $cell]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $unchained] && ![llength $plain]}] "scan coverage" \
  "[dict size $chained] flops in chains, [llength $unchained] scan flops outside them, [llength $plain] registers without scan, and $spare_flops spare scan flops on no chain"
set unreached 0
set gates 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    incr gates
  }
  if {[regexp {^(SDFH|ICG)} $cell] && ![string match spare_* [$inst getName]] && [clock_port [$inst findITerm SE]] ne "scan_en"} {
    incr unreached
  }
}
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict [expr {$unreached == 0 && $fanout <= 64}] "scan enable tree" \
  "scan_en drives $fanout pins, and $unreached test enables of scan flops and of the $gates clock gates lie off its buffer tree"

# routing layers
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] "signal layers" \
  "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [$net getName] [[$box getTechLayer] getName] 1
      }
    }
  }
}
set mesh [lmap net {VDD VSS} {
  expr {[dict exists $supply_layers $net M8] && [dict exists $supply_layers $net M9] ? [continue] : $net}
}]
verdict [expr {![llength $high] && ![llength $mesh]}] "supply layers" \
  "[llength $high] signal pins above M7, supplies without an M8 and M9 mesh: [join $mesh]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
