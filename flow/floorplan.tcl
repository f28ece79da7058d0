source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# area to place, with every register already counted as its scan flop
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[set twin [scan_twin $master]] ne ""} {
    set master $twin
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

# Every row ends in two taps and holds one more every other tap distance,
# so the taps' area follows the outline.
set tap_area [area_um2 [$db findMaster $::env(TAP_CELL_NAME)]]
set tap_distance 25

# outline
# The die is 1.5 times as wide as it is tall, with the core inset by eight
# rows. Utilization counts cells, taps and macros over the core less the
# keep-out, which takes the south-east quarter of the width and third of the
# height.
set aspect 1.5
set margin [expr {8 * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
proc usable_area {height} {
  global aspect margin
  set width [expr {$aspect * $height}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set keepout [expr {($width / 4 - $margin) * ($height / 3 - $margin)}]
  expr {$core - $keepout}
}
proc taps_area {height} {
  global aspect margin tap_area tap_distance row_height
  set rows [expr {($height - 2 * $margin) / $row_height}]
  set width [expr {$aspect * $height - 2 * $margin}]
  expr {$rows * ($width / (2 * $tap_distance) + 2) * $tap_area}
}
set low 20.0
set high 2000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2}]
  set need [expr {($cell_area + $macro_area + [taps_area $height]) / $utilization}]
  if {[usable_area $height] < $need} {
    set low $height
  } else {
    set high $height
  }
}

# Since RTL freeze the height is given, and the sizing above only reports.
if {[info exists ::env(DIE_HEIGHT)]} {
  puts [format "outline sized for %.0f%% at a height of %.3f um, given %.3f um" \
    $::env(CORE_UTILIZATION) [snap $high $row_height] $::env(DIE_HEIGHT)]
  set high $::env(DIE_HEIGHT)
}
set die_height [snap $high $row_height]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - [snap $margin $site_width]}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $cell_area $macro_area]

# keep-out for the PLL
# No rows, no cells and no wires below M5 in the south-east corner.
set keepout_left [expr {$core_left + floor(($die_width * 3 / 4 - $core_left) / $site_width) * $site_width}]
set keepout_top [expr {$core_bottom + ceil(($die_height / 3 - $core_bottom) / $row_height) * $row_height}]
set keepout [list [to_dbu $keepout_left] 0 [to_dbu $die_width] [to_dbu $keepout_top]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
# The row on top of the keep-out goes too, as its lower rail would lie on
# the keep-out's edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Wires that pass the keep-out crowd its north-west corner, where M2 and M4
# stop, so the placer leaves a band along the two edges that meet there to
# the repair buffers and the wires.
create_blockage -region [list [expr {$keepout_left - 4}] [expr {$keepout_top - 12}] $keepout_left [expr {$keepout_top + 6}]] -soft
create_blockage -region [list $keepout_left $keepout_top [expr {$keepout_left + 24}] [expr {$keepout_top + 6}]] -soft

# macro spacing
# Rows stop one halo short of every macro. A facing pair of banks keeps a
# channel for both wrappers' registers and five hold buffers on every macro
# input, filled to the placement density.
set row_halo [snap 1.08 $site_width]
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set density $::env(PLACE_DENSITY)
proc macro_registers {inst} {
  set registers {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    # registers on the pin's net, or behind one inverter or buffer
    set nets [list $net]
    foreach other [$net getITerms] {
      set cell [[[$other getInst] getMaster] getName]
      if {[string match {INV*} $cell] || [string match {BUF*} $cell]} {
        foreach pin [[$other getInst] getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] ni {POWER GROUND}} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    foreach pin_net $nets {
      foreach other [$pin_net getITerms] {
        set other_inst [$other getInst]
        if {[[$other_inst getMaster] isSequential] && ![[$other_inst getMaster] isBlock]
            && [[$other getMTerm] getName] in {D QN Q}} {
          dict set registers $other_inst 1
        }
      }
    }
  }
  set area 0.0
  foreach register [dict keys $registers] {
    set master [$register getMaster]
    if {[set twin [scan_twin $master]] ne ""} {
      set master $twin
    }
    set area [expr {$area + [area_um2 $master]}]
  }
  list $inputs $area [dict size $registers]
}
proc channel_width {inst edge} {
  global hold_buffer density row_halo site_width
  lassign [macro_registers $inst] inputs register_area
  puts [format "%s: %d inputs, %.1f um2 of registers" [$inst getName] $inputs $register_area]
  set fill [expr {5 * $inputs * [area_um2 $hold_buffer] + $register_area}]
  snap [expr {2 * ($fill / ($edge * $density) + $row_halo)}] $site_width
}

# macros by master, in order of instance name
set macros {}
foreach inst [$block getInsts] {
  dict set macros [[$inst getMaster] getName] [$inst getName] $inst
}
set banks [lmap name [lsort -dictionary [dict keys [dict get $macros fakeram_256x64]]] {
  dict get $macros fakeram_256x64 $name
}]
set caches [dict values [dict get $macros fakeram_256x128]]
# A macro's pins are tiny squares on M4, so each macro is moved to put
# them on the M4 tracks across the pin and on the M5 tracks along it, then
# in by whole track pitches where that pushes it past the core's edge.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set track_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
proc on_track {value tracks} {
  global track_pitch
  set offset [expr {($value - [lindex $tracks 0]) % $track_pitch}]
  expr {$offset > $track_pitch / 2 ? $track_pitch - $offset : -$offset}
}
proc place_at {inst x y orient} {
  global block m4_tracks m5_tracks track_pitch
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set pin [[$inst findITerm clk] getBBox]
  set dx [on_track [expr {([$pin xMin] + [$pin xMax]) / 2}] $m5_tracks]
  set dy [on_track [expr {([$pin yMin] + [$pin yMax]) / 2}] $m4_tracks]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  foreach {low high} [list [$core xMin] [$core xMax]] {
    while {[$box xMin] + $dx < $low} { incr dx $track_pitch }
    while {[$box xMax] + $dx > $high} { incr dx -$track_pitch }
  }
  foreach {low high} [list [$core yMin] [$core yMax]] {
    while {[$box yMin] + $dy < $low} { incr dy $track_pitch }
    while {[$box yMax] + $dy > $high} { incr dy -$track_pitch }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex [$inst getLocation] 0] + $dx}] [expr {[lindex [$inst getLocation] 1] + $dy}]
  $inst setPlacementStatus FIRM
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_sites [expr {ceil($bank_width / $site_width) * $site_width}]

# banks 0 to 3 along the south edge
# Two facing pairs end one clock entry short of the keep-out. In each pair
# the west bank is mirrored so that both face the channel between them, and
# the pairs stand two halos apart, as the banks' supply pins on M4 run to
# within 48 nm of their edges. The row stands one halo and one spare group
# above the core's edge, so that the channels open at both ends and the
# spare groups below them reach in.
set south_channel [channel_width [lindex $banks 0] $bank_height]
set south_row [expr {$core_bottom + $row_halo + $spare_rows * $row_height}]
set clock_entry [snap 10.8 $site_width]
set pair_width [expr {2 * $bank_sites + $south_channel}]
set pair_gap [expr {2 * $row_halo}]
set x [expr {$keepout_left - $clock_entry - 2 * $pair_width - $pair_gap}]
foreach {west east} [lrange $banks 0 3] {
  place_at $west $x $south_row MY
  place_at $east [expr {$x + $bank_sites + $south_channel}] $south_row R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# banks 4 to 7 up the east edge
# Two more facing pairs stand one above the other against the east edge and
# share the height above the keep-out with three equal gaps. Every macro
# stays upright: turned a quarter, its M4 pins would lie along an edge where
# each way in crosses the macro's own M4 obstruction.
set gap [expr {floor(($core_top - $keepout_top - 2 * $bank_height) / 3 / $row_height) * $row_height}]
set x [expr {$core_right - $pair_width}]
set y [expr {$keepout_top + $gap}]
foreach {west east} [lrange $banks 4 7] {
  place_at $west $x $y MY
  place_at $east [expr {$x + $bank_sites + $south_channel}] $y R0
  set y [expr {$y + $bank_height + $gap}]
}

# trb cache against the north edge just east of the centre, with its pins
# facing west toward the trb fetcher and the hub, and clear of the hub's
# gates at the centre
set cache [lindex $caches 0]
set cache_master [$cache getMaster]
set cache_width [expr {[$cache_master getWidth] / double($dbu)}]
set cache_height [expr {[$cache_master getHeight] / double($dbu)}]
set cache_left [expr {$die_width / 2 + 10}]
place_at $cache $cache_left [expr {$core_top - $cache_height}] R0

# Each macro must lie inside the core on the manufacturing grid, clear of
# the keep-out and of the others.
set core_box [$block getCoreArea]
set placed {}
foreach inst [concat $banks $caches] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "$name lies outside the core"
  }
  set grid [[$db getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  foreach other [concat [list $keepout] $placed] {
    if {[$box xMin] < [lindex $other 2] && [$box xMax] > [lindex $other 0]
        && [$box yMin] < [lindex $other 3] && [$box yMax] > [lindex $other 1]} {
      error "$name overlaps the keep-out or another macro"
    }
  }
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# pins
# Each release takes the place of the one before in the SoC, so every signal
# pin keeps the shape that the layout before gave it, as 1.1 placed them:
# link on the west, the fabric side on the north around the trb cache, and
# clocks, resets and scan of the core on the south beside the keep-out, with
# core_clk in the clock entry.
source [file join [file dirname [info script]] frozen_pins.tcl]
foreach pin $frozen_pins {
  lassign $pin name layer x0 y0 x1 y1
  if {[set bterm [$block findBTerm $name]] eq "NULL"} {
    error "no port $name for the pin of the release before"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin of the release before"
  }
}

# power grid, then the scan flops, which need its supply pins connected, and
# the spare groups
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] spares.tcl]

save_stage 1_floorplan
