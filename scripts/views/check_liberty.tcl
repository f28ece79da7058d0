set corner $::env(CHECK_CORNER)
set view_dir $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set design $::env(DESIGN_NAME)
set library [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$view_dir/${design}_func_$corner.lib"}]
set underated $::env(CHECK_UNDERATED)
set tolerance 10.0

set failed 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  func $::corner liberty  $text"
}

# one-instance wrapper
# Its ports are the block's, as the routed netlist declares them.
set channel [open $view_dir/$design.v]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $channel
set names [lmap {direction range name} $declarations { set name }]
set wrapper [open $work/${design}_wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
foreach {direction range name} $declarations {
  puts $wrapper "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $wrapper "  $design u_$design ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $library
read_verilog $work/${design}_wrapper.v
link_design ${design}_wrapper
read_sdc $view_dir/${design}_func_$corner.sdc
verdict 1 "[file tail $library] times a wrapper of [llength $names] ports with [file tail $view_dir/${design}_func_$corner.sdc]"

# derate
# The view's checks carry the sign-off's derates and its delay arcs none, so
# the cell derates of the sign-off's constraints are set on the instance's
# delay arcs, as the SoC must set them.
set channel [open $::env(SDC_FILE)]
set derates [regexp -all -line -inline {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} [read $channel]]
close $channel
set derate {}
foreach {- edge value} $derates {
  dict set derate $edge $value
}
if {[dict size $derate] != 2} {
  verdict 0 "[file tail $::env(SDC_FILE)] gives the early and late cell derates, not: $derate"
  exit 1
}
set_timing_derate -early [dict get $derate early] -cell_delay [get_cells u_$design]
set_timing_derate -late [dict get $derate late] -cell_delay [get_cells u_$design]

with_output_to_variable problems {
  check_setup -verbose -no_clock -loops -generated_clocks
}
set problems [string trim $problems]
verdict [expr {$problems eq ""}] "check_setup clean[expr {$problems eq "" ? "" : ": [join [lrange [split $problems \n] 0 5] {, }]"}]"

# ports
# Every port that the final netlist times at this corner must be timed
# through the view, with setup and hold each within a few ps of the
# netlist's slack, and no other port may be. Each port is compared on its
# worst paths and again on those of each clock that times it. A bound that
# ignores clock latency (set_max_delay -ignore_clock_latency from a port)
# cannot be expressed by the view's checks, which count from the clock pin,
# so those ports are listed apart.
set channel [open $view_dir/${design}_func_$corner.sdc]
set latency_free {}
foreach line [split [string map [list "\\\n" " "] [read $channel]] \n] {
  if {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*?)( -to .*)?$} $line -> from]} {
    foreach {- port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      lappend latency_free $port
    }
  }
}
close $channel

# Ends are sorted by slack, as path groups do not come in order of slack.
# The netlist puts a reset's recovery checks on two clocks in one group, and
# the view has a setup check in each clock's group.
proc port_slacks {object clock} {
  set slacks {}
  foreach delay {max min} {
    set options [list -path_delay $delay -sort_by_slack]
    if {[get_property $object direction] eq "input"} {
      lappend options -from $object {*}[expr {$clock eq "" ? "" : [list -to [get_clocks $clock]]}]
    } else {
      lappend options -to $object {*}[expr {$clock eq "" ? "" : [list -from [get_clocks $clock]]}]
    }
    set ends [find_timing_paths {*}$options]
    lappend slacks [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
  }
  return $slacks
}

# reference: port, direction, worst setup and hold, then clock, setup and
# hold for each clock that times the port
set reference {}
set channel [open $::env(CHECK_PORTS)]
while {[gets $channel line] >= 0} {
  set clocks [dict create "" [lrange $line 2 3]]
  foreach {clock setup hold} [lrange $line 4 end] {
    dict set clocks $clock [list $setup $hold]
  }
  dict set reference [lindex $line 0] $clocks
}
close $channel
set view_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set missing {}
set extra {}
set worst_difference 0.0
set worst_port ""
set timed 0
set apart {}
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  if {![dict exists $reference $port]} {
    lappend extra $port
    continue
  }
  set expected_clocks [dict get $reference $port]
  foreach clock [lsort -unique [concat [dict keys $expected_clocks] $view_clocks]] {
    set slacks [expr {$clock eq "" || $clock in $view_clocks ? [port_slacks $object $clock] : {none none}}]
    set expected [expr {[dict exists $expected_clocks $clock] ? [dict get $expected_clocks $clock] : {none none}}]
    set name [string trim "$port $clock"]
    foreach slack $slacks expected $expected check {setup hold} {
      if {$expected eq "none" && $slack ne "none"} {
        lappend extra "$name $check"
      } elseif {$expected ne "none" && $slack eq "none"} {
        lappend missing "$name $check"
      } elseif {$expected ne "none" && $port in $latency_free && $check eq "setup"} {
        if {$clock eq ""} {
          lappend apart [format "%s %+.1f" $port [expr {$slack - $expected}]]
        }
      } elseif {$expected ne "none"} {
        incr timed
        if {abs($slack - $expected) > abs($worst_difference)} {
          set worst_difference [expr {$slack - $expected}]
          set worst_port "$name $check, [format %.1f $slack] against [format %.1f $expected]"
        }
      }
    }
  }
}
verdict [expr {![llength $missing]}] "[llength $missing] port checks that the netlist has and the view lacks[expr {[llength $missing] ? ", such as [lrange $missing 0 3]" : ""}]"
verdict [expr {![llength $extra]}] "[llength $extra] port checks in the view that the netlist lacks[expr {[llength $extra] ? ", such as [lrange $extra 0 3]" : ""}]"
verdict [expr {$timed > 0 && abs($worst_difference) <= $tolerance}] \
  [format "%d port checks within %.1f ps of the netlist's slack, worst %+.1f ps (%s)" $timed $tolerance $worst_difference $worst_port]

# The same model written without derates in the same session must have
# every setup and hold check lower and every delay arc equal.
proc liberty_tables {path} {
  set channel [open $path]
  set tables {}
  set pin ""
  set group ""
  set table ""
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set count 0
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group [dict create pin $pin index [incr count] related "" type "" early 0]
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*timing_type : (\w+)} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*sdf_cond :} $line]} {
      dict set group early 1
    } elseif {$group ne "" && $table eq "" && [regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
      set values {}
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      dict set tables [list {*}[dict values $group] $table] $values
      set table ""
    } elseif {$table ne ""} {
      lappend values {*}[regexp -all -inline {[-0-9.e]+} [regsub -all {values|template_\d+} $line ""]]
    } elseif {$group ne "" && [regexp {^\s*\}} $line]} {
      set group ""
    }
  }
  close $channel
  return $tables
}
set derated_tables [liberty_tables $library]
set plain_tables [liberty_tables $underated]
set check_count 0
set check_lower {}
set least_rise ""
set most_rise ""
set delay_count 0
set delay_differ {}
dict for {key values} $plain_tables {
  lassign $key port - related type early table
  set name "$port $type $table[expr {$early ? " early" : ""}]"
  set check [regexp {^(setup|hold)_} $type]
  set delay [regexp {^(cell_(rise|fall)|(rise|fall)_transition)$} $table]
  if {![dict exists $derated_tables $key]} {
    if {$check} {
      lappend check_lower "$name missing"
    } elseif {$delay} {
      lappend delay_differ "$name missing"
    }
    continue
  }
  set differences [lmap derated [dict get $derated_tables $key] plain $values { expr {$derated - $plain} }]
  if {$check} {
    incr check_count
    set least [tcl::mathfunc::min {*}$differences]
    set most [tcl::mathfunc::max {*}$differences]
    if {$least <= 0} {
      lappend check_lower "$name [format %+.2f $least]"
    }
    set least_rise [expr {$least_rise eq "" ? $least : min($least_rise, $least)}]
    set most_rise [expr {$most_rise eq "" ? $most : max($most_rise, $most)}]
  } elseif {$delay} {
    incr delay_count
    if {[tcl::mathfunc::max {*}[lmap difference $differences { expr {abs($difference)} }]] > 0} {
      lappend delay_differ $name
    }
  }
}
if {[llength $check_lower] || !$check_count} {
  set detail ", not: [lrange $check_lower 0 3]"
} else {
  set detail [format ", by %.2f to %.2f ps" $least_rise $most_rise]
}
verdict [expr {$check_count > 0 && ![llength $check_lower]}] \
  "$check_count setup and hold tables lie above those written without derates$detail"
verdict [expr {$delay_count > 0 && ![llength $delay_differ]}] \
  "$delay_count delay and slew tables equal those written without derates, as the derate on the instance assumes[expr {[llength $delay_differ] ? ", not: [lrange $delay_differ 0 3]" : ""}]"

if {[llength $apart]} {
  puts "note  func $corner liberty  setup under set_max_delay -ignore_clock_latency, view against netlist in ps: $apart"
}
report_checks -path_delay min_max -group_path_count 1 -digits 1 -format end
exit [expr {$failed > 0}]
