# eight chains by location: 0 to 5 on core_clk, 6 on link_clk, 7 on fabric_clk
set block [ord::get_db_block]
set chains {core_clk {0 1 2 3 4 5} link_clk {6} fabric_clk {7}}

# scan flops by the clock port that reaches them
set domains [dict map {clock ports} $chains { list }]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains $clock]} {
    error "scan flops on an unknown clock: [llength [dict get $domains $clock]] on '$clock'"
  }
}

# A synchronizer's first stage is followed in its chain by its second, so
# that it drives nothing but that flop.
proc chain_units {insts} {
  set names [dict create]
  foreach inst $insts {
    dict set names [$inst getName] $inst
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *stage2_q* $name] && [dict exists $names [string map {stage2_q stage1_q} $name]]} {
      continue
    }
    set unit [list $inst]
    if {[string match *stage1_q* $name]} {
      set second [string map {stage1_q stage2_q} $name]
      if {![dict exists $names $second]} {
        error "synchronizer stage without its second stage: $name"
      }
      lappend unit [dict get $names $second]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Units are ordered along horizontal bands, alternately west to east and east
# to west, and the order is cut into chains of equal length.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
proc band_order {a b} {
  global band
  lassign $a ax ay
  lassign $b bx by
  set row_a [expr {$ay / $band}]
  set row_b [expr {$by / $band}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  expr {$row_a % 2 ? $bx - $ax : $ax - $bx}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[set net [$bterm getNet]] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[set net [$pin getNet]] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

dict for {clock indexes} $chains {
  set units [lsort -command band_order [chain_units [dict get $domains $clock]]]
  set count [llength $indexes]
  set length [expr {int(ceil([llength $units] / double($count)))}]
  foreach index $indexes {
    set first [expr {($index - [lindex $indexes 0]) * $length}]
    set previous [port_net "scan_in\[$index\]"]
    set flops 0
    foreach unit [lrange $units $first [expr {$first + $length - 1}]] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        incr flops
      }
    }

    # the scan output was tied low until now
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan chain $index on $clock: $flops flops"
  }
}
