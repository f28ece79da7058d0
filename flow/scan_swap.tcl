# every register with a scan twin becomes a scan flop; the reset
# synchronizers' flops have an asynchronous set and stay as they are
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# Synthesis ties the test enable of the clock gates that it adds low; scan_en
# takes it over, so that shift mode clocks every flop behind them.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    dict set ties $net 1
  }
  $test_enable connect $scan_enable
  incr opened
}
foreach net [dict keys $ties] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {[$driver isOutputSignal]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "clock gates opened by scan_en: $opened"

# clock gates below the regional ones and the registers behind them, by unit
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_gate_* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]
  set unit [lindex [split [lindex [lsort $loads] 0] .] 0]
  dict incr gated "$unit gates"
  dict incr gated "$unit registers" [llength $loads]
}
set channel [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $channel [format "%-12s %6s %10s" unit gates registers]
foreach unit [lsort -unique [lmap key [dict keys $gated] { lindex $key 0 }]] {
  puts $channel [format "%-12s %6d %10d" $unit [dict get $gated "$unit gates"] [dict get $gated "$unit registers"]]
}
close $channel
