set_thread_count $::env(NUM_CORES)
set step $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set work $::env(VIEW_WORK)

# kit and macro views at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corner [expr {$step eq "timing" ? $::env(VIEW_CORNER) : "SS"}]
switch $corner {
  SS { set libraries $::env(LIB_FILES) }
  TT { set libraries $::env(TYPICAL_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_LAYOUT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

switch $step {
  layout {
    # netlists, with and without supply pins
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_power.v

    # keep-out
    # The floorplan left an obstruction on M1 to M4 in the south-east corner
    # of the die, and nothing of the block lies there below M5.
    set die [$block getDieArea]
    set keepout ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set keepout $box
      }
    }
    if {$keepout eq ""} {
      error "no keep-out obstruction in the south-east corner of the die"
    }
    set dbu [$block getDbUnitsPerMicron]
    proc microns {value} {
      format %.3f [expr {$value / double($::dbu)}]
    }

    # The die less the keep-out, as rectangles in microns.
    set open {}
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
    lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1
    foreach {x0 y0 x1 y1} [list $dx0 $dy0 $kx0 $dy1  $kx1 $dy0 $dx1 $dy1  $kx0 $dy0 $kx1 $ky0  $kx0 $ky1 $kx1 $dy1] {
      if {$x1 > $x0 && $y1 > $y0} {
        lappend open [lmap value [list $x0 $y0 $x1 $y1] { microns $value }]
      }
    }
    set whole [list [lmap value [list $dx0 $dy0 $dx1 $dy1] { microns $value }]]
    puts "keep-out [lmap value [list $kx0 $ky0 $kx1 $ky1] { microns $value }] um"

    # abstract
    # The whole die is blocked on every layer that the block uses, and the
    # keep-out is then opened on every layer below M5 so that the PLL can sit
    # inside the outline. Cut layers are blocked as their metals are.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set channel [open $work/abstract.lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
      error "no obstruction section in the abstract"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]]
    set layers [lmap {match name} $layers { set name }]
    set top_level 0
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"
          && [[$layer getUpperLayer] getRoutingLevel] <= $top_level && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
    set obstructions "\n  OBS\n"
    foreach name $layers {
      set layer [$tech findLayer $name]
      switch [$layer getType] {
        ROUTING { set level [$layer getRoutingLevel] }
        CUT { set level [expr {[[$layer getUpperLayer] getRoutingLevel] - 1}] }
        default { set level 0 }
      }
      append obstructions "    LAYER $name ;\n"
      foreach rect [expr {$level < 5 ? $open : $whole}] {
        append obstructions "      RECT  [join $rect] ;\n"
      }
    }
    append obstructions "  END\n"
    # The pins' antenna areas are added in a step of their own.
    set channel [open $work/${design}_no_antenna.lef w]
    puts -nonewline $channel [string replace $text {*}$span $obstructions]
    close $channel
  }

  constraints {
    # Each mode's constraints as read on the final layout with its
    # parasitics, where the port budgets name their reference register.
    # The wires come first, as sign-off reads them, so that each reference
    # register is picked on the extracted clock arrivals.
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_spef $::env(VIEW_LAYOUT).spef
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/${design}_$mode.sdc
  }

  timing {
    # The views' constraints lack the outside drivers, which would otherwise
    # count into every arc from a clock pin.
    set ::clock_tree_built 1
    read_spef $::env(VIEW_LAYOUT).spef
    read_sdc $work/func_model.sdc
    set_propagated_clock [all_clocks]

    # The block is analysed with the sign-off's derates. The model writer
    # takes them into the setup and hold checks at the inputs but writes every
    # delay arc as if there were none, so the SoC must derate the instance's
    # delay arcs itself.
    write_timing_model -library_name ${design}_func_$corner -cell_name $design $view_dir/${design}_func_$corner.lib

    # worst setup and hold slack through every port, then through the port
    # and each clock that times it, which the view must reproduce when it is
    # read back
    # The ends are sorted by slack and also taken one clock at a time. Path
    # groups do not come in order of slack, and one group can hold the ends
    # of several clocks (the recovery checks of a reset that reaches two
    # synchronizers), which the view writes as a setup check on each clock.
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    proc port_slacks {object direction {clock ""}} {
      set slacks {}
      foreach delay {max min} {
        set options [list -path_delay $delay -sort_by_slack]
        if {$direction eq "input"} {
          lappend options -from $object
          if {$clock ne ""} {
            lappend options -to [get_clocks $clock]
          }
        } else {
          lappend options -to $object
          if {$clock ne ""} {
            lappend options -from [get_clocks $clock]
          }
        }
        set ends [find_timing_paths {*}$options]
        lappend slacks [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
      }
      return $slacks
    }
    set channel [open $work/ports_func_$corner.txt w]
    foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
      set object [get_ports $port]
      set direction [get_property $object direction]
      if {$direction ni {input output}} {
        continue
      }
      set fields [list $port $direction {*}[port_slacks $object $direction]]
      foreach clock $clocks {
        set slacks [port_slacks $object $direction $clock]
        if {$slacks ne {none none}} {
          lappend fields $clock {*}$slacks
        }
      }
      puts $channel [join $fields]
    }
    close $channel

    # port budgets at the block's pins
    # The model's checks and arcs count from the clock pins, so each budget
    # that counted from a clock's arrival at a reference register moves by that
    # arrival: inputs later and outputs earlier. Sign-off takes an input's
    # reference at its late arrival for setup and its early one for hold, with
    # no reconvergence credit, so inputs move by those. An output's check
    # also takes the credit for the clock path that its launch register
    # shares with the reference, which the model cannot see, so each output
    # moves by the reference's arrival with its own worst path's credit. In
    # the 1.3 layout the mean arrival alone left the FF view 12.7 ps off.
    # An output that no path reaches moves by the mean arrival.
    set arrival {}
    foreach clock [all_clocks] {
      dict set arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
    write_sdc $work/func_$corner.sdc
    set channel [open $work/func_$corner.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set uncertainty {}
    foreach line $lines {
      if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        dict set uncertainty "$clock $check" $value
      }
    }
    # the capture edge is the next one for setup and the same one for hold
    proc output_shift {port edge delay uncertainty} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $edge]
      if {![llength $ends]} {
        return ""
      }
      set end [lindex $ends 0]
      set clock [[$end target_clk_edge] clock]
      set edge_time [sta::time_sta_ui [[$end target_clk_edge] time]]
      set required [sta::time_sta_ui [$end data_required_time]]
      if {$edge eq "max"} {
        set edge_time [expr {$edge_time + [get_property $clock period]}]
        return [expr {$required - $edge_time + $uncertainty + $delay}]
      }
      return [expr {$required - $edge_time - $uncertainty + $delay}]
    }
    set references {}
    set budgets {}
    foreach line $lines {
      if {[string match "set_timing_derate *" $line]} {
        continue
      }
      if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> direction delay clock options reference ports]} {
        set edge [expr {[string match "*-max *" $options] ? "max" : "min"}]
        if {$direction eq "input"} {
          set shift [get_property [get_pins $reference] arrival_${edge}_rise]
          dict set references "$clock $edge" $shift
          set delay [expr {$delay + $shift}]
        } else {
          set port [lindex [regexp -inline {get_ports \{([^\}]*)\}} $ports] 1]
          set check [expr {$edge eq "max" ? "setup" : "hold"}]
          set shift [output_shift $port $edge $delay [dict get $uncertainty "$clock $check"]]
          if {$shift eq ""} {
            set shift [dict get $arrival $clock]
          }
          set delay [expr {$delay - $shift}]
        }
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" $direction $delay $clock $options $ports]
      }
      lappend budgets $line
    }
    set channel [open $view_dir/${design}_func_$corner.sdc w]
    puts $channel "# port budgets of ${design}_func_$corner.lib at corner $corner, with the sign-off's derates"
    dict for {name time} $arrival {
      puts $channel [format "# mean arrival of %s %.1f ps" $name $time]
    }
    dict for {key time} $references {
      puts $channel [format "# %s arrival of %s at its input reference register %.1f ps" \
                       [expr {[lindex $key 1] eq "max" ? "late" : "early"}] [lindex $key 0] $time]
    }
    puts $channel [join $budgets \n]
    close $channel

    # the same model without derates, which the read-back compares
    unset_timing_derate
    write_timing_model -library_name ${design}_func_${corner}_underated -cell_name $design $work/${design}_func_${corner}_underated.lib
  }

  default {
    error "unknown step $step"
  }
}
