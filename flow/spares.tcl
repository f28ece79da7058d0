# spare cell groups, fixed in place before placement
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {25 * $dbu}]
set grid_rows [expr {22 * $dbu}]
set grid_step [expr {44 * $dbu}]
set shift_limit [expr {3 * $dbu}]
set sample_step [expr {1 * $dbu}]
set pin_band [expr {round(4.2 * $dbu)}]

# group width: the longest of its four rows
# Placement pads every cell by a site on either side, so two sites stand
# between the spares and at either end of a row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_gap [expr {2 * $site_width}]
set row_widths [lrepeat $spare_rows $cell_gap]
foreach {kind name count row} $spare_cells {
  lset row_widths $row [expr {[lindex $row_widths $row] + $count * ([[$db findMaster $name] getWidth] + $cell_gap)}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# rows by height, each with its free spans
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# places that no group may take
# the keep-out and the soft blockages at its corner
set closed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the channel of each facing pair of macros and the band in front of a
# lone macro's pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr left
    } else {
      incr right
    }
  }
  expr {$left > $right ? "west" : "east"}
}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] < 4 * $pin_band} {
      set partner $other
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < 4 * $pin_band} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    if {$side eq "east"} {
      lappend closed [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_band}] [$box yMax]]
    } else {
      lappend closed [list [expr {[$box xMin] - $pin_band}] [$box yMin] [$box xMin] [$box yMax]]
    }
    continue
  }
  set other_box [$partner getBBox]
  set x0 [expr {min([$box xMax], [$other_box xMax])}]
  set x1 [expr {max([$box xMin], [$other_box xMin])}]
  set y0 [expr {max([$box yMin], [$other_box yMin])}]
  set y1 [expr {min([$box yMax], [$other_box yMax])}]
  lappend closed [list $x0 $y0 $x1 $y1]
}

# free spans of every row, less the cells placed so far and the closed places
proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}
proc cut_spans {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span s0 s1
    if {![overlaps $s0 $s1 $x0 $x1]} {
      lappend kept $span
      continue
    }
    if {$s0 < $x0} {
      lappend kept [list $s0 $x0]
    }
    if {$x1 < $s1} {
      lappend kept [list $x1 $s1]
    }
  }
  return $kept
}
set free {}
foreach y $row_ys {
  set spans {}
  foreach row [dict get $rows $y] {
    lappend spans [lrange $row 0 1]
  }
  foreach box $closed {
    lassign $box x0 y0 x1 y1
    if {[overlaps $y [expr {$y + $row_height}] $y0 $y1]} {
      set spans [cut_spans $spans $x0 $x1]
    }
  }
  dict set free $y $spans
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {[overlaps $y [expr {$y + $row_height}] [$box yMin] [$box yMax]]} {
      dict set free $y [cut_spans [dict get $free $y] [$box xMin] [$box xMax]]
    }
  }
}

# the free place for a group nearest to a point, within a limit, as the
# index of its lowest row and its left edge; the row's site grid holds
proc free_at {y x0 x1} {
  foreach span [dict get $::free $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
proc nearest_place {x y limit} {
  global row_ys row_height group_width spare_rows rows
  set best ""
  set best_distance [expr {$limit + 1}]
  set half_height [expr {$spare_rows * $row_height / 2}]
  for {set index 0} {$index + $spare_rows <= [llength $row_ys]} {incr index} {
    set bottom [lindex $row_ys $index]
    if {[lindex $row_ys [expr {$index + $spare_rows - 1}]] != $bottom + ($spare_rows - 1) * $row_height} {
      continue
    }
    set dy [expr {abs($bottom + $half_height - $y)}]
    if {$dy > $limit} {
      continue
    }
    set site [lindex [dict get $rows $bottom] 0 3]
    set origin [lindex [dict get $rows $bottom] 0 0]
    set span [expr {($limit - $dy) / $site}]
    set centre [expr {$origin + round(($x - $group_width / 2 - $origin) / double($site)) * $site}]
    for {set step 0} {$step <= $span} {incr step} {
      foreach left [list [expr {$centre - $step * $site}] [expr {$centre + $step * $site}]] {
        set distance [expr {$dy + abs($left + $group_width / 2 - $x)}]
        if {$distance >= $best_distance} {
          continue
        }
        set fits 1
        for {set row 0} {$row < $spare_rows} {incr row} {
          if {![free_at [lindex $row_ys [expr {$index + $row}]] $left [expr {$left + $group_width}]]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set best [list $index $left]
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
  }
  return $best
}

# one group: its cells side by side on four rows, the inputs on its ties
set groups {}
proc add_group {index left} {
  global block db spare_cells spare_rows row_ys row_height group_width groups rows
  set group [format spare_g%02d [llength $groups]]
  set low [odb::dbNet_create $block ${group}_lo]
  set high [odb::dbNet_create $block ${group}_hi]
  set xs [lrepeat $spare_rows [expr {$left + $::cell_gap}]]
  set counts {}
  foreach {kind name count row} $spare_cells {
    set master [$db findMaster $name]
    set y [lindex $row_ys [expr {$index + $row}]]
    for {set n 0} {$n < $count} {incr n} {
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient [lindex [dict get $rows $y] 0 2]
      $inst setLocation [lindex $xs $row] $y
      $inst setPlacementStatus FIRM
      lset xs $row [expr {[lindex $xs $row] + [$master getWidth] + $::cell_gap}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie_lo" && $pin eq "L"} {
          $iterm connect $low
        } elseif {$kind eq "tie_hi" && $pin eq "H"} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [lindex $row_ys [expr {$index + $row}]]
    dict set ::free $y [cut_spans [dict get $::free $y] $left [expr {$left + $group_width}]]
  }
  set x [expr {$left + $group_width / 2}]
  set y [expr {[lindex $row_ys $index] + $spare_rows * $row_height / 2}]
  lappend groups [list $group $x $y]
}

# the staggered grid
set skipped 0
set line 0
for {set y [expr {[$core yMin] + $grid_rows / 2}]} {$y < [$core yMax] + $grid_rows / 2} {incr y $grid_rows} {
  set offset [expr {$line % 2 ? $grid_step / 2 : 0}]
  for {set x [expr {[$core xMin] + $grid_rows / 2 + $offset}]} {$x < [$core xMax] + $grid_step / 2} {incr x $grid_step} {
    # points past the core's edge move onto it
    set place [nearest_place [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}] $shift_limit]
    if {$place eq ""} {
      incr skipped
    } else {
      add_group {*}$place
    }
  }
  incr line
}
set grid_groups [llength $groups]

# more groups where a row is still out of reach, each at the free place
# that reaches the most of the samples left
proc distance_to {place x y} {
  global row_ys row_height spare_rows group_width
  lassign $place index left
  expr {abs($left + $group_width / 2 - $x) + abs([lindex $row_ys $index] + $spare_rows * $row_height / 2 - $y)}
}
proc nearest_group {x y} {
  set best ""
  foreach group $::groups {
    set distance [expr {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
# Samples stand a step apart from the first site's centre to the last one's,
# so a cell's centre lies within half a step of one, and that half step is
# kept in hand.
set unreached {}
set reach [expr {$reach - $sample_step / 2}]
foreach y $row_ys {
  foreach row [dict get $rows $y] {
    lassign $row x0 x1 orient site
    set last [expr {$x1 - $site / 2}]
    set sample_y [expr {$y + $row_height / 2}]
    for {set x [expr {$x0 + $site / 2}]} {$x < $last + $sample_step} {incr x $sample_step} {
      set x [expr {min($x, $last)}]
      if {[nearest_group $x $sample_y] > $reach} {
        lappend unreached [list $x $sample_y]
      }
    }
  }
}
set probe_step [expr {4 * $dbu}]
while {[llength $unreached]} {
  lassign [lindex $unreached 0] x y
  set best ""
  set best_count 0
  for {set dx -$reach} {$dx <= $reach} {incr dx $probe_step} {
    for {set dy [expr {abs($dx) - $reach}]} {$dy <= $reach - abs($dx)} {incr dy $probe_step} {
      set place [nearest_place [expr {$x + $dx}] [expr {$y + $dy}] [expr {$probe_step / 2}]]
      if {$place eq "" || [distance_to $place $x $y] > $reach} {
        continue
      }
      set count 0
      foreach sample $unreached {
        if {[distance_to $place {*}$sample] <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $place
        set best_count $count
      }
    }
  }
  if {$best eq ""} {
    set best [nearest_place $x $y $reach]
  }
  if {$best eq ""} {
    error "no place for a spare group within [expr {$reach / $dbu}] um of the row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  add_group {*}$best
  set left {}
  foreach sample $unreached {
    if {[distance_to $best {*}$sample] > $reach} {
      lappend left $sample
    }
  }
  set unreached $left
}

global_connect
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spare groups: %d (%d on the grid, %d added for reach; %d grid points without room), %d cells, %.1f um2" \
  [llength $groups] $grid_groups [expr {[llength $groups] - $grid_groups}] $skipped $count $area]
