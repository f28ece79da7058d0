source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

# The edits come from eco/plan.py: new cells and nets, their pins, the pins
# of the database that move to a new cone, and the scan chains' changes.
read_db $::env(RESULTS_DIR)/5_eco.odb
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set spoil [expr {[info exists ::env(ECO_SPOIL)] && $::env(ECO_SPOIL)}]

# registers that synthesis named after another kind of flop take the new name
foreach pair $eco_renames {
  lassign $pair old name
  set inst [$block findInst $old]
  if {$inst eq "NULL" || ![$inst rename $name]} {
    error "register $old cannot be renamed $name"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_pin {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

# The net that a reference stands for, read before any edit.
proc resolve {ref} {
  lassign $ref kind name pin
  switch $kind {
    new {
      return [list new $name]
    }
    pin {
      set net [[find_pin $name $pin] getNet]
    }
    port {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "reference $ref has no net"
  }
  return $net
}

proc net_of {resolved} {
  if {[lindex $resolved 0] eq "new"} {
    return [[ord::get_db_block] findNet [lindex $resolved 1]]
  }
  return $resolved
}

# Nets whose pins change are noted, so that the router can take their wires
# off and route them again.
set touched {}

proc move_pin {iterm net} {
  global touched
  if {[set old [$iterm getNet]] ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc remove_inst {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

set nets {}
foreach ref [concat [lmap edit [concat $eco_connections $eco_reconnections] {lindex $edit 2}] \
               [lmap link $eco_links {lindex $link 1}]] {
  if {![dict exists $nets $ref]} {
    dict set nets $ref [resolve $ref]
  }
}

# cells as they stand before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# new cells and nets
foreach name $eco_nets {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "net $name exists already"
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[odb::dbInst_create $block $master $name] eq "NULL"} {
    error "instance $name exists already"
  }
}

# new registers are scan flops from the start
foreach register $eco_registers {
  lassign $register name master_name
  set twin [scan_twin [[ord::get_db] findMaster $master_name]]
  if {$twin eq ""} {
    error "register $name is a $master_name, which has no scan twin"
  }
  if {[odb::dbInst_create $block $twin $name] eq "NULL"} {
    error "instance $name exists already"
  }
}
foreach edit $eco_connections {
  lassign $edit name pin ref
  move_pin [find_pin $name $pin] [net_of [dict get $nets $ref]]
}

# changed points move to their new cones
# The spoiled run leaves the first register on its old logic, so that the
# proof after the patch is seen to fail.
set moved 0
foreach edit $eco_reconnections {
  lassign $edit name pin ref point
  if {$spoil && [string match "data *" $point]} {
    set spoil 0
    puts "spoiled: $name/$pin left on its old cone"
    continue
  }
  move_pin [find_pin $name $pin] [net_of [dict get $nets $ref]]
  incr moved
}
puts "eco: $moved pins moved to new cones"

# Changed links of the scan chains: a flop's scan input, or the buffer
# ahead of a scan output, takes a new source.
foreach link $eco_links {
  lassign $link sink source chain
  set net [net_of [dict get $nets $source]]
  lassign $sink kind name pin
  if {$kind eq "pin"} {
    move_pin [find_pin $name $pin] $net
  } else {
    set bterm [$block findBTerm $name]
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $net
    dict set touched [$net getName] 1
  }
}
puts "eco: [llength $eco_links] scan chain links changed"

# Registers that are gone are removed first, as their own logic loops back
# to them, then every cell whose outputs drive nothing, until none is left.
# Other registers and macros stay.
set removed {}
set gone_nets {}
foreach name $eco_gone {
  set inst [find_inst $name]
  lappend gone_nets [[[$inst findITerm QN] getNet] getName]
  dict set removed $inst [list [$inst getName] [[$inst getMaster] getName]]
  remove_inst $inst
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_loads $net]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set work [$block getInsts]
while {[llength $work] > 0} {
  set next {}
  foreach inst $work {
    if {[dict exists $removed $inst] || ![dead $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    dict set removed $inst [list [$inst getName] [[$inst getMaster] getName]]
    remove_inst $inst
    foreach net [lsort -unique $nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set work $next
}

# nothing that stays may read a register that is gone
foreach name $gone_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  if {[llength $loads]} {
    error "[$net getName] of a register that is gone still drives [lrange $loads 0 4]"
  }
}

# every signal net keeps one driver, and no pin of a new cell is left open
set faults 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [has_loads $net]} {
    puts "net [$net getName] has $drivers drivers"
    incr faults
  }
}
foreach cell [concat $eco_cells $eco_registers] {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pin [lindex $cell 0]/[[$iterm getMTerm] getName] is open"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults nets or pins are wrongly connected"
}
global_connect

# report
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set routed [open $::env(ECO_PATCH)_nets.txt w]
set changed_nets 0
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $routed $name
    incr changed_nets
  }
}
close $routed

set report [open $::env(ECO_CELLS_REPORT) w]
puts $report "cells before [dict size $before], added $added, removed [dict size $removed], after [llength [$block getInsts]]"
puts $report "nets whose pins changed: $changed_nets"
puts $report ""
puts $report "new flops by type"
set types {}
foreach register $eco_registers {
  dict incr types [[[find_inst [lindex $register 0]] getMaster] getName]
}
foreach {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts $report [format "  %-28s %d" $type $number]
}
puts $report ""
puts $report "removed cells by type"
set types {}
dict for {inst entry} $removed {
  dict incr types [lindex $entry 1]
}
foreach {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts $report [format "  %-28s %d" $type $number]
}
puts $report ""
puts $report "removed cells"
foreach entry [lsort [dict values $removed]] {
  puts $report "  [lindex $entry 0] [lindex $entry 1]"
}
close $report
puts "eco: [dict size $before] cells before, $added added, [dict size $removed] removed"


write_db $::env(ECO_PATCH).odb
write_def $::env(ECO_PATCH).def
write_verilog $::env(ECO_PATCH).v
