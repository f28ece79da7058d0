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
set block [ord::get_db_block]

# parasitics
# The first file given that is at least as new as the layout is read. Without
# one, a routed layout is extracted here, and a layout that has no wires yet
# is timed on placement estimates.
set spef ""
foreach candidate $::env(CLOCK_SPEF) {
  if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $::env(CLOCK_DEF)]} {
    set spef $candidate
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set spef_source "$spef (read)"
} elseif {$routed} {
  set spef $::env(CLOCK_WORK)/${mode}_$corner.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set spef_source "$spef (extracted here)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set spef_source "placement estimates"
}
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

set gates {link u_gate_link {buffer banks} u_gate_buf {transaction and TRB} u_gate_txn DMA u_gate_dma}
set roots {core_clk u_core_clk_mux link_clk u_link_clk_mux fabric_clk u_fabric_clk_mux}
# regions of the registers behind the link_clk and fabric_clk roots, by unit
set units {u_link_rx link u_link_tx link u_buf {buffer banks} u_txn {transaction and TRB} u_trb {transaction and TRB} u_dma DMA}

# clock gates
# Every cell that its Liberty marks as an integrated clock gate and that is
# not a regional gate is a lower gate: a macro gate in an SRAM wrapper, or a
# register gate that synthesis inferred for registers written under an
# enable.
array set regional {}
foreach {region gate} $gates {
  set regional($gate.u_icg) $region
}
set lower_gates {}
set gate_cells {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  set inst [[sta::sta_to_db_pin [lindex [get_pins -of_objects $cell] 0]] getInst]
  set name [$inst getName]
  dict set gate_cells $name $cell
  if {![info exists regional($name)]} {
    dict set lower_gates $name [expr {[string match *u_ram_gate.u_icg $name] ? "macro" : "register"}]
  }
}
set lower_gates [dict create {*}[lsort -stride 2 -index 0 $lower_gates]]

# names as the netlist spells them, without the layout's escapes
proc shown {name} {
  return [string map {\\ ""} $name]
}

# spoiled runs
# CLOCK_SPOIL=sram takes one SRAM clock pin off its net, and CLOCK_SPOIL=gate
# moves the clock pin of one lower gate, a macro gate where there is one,
# onto the core_clk root, above every regional gate. The report must fail
# either way.
set spoil [expr {[info exists ::env(CLOCK_SPOIL)] ? $::env(CLOCK_SPOIL) : ""}]
set spoiled ""
switch $spoil {
  "" {}
  sram {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        set spoiled "[shown [$inst getName]]/clk disconnected"
        break
      }
    }
  }
  gate {
    set mux [$block findInst u_core_clk_mux.u_mux]
    if {$mux eq "NULL"} {
      error "no core_clk mux"
    }
    if {![dict size $lower_gates]} {
      error "no clock gate below the regional gates to spoil"
    }
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
      }
    }
    set name [lindex [dict keys $lower_gates] 0]
    foreach {candidate kind} $lower_gates {
      if {$kind eq "macro"} {
        set name $candidate
        break
      }
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    set old_net [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $root_net
    set spoiled "[shown $name]/CLK moved from [shown $old_net] to [shown [$root_net getName]]"
  }
  default {
    error "unknown spoil $spoil"
  }
}
if {$spoiled ne ""} {
  puts "spoiled: $spoiled"
}

# branch of a clock net: the root mux, the regional gate and the nearest
# lower gate above it
proc branch {net} {
  global regional lower_gates roots branches
  set name [$net getName]
  if {[info exists branches($name)]} {
    return $branches($name)
  }
  set result {other "" ""}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set cell [[$inst getMaster] getName]
    set input ""
    set gate_region ""
    set lower_gate ""
    if {[info exists regional($inst_name)]} {
      set input [$inst findITerm CLK]
      set gate_region $regional($inst_name)
    } elseif {[dict exists $lower_gates $inst_name]} {
      set input [$inst findITerm CLK]
      set lower_gate $inst_name
    }
    foreach {clock root} $roots {
      if {$inst_name eq "$root.u_mux"} {
        set result [list $clock "" ""]
      }
    }
    if {$input eq "" && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set input [$inst findITerm A]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set result [branch [$input getNet]]
      if {$gate_region ne ""} {
        lset result 1 $gate_region
      }
      if {$lower_gate ne ""} {
        lset result 2 $lower_gate
      }
    }
  }
  set branches($name) $result
  return $result
}

# source of a test enable: the port or cell reached up through buffers and
# inverters, and whether it arrives inverted
proc enable_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return [list [$driver getName] $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inverted]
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
set spare_flops 0
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set core_flops 0
set gated_flops 0
array set flops_behind {}
array set lower_flops {}
array set lower_srams {}
set lower_units {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set master [get_property $cell ref_name]
  # spare flops wait with the clock tied low until a fix joins them to a tree
  if {[string match spare_* [get_full_name $cell]] && [tied_low [sta::sta_to_db_pin $pin]]} {
    incr spare_flops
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
  lassign [branch [$iterm getNet]] root gate lower
  set sram [string match fakeram* $master]
  set region [region_label $root $gate [get_full_name $cell]]
  foreach key [list [list $clock_name $root $region] [list $clock_name all all]] {
    dict lappend rows $key [list $arrival $sram]
  }
  if {$lower ne "" && $sram} {
    incr lower_srams($lower)
  } elseif {$lower ne ""} {
    incr lower_flops($lower)
  }
  if {$lower ne ""} {
    dict set lower_units $lower [lindex [split [get_full_name $cell] .] 0] 1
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
if {$spoiled ne ""} {
  puts $channel "spoiled: $spoiled"
}
puts $channel "parasitics $spef_source, $unannotated drivers unannotated"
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
  "[expr {$registers - [llength $unclocked]}] of $registers register and SRAM clock pins reached by exactly one clock[expr {[llength $unclocked] ? ", not [join [lrange $unclocked 0 2] {, }]" : ""}], and $spare_flops spare flops with the clock tied low"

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
verdict [expr {$share >= $share_limit}] [format "core_clk flops behind a regional gate %.1f%% (%d of %d), at least %.0f%%" \
  $share $gated_flops $core_flops $share_limit]

# lower gate levels
# Each lower gate is judged as the regional gates are, by the setup check at
# its ENA pin against its own clock arrival, and is grouped by kind and by
# the regional gate above it.
# link_clk and fabric_clk have no regional gates, and the core_clk branch
# without one feeds only the units below, so gates there stand alone.
set ungated_units {u_cfg u_rst u_pm}
set levels {}
set outside_by_kind {}
set outside_roots {}
set alone 0
foreach {name kind} $lower_gates {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set root other
  set region ""
  if {$clock_net ne "NULL"} {
    lassign [branch $clock_net] root region
  }
  if {$root ne "core_clk" || $region eq ""} {
    set own_units [expr {[dict exists $lower_units $name] ? [dict keys [dict get $lower_units $name]] : {}}]
    set stray [lmap unit $own_units { expr {$unit in $ungated_units ? [continue] : $unit} }]
    if {$kind eq "register" && ($root in {link_clk fabric_clk} || ($root eq "core_clk" && [llength $own_units] && ![llength $stray]))} {
      incr alone
    } else {
      dict lappend outside_by_kind $kind "[shown $name] on $root"
      dict incr outside_roots $root
    }
    set region ungated
  }
  set key [list $kind $root $region]
  if {![dict exists $levels $key]} {
    dict set levels $key {members 0 flop_sinks 0 sram_sinks 0 met 0 worst_slack "" worst_arrival "" worst_gate "" worst_cell "" unchecked {}}
  }
  dict with levels $key {
    incr members
    incr flop_sinks [expr {[info exists lower_flops($name)] ? $lower_flops($name) : 0}]
    incr sram_sinks [expr {[info exists lower_srams($name)] ? $lower_srams($name) : 0}]
  }
  set ends [find_timing_paths -to [get_pins -of_objects [dict get $gate_cells $name] -filter "lib_pin_name == ENA"] -path_delay max]
  if {![llength $ends]} {
    dict with levels $key {
      lappend unchecked [shown $name]
    }
    continue
  }
  set end [lindex $ends 0]
  set gate_slack [sta::time_sta_ui [$end slack]]
  dict with levels $key {
    if {$gate_slack >= 0} {
      incr met
    }
    if {$worst_slack eq "" || $gate_slack < $worst_slack} {
      set worst_slack $gate_slack
      set worst_arrival [sta::time_sta_ui [$end target_clk_delay]]
      set worst_gate [shown $name]
      set worst_cell [dict get $gate_cells $name]
    }
  }
}

puts $channel ""
set region_order [concat [lmap {region gate} $gates { set region }] ungated]
set level_keys {}
foreach kind {macro register} {
  foreach root {core_clk link_clk fabric_clk other} {
    foreach region $region_order {
      if {[dict exists $levels [list $kind $root $region]]} {
        lappend level_keys [list $kind $root $region]
      }
    }
  }
}
if {![llength $level_keys]} {
  puts $channel "no clock gates below the regional gates"
} else {
  puts $channel [format "%-9s %-11s %-20s %6s %6s %6s %10s %11s  %s" level root region gates flops srams "ENA slack" "CLK at gate" "worst gate"]
}
foreach key $level_keys {
  lassign $key kind root region
  dict with levels $key {}
  set figures [list unconstrained -]
  if {$worst_slack ne ""} {
    set figures [list [format %.1f $worst_slack] [format %.1f $worst_arrival]]
  }
  puts $channel [format "%-9s %-11s %-20s %6d %6d %6d %10s %11s  %s" $kind $root $region $members $flop_sinks $sram_sinks {*}$figures $worst_gate]
  puts $data [list level $mode $corner $kind $root $region $members $flop_sinks $sram_sinks $worst_slack $worst_arrival $worst_gate]
  set text [format "%d of %d %s gates on %s, region %s, meet enable setup against their own clock" $met $members $kind $root $region]
  if {$worst_slack ne ""} {
    append text [format ", worst %.1f ps at %s" $worst_slack $worst_gate]
  }
  if {[llength $unchecked]} {
    append text ", no setup check at [join [lrange $unchecked 0 2] {, }]"
  }
  verdict [expr {$met == $members}] $text
}
close $data

# Gates outside every regional gate are listed in full, macro gates first.
# The spoiled run picks its gate in the same order, so the verdict names it.
set outside {}
foreach kind {macro register} {
  if {[dict exists $outside_by_kind $kind]} {
    lappend outside {*}[dict get $outside_by_kind $kind]
  }
}
if {[llength $outside]} {
  puts $channel "\noutside the regional gate of their registers:"
  foreach gate $outside {
    puts $channel "  $gate"
  }
}
if {[dict size $lower_gates]} {
  set text "[expr {[dict size $lower_gates] - $alone - [llength $outside]}] of [expr {[dict size $lower_gates] - $alone}] lower clock gates of gated regions sit under their regional gate"
  if {[llength $outside]} {
    set names [lmap gate [lrange $outside 0 2] { lindex [split $gate] 0 }]
    append text ", not [join $names {, }] ("
    append text [join [lmap {root count} $outside_roots { format "%d on %s" $count $root }] {, }] ")"
  }
  append text "; $alone on link_clk, fabric_clk and the ungated branch stand alone"
  verdict [expr {![llength $outside]}] $text
}

# test enables
# Scan shift must clock every flop, so every gate's SE is scan_en itself,
# through buffers or an even number of inverters.
set astray {}
foreach name [dict keys $gate_cells] {
  set test_net [[[$block findInst $name] findITerm SE] getNet]
  lassign [enable_source $test_net] source inverted
  if {$source ne "scan_en" || $inverted} {
    lappend astray "[shown $name] ([expr {$source eq "" ? "undriven" : $source}][expr {$inverted ? ", inverted" : ""}])"
  }
}
verdict [expr {![llength $astray]}] \
  "[expr {[dict size $gate_cells] - [llength $astray]}] of [dict size $gate_cells] clock gates take SE from scan_en[expr {[llength $astray] ? ", not [join [lrange $astray 0 2] {, }]" : ""}]"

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
foreach key $level_keys {
  dict with levels $key {}
  if {$worst_gate ne ""} {
    set channel [open $::env(CLOCK_SECTION) a]
    puts $channel "\nenable of $worst_gate, the worst of the [lindex $key 0] gates on [lindex $key 1], region [lindex $key 2]"
    close $channel
    report_checks -path_delay max -to [get_pins -of_objects $worst_cell -filter "lib_pin_name == ENA"] \
      -format full_clock_expanded >> $::env(CLOCK_SECTION)
  }
}
set channel [open $::env(CLOCK_SECTION) a]

puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
close $channel
