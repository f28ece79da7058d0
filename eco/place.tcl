source [file join [file dirname [info script]] .. flow setup.tcl]

read_stage $::env(ECO_FROM)
set block [ord::get_db_block]
remove_fillers

# cells of the start layout
set cells {}
set channel [open $::env(ECO_SNAPSHOT)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    dict set cells [lindex $line 1] [lrange $line 2 5]
  }
}
close $channel

# Every cell that the patch left alone, by name, master, place and
# orientation, is locked; the others are placed.
set status {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst isPlaced]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend placed $inst
  }
}
puts "eco place: [llength $placed] cells to place"

# first location
# A cell starts at the centroid of the pins on its nets that already have a
# place, new cells of a cone after their neighbours.
proc centroid {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}
set core [$block getCoreArea]
set waiting [lmap inst $placed { expr {[$inst isPlaced] ? [continue] : $inst} }]
while {[llength $waiting]} {
  set later {}
  set located {}
  foreach inst $waiting {
    set at [centroid $inst]
    if {$at eq ""} {
      lappend later $inst
    } else {
      lappend located $inst $at
    }
  }
  if {![llength $located]} {
    error "[llength $later] new cells reach no placed cell, such as [[lindex $later 0] getName]"
  }
  foreach {inst at} $located {
    lassign $at x y
    $inst setLocation [expr {max([$core xMin], min([$core xMax], $x))}] [expr {max([$core yMin], min([$core yMax], $y))}]
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
set first {}
foreach inst $placed {
  dict set first [$inst getName] [$inst getLocation]
}

# spread
# Legalized from their first locations alone, the 8,910 cells of the 1.1
# patch piled up round their cones and left the global router 16,675 edges
# over. The placer spreads them first, among the locked cells, to the
# density of the first placement.
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# legalize
# New cells keep a site free on each side, as in the first placement. The
# padding is taken off again before the check, which 1.0's later cells,
# legalized without it, would fail.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# no locked cell may have moved
set moved {}
dict for {name old} $status {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lrange [dict get $cells $name] 1 2]} {
    lappend moved $name
  }
  $inst setPlacementStatus $old
}
if {[llength $moved]} {
  error "placement moved [llength $moved] locked cells, such as [lindex $moved 0]"
}

# displacement from the first location
set total 0.0
set worst 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $placed {
  lassign [dict get $first [$inst getName]] x y
  lassign [$inst getLocation] to_x to_y
  set distance [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
if {[llength $placed]} {
  puts [format "eco place: %d cells legalized, mean move %.2f um, largest %.2f um" \
    [llength $placed] [expr {$total / [llength $placed]}] $worst]
}

# clock leaves
# The patch hung each new flop on a clock leaf of its unit's gate by its
# first location. Once placed, a new flop takes the nearest leaf of the same
# gate with room, since sign-off found 219 clock pins over the slew limit on
# leaves that reached spread flops.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$driver getName]
    }
    set net $input
  }
}
set leaves {}
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  set driver [net_driver $net]
  if {$sinks == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  dict set leaves [$net getName] [list [tree_root $net] $x $y $sinks]
  set most [expr {max($most, $sinks)}]
}
set moved_leaves 0
foreach inst $placed {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} {
    continue
  }
  lassign [dict get $leaves [$net getName]] root
  lassign [$inst getLocation] fx fy
  set best [$net getName]
  lassign [dict get $leaves $best] - bx by
  set best_distance [expr {abs($bx - $fx) + abs($by - $fy)}]
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root x y sinks
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$leaf_root eq $root && $sinks < $most && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best ne [$net getName]} {
    $clock disconnect
    $clock connect [$block findNet $best]
    dict set leaves [$net getName] [lreplace [dict get $leaves [$net getName]] 3 3 [expr {[lindex [dict get $leaves [$net getName]] 3] - 1}]]
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    incr moved_leaves
  }
}
puts "eco place: $moved_leaves new flops moved to a nearer clock leaf, at most $most flops a leaf"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(ECO_TO)
