# tclsh clock_summary.tcl SECTION.data...
# One table of every mode and corner from the clock report's sections.
set clocks {}
set gates {}
set levels {}
set shares {}
foreach file $argv {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      clock {
        lassign $line - mode corner clock root region flops srams mean earliest latest skew note
        dict set clocks [list $mode $clock $root $region] $corner [list [expr {$flops + $srams}] $latest $skew $note]
      }
      gate {
        lassign $line - mode corner gate region slack arrival flops share
        dict set gates [list $mode $gate $region] $corner [list $slack $arrival $flops $share]
      }
      level {
        lassign $line - mode corner kind root region count flops srams slack arrival worst
        dict set levels [list $mode $kind $root $region] $corner [list $count $flops $srams $slack $worst]
      }
      share {
        lassign $line - mode corner gated all share
        dict set shares $mode $corner [list $gated $all $share]
      }
    }
  }
  close $channel
}
set corners {SS FF}

puts "insertion delay and skew, late arrivals with the 5% derate, in ps"
puts [format "%-6s %-11s %-11s %-20s %6s  %9s %7s  %9s %7s  %s" mode clock root region sinks \
  "SS insert" "SS skew" "FF insert" "FF skew" note]
foreach key [lsort [dict keys $clocks]] {
  lassign $key mode clock root region
  set sinks ""
  set note ""
  set cells {}
  foreach corner $corners {
    if {[dict exists $clocks $key $corner]} {
      lassign [dict get $clocks $key $corner] sinks latest skew mark
      lappend cells [format %.1f $latest] [format %.1f $skew]
      if {$mark ne ""} {
        set note $mark
      }
    } else {
      lappend cells - -
    }
  }
  puts [format "%-6s %-11s %-11s %-20s %6s  %9s %7s  %9s %7s  %s" $mode $clock $root $region $sinks {*}$cells $note]
}

puts ""
puts "regional gates: enable slack against the gate's own clock arrival, in ps"
puts [format "%-6s %-13s %-20s %8s %8s  %9s %9s  %9s %9s" mode gate region flops share "SS slack" "SS clock" "FF slack" "FF clock"]
foreach key [lsort [dict keys $gates]] {
  lassign $key mode gate region
  set cells {}
  foreach corner $corners {
    if {[dict exists $gates $key $corner]} {
      lassign [dict get $gates $key $corner] slack arrival flops share
      lappend cells [format %.1f $slack] [format %.1f $arrival]
    } else {
      lappend cells - -
    }
  }
  puts [format "%-6s %-13s %-20s %8d %7.1f%%  %9s %9s  %9s %9s" $mode $gate $region $flops $share {*}$cells]
}

dict for {mode by_corner} $shares {
  lassign [dict get $by_corner [lindex [dict keys $by_corner] 0]] gated all share
  puts [format "%s: %d of %d core_clk flops behind a regional gate, %.1f%%" $mode $gated $all $share]
}

puts ""
if {![dict size $levels]} {
  puts "no clock gates below the regional gates"
} else {
  puts "gates below the regional gates: worst enable slack against the gate's own clock arrival, in ps"
  puts [format "%-6s %-9s %-11s %-20s %6s %6s %6s  %9s %9s  %s" mode level root region gates flops srams "SS slack" "FF slack" "worst gate"]
}
foreach key [lsort [dict keys $levels]] {
  lassign $key mode kind root region
  set cells {}
  set worst_slack ""
  set worst_gate ""
  foreach corner $corners {
    if {![dict exists $levels $key $corner]} {
      lappend cells -
      continue
    }
    lassign [dict get $levels $key $corner] count flops srams slack gate
    if {$slack eq ""} {
      lappend cells unconstrained
      continue
    }
    lappend cells [format %.1f $slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_gate $gate
    }
  }
  puts [format "%-6s %-9s %-11s %-20s %6d %6d %6d  %9s %9s  %s" $mode $kind $root $region $count $flops $srams {*}$cells $worst_gate]
}
