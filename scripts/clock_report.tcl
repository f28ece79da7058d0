set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 1}]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
set share_limit 85.0

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
switch $corner {
  SS { set libraries $::env(LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)

# parasitics
# The first file given that is at least as new as the layout is read. Without
# one, the layout is extracted here.
set spef ""
foreach candidate $::env(CLOCK_SPEF) {
  if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $::env(CLOCK_DEF)]} {
    set spef $candidate
    break
  }
}
if {$spef eq ""} {
  set spef $::env(CLOCK_WORK)/${mode}_$corner.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set spef_source "extracted here"
} else {
  set spef_source "read"
}
read_spef $spef
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation summary: $annotation"
}

# constraints
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The timer passes no edge through an ICG whose SE is held at 1, so in shift
# mode the constant on scan_en is taken off here. Clock arrivals do not
# depend on it otherwise.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set block [ord::get_db_block]
set gates {link u_gate_link {buffer banks} u_gate_buf {transaction and TRB} u_gate_txn DMA u_gate_dma}
set roots {core_clk u_core_clk_mux link_clk u_link_clk_mux fabric_clk u_fabric_clk_mux}
# regions of the registers behind the link_clk and fabric_clk roots, by unit
set units {u_link_rx link u_link_tx link u_buf {buffer banks} u_txn {transaction and TRB} u_trb {transaction and TRB} u_dma DMA}

# A spoiled run first takes one SRAM clock pin off its net, so that the
# report is seen to fail.
if {[info exists ::env(CLOCK_SPOIL)] && $::env(CLOCK_SPOIL)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm clk] disconnect
      puts "spoiled: [$inst getName]/clk disconnected"
      break
    }
  }
}

# branch of a clock net: the root mux and the regional gate above it
proc branch {net} {
  global gates roots branches
  set name [$net getName]
  if {[info exists branches($name)]} {
    return $branches($name)
  }
  set result {other ""}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set cell [[$inst getMaster] getName]
    set input ""
    foreach {region gate} $gates {
      if {$inst_name eq "$gate.u_icg"} {
        set input [$inst findITerm CLK]
        set gate_region $region
      }
    }
    foreach {clock root} $roots {
      if {$inst_name eq "$root.u_mux"} {
        set result [list $clock ""]
      }
    }
    if {$input eq "" && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set input [$inst findITerm A]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set result [branch [$input getNet]]
      if {[info exists gate_region]} {
        lset result 1 $gate_region
      }
    }
  }
  set branches($name) $result
  return $result
}

proc region_label {root gate instance} {
  global units
  if {$root eq "core_clk"} {
    return [expr {$gate eq "" ? "ungated" : $gate}]
  }
  set unit [lindex [split $instance .] 0]
  return [expr {[dict exists $units $unit] ? [dict get $units $unit] : "ungated"}]
}

# sinks
# Every register and SRAM clock pin, by clock and region, with its late
# arrival. Skew is the spread of those arrivals.
set rows {}
set unclocked {}
set registers 0
set core_flops 0
set gated_flops 0
array set flops_behind {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  incr registers
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  if {[llength $clocks] != 1 || $arrival eq "" || [string match *INF $arrival] || [$iterm getNet] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  lassign [branch [$iterm getNet]] root gate
  set sram [string match fakeram* $master]
  set region [region_label $root $gate [get_full_name [get_cells -of_objects $pin]]]
  foreach key [list [list $clock_name $root $region] [list $clock_name all all]] {
    dict lappend rows $key [list $arrival $sram]
  }
  if {$root eq "core_clk" && !$sram} {
    incr core_flops
    if {$gate ne ""} {
      incr gated_flops
      incr flops_behind($gate)
    }
  }
}

set channel [open $::env(CLOCK_SECTION) w]
set verdicts {}
proc verdict {ok text} {
  lappend ::verdicts "[expr {$ok ? "PASS" : "FAIL"}]  $::mode $::corner  $text"
}

puts $channel "mode $mode, corner $corner"
puts $channel "layout $::env(CLOCK_DEF)"
puts $channel "parasitics $spef ($spef_source), $unannotated drivers unannotated"
puts $channel "late clock arrivals with the 5% derate, in ps"
puts $channel ""
puts $channel [format "%-11s %-11s %-20s %6s %6s %7s %9s %8s %7s  %s" clock root region flops srams mean earliest latest skew note]
set data [open $::env(CLOCK_SECTION).data w]
foreach key [lsort [dict keys $rows]] {
  lassign $key clock_name root region
  set arrivals [lmap sink [dict get $rows $key] { lindex $sink 0 }]
  set srams [llength [lsearch -all -index 1 [dict get $rows $key] 1]]
  set flops [expr {[llength $arrivals] - $srams}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set note [expr {$srams ? "estimate" : ""}]
  puts $channel [format "%-11s %-11s %-20s %6d %6d %7.1f %9.1f %8.1f %7.1f  %s" \
    $clock_name $root $region $flops $srams $mean $earliest $latest $skew $note]
  puts $data [list clock $mode $corner $clock_name $root $region $flops $srams $mean $earliest $latest $skew $note]
  if {$region eq "all"} {
    set suffix [expr {$srams ? ", estimate" : ""}]
    verdict [expr {$latest <= $insertion_limit}] \
      [format "%s insertion delay %.1f ps, at most %.0f%s" $clock_name $latest $insertion_limit $suffix]
    verdict [expr {$skew <= $skew_limit}] \
      [format "%s skew %.1f ps over %d sinks, at most %.0f%s" $clock_name $skew [llength $arrivals] $skew_limit $suffix]
  }
}
foreach clock [all_clocks] {
  if {![dict exists $rows [list [get_name $clock] all all]]} {
    puts $channel "[get_name $clock] reaches no register in this mode"
  }
}
verdict [expr {$registers > 0 && ![llength $unclocked]}] \
  "[expr {$registers - [llength $unclocked]}] of $registers register and SRAM clock pins reached by exactly one clock[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 2]" : ""}]"

# regional gates
puts $channel ""
puts $channel [format "%-13s %-20s %10s %10s %10s %8s %7s" gate region "ENA slack" "ENA late" "CLK at gate" flops share]
foreach {region gate} $gates {
  set pin [get_pins -quiet $gate.u_icg/ENA]
  set behind [expr {[info exists flops_behind($region)] ? $flops_behind($region) : 0}]
  set share [expr {$core_flops ? 100.0 * $behind / $core_flops : 0.0}]
  if {![llength $pin]} {
    verdict 0 "$gate.u_icg not found"
    continue
  }
  set ends [find_timing_paths -to $pin -path_delay max]
  if {![llength $ends]} {
    puts $channel [format "%-13s %-20s %10s" $gate $region unconstrained]
    verdict 0 "$gate enable has no setup check"
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  puts $channel [format "%-13s %-20s %10.1f %10.1f %10.1f %8d %6.1f%%" $gate $region $slack \
    [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end target_clk_delay]] $behind $share]
  puts $data [list gate $mode $corner $gate $region $slack [sta::time_sta_ui [$end target_clk_delay]] $behind $share]
  verdict [expr {$slack >= 0}] [format "%s enable slack %.1f ps against its own clock" $gate $slack]
}
set share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
puts $channel [format "behind a regional gate: %d of %d core_clk flops, %.1f%%" $gated_flops $core_flops $share]
puts $data [list share $mode $corner $gated_flops $core_flops $share]
close $data
verdict [expr {$share >= $share_limit}] [format "core_clk flops behind a regional gate %.1f%% (%d of %d), at least %.0f%%" \
  $share $gated_flops $core_flops $share_limit]

# the worst enable path of each gate, with its clocks expanded
close $channel
suppress_message STA 1010
foreach {region gate} $gates {
  if {[llength [get_pins -quiet $gate.u_icg/ENA]]} {
    set channel [open $::env(CLOCK_SECTION) a]
    puts $channel "\nenable of $gate"
    close $channel
    report_checks -path_delay max -to [get_pins $gate.u_icg/ENA] -format full_clock_expanded >> $::env(CLOCK_SECTION)
  }
}
set channel [open $::env(CLOCK_SECTION) a]

puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
close $channel
