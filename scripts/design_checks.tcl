set stage $::env(CHECK_STAGE)
set checks $::env(CHECK_ITEMS)
set utilization_target 52.0
set utilization_tolerance 0.5
set slvt_limit 32.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failed 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts [format "%-4s  %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $::stage $text]
}
proc note {text} {
  puts [format "%-4s  %-9s %s" note $::stage $text]
}

# keep-out
# The PLL's corner is the south-east quarter of the die's width and third of
# its height, whatever the rows and blockages of the floorplan.
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [list [expr {[$die xMin] + [$die dx] * 3.0 / 4}] [$die yMin] \
  [$die xMax] [expr {[$die yMin] + [$die dy] / 3.0}]]
lassign $keepout kx0 ky0 kx1 ky1
proc inside {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}
}
proc box_inside {box} {
  inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A spoiled run first moves a cell into the keep-out and routes a short M2
# wire with a via there, so that the check is seen to fail.
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
  set x [expr {round(($kx0 + $kx1) / 2)}]
  set y [expr {round(($ky0 + $ky1) / 2)}]
  [$block findInst u_gate_buf.u_icg] setLocation $x $y
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create [odb::dbNet_create $block keepout_spoil]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 5 * $dbu}] $y
  $encoder addTechVia [$tech findVia VIA23]
  $encoder end
}

proc physical_only {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

# utilization over the core less the keep-out
# Cells, taps and macros count, and filler and decap cells do not.
if {"utilization" in $checks} {
  set cut_x [expr {max(0, min($kx1, [$core xMax]) - max($kx0, [$core xMin]))}]
  set cut_y [expr {max(0, min($ky1, [$core yMax]) - max($ky0, [$core yMin]))}]
  set usable [expr {double([$core dx]) * [$core dy] - $cut_x * $cut_y}]
  set used 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      set flavor other
    }
    dict incr counts $flavor
  }
  set utilization [expr {100 * $used / $usable}]
  set text [format "utilization %.2f%% of %.1f um2 (the core less the keep-out)" $utilization [expr {$usable / $dbu / $dbu}]]
  # The outline was sized at RTL freeze and is given since, so a netlist
  # smaller than the one that sized it fills less of it: only a fill above
  # the target fails.
  if {$stage eq "floorplan"} {
    verdict [expr {$utilization <= $utilization_target + $utilization_tolerance}] \
      "$text, at most $utilization_target% at the floorplan"
  } else {
    note $text
  }

  set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set mix [join [lmap flavor {R L SL other} {
    expr {[dict exists $counts $flavor] ? "$flavor [dict get $counts $flavor]" : [continue]}
  }] ", "]
  set text [format "SLVT %.1f%% of %d cells (%s)" $share $cells $mix]
  if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    verdict [expr {$cells > 0 && $share <= $slvt_limit}] "$text, at most $slvt_limit%"
  } else {
    note $text
  }
}

if {"keepout" ni $checks} {
  exit [expr {$failed > 0}]
}

# cells in the keep-out
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [box_inside [$inst getBBox]]} {
    lappend cells [$inst getName]
  }
}
verdict [expr {![llength $cells]}] [format "%d cells in the keep-out %.2f %.2f %.2f %.2f um%s" \
  [llength $cells] {*}[lmap value $keepout { expr {$value / $dbu} }] \
  [expr {[llength $cells] ? ", such as [lrange $cells 0 2]" : ""}]]

# wires and vias below M5 in the keep-out
# Routed wires are decoded segment by segment, each widened by half its
# layer's width at both ends.
proc low {layer} {
  expr {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] < 5}
}
proc via_inside {via x y} {
  if {![low [$via getBottomLayer]]} {
    return 0
  }
  set box [$via getBBox]
  inside [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}
set crossing {}
set shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set hit 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[low $layer] && [box_inside $box]} {
        set hit 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set layer NULL
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      incr shapes
      switch $opcode \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set point {}
        } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {[low $layer]} {
            set half [expr {[$layer getWidth] / 2}]
            lassign [expr {[llength $point] ? $point : [list $x $y]}] px py
            if {[inside [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                  [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]} {
              set hit 1
            }
          }
          set point [list $x $y]
        } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
          set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          if {[llength $point] && [via_inside $via {*}$point]} {
            set hit 1
          }
          set layer [$decoder getLayer]
        } $odb::dbWireDecoder_RECT {
          # The patch's offsets cannot be read from Tcl, so a patch counts
          # as a layer width around its point.
          if {[llength $point] && [low $layer]} {
            lassign $point x y
            set size [$layer getWidth]
            if {[inside [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]]} {
              set hit 1
            }
          }
        }
    }
  }
  if {$hit} {
    lappend crossing [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[low [$box getTechLayer]] && [box_inside $box]} {
        lappend crossing "pin [$bterm getName]"
      }
    }
  }
}
verdict [expr {$shapes > 0 && ![llength $crossing]}] [format "%d nets or pins below M5 in the keep-out, of %d wire shapes read%s" \
  [llength $crossing] $shapes [expr {[llength $crossing] ? ", such as [lrange $crossing 0 2]" : ""}]]

exit [expr {$failed > 0}]
