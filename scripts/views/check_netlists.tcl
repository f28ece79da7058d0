set view_dir $::env(CHECK_VIEWS)
set design $::env(DESIGN_NAME)
set netlist $::env(CHECK_NETLIST)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$view_dir/$design.lef"}]

set failed 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  netlist  $text"
}

# kit, macros and the block's abstract
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
read_lef $lef
set db [ord::get_db]
set abstract [$db findMaster $design]
verdict [expr {$abstract ne "NULL" && [$abstract getType] eq "BLOCK"}] "[file tail $lef] gives block $design"
set pins {}
foreach mterm [$abstract getMTerms] {
  dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
}

read_verilog $netlist
link_design $design
set block [ord::get_db_block]
verdict 1 "[file tail $netlist] links, [llength [$block getInsts]] instances"

# The netlist's ports must be the abstract's pins with the same
# directions. A netlist without supply pins leaves out VDD and VSS.
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set differ {}
dict for {name type} $pins {
  lassign $type direction use
  if {![dict exists $ports $name]} {
    if {$use ni {POWER GROUND} || [dict exists $ports VDD]} {
      lappend differ "$name missing"
    }
  } elseif {[dict get $ports $name] ne $direction} {
    lappend differ "$name [dict get $ports $name] against $direction"
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend differ "$name not in the abstract"
  }
}
verdict [expr {![llength $differ]}] "[dict size $ports] ports agree with the abstract's [dict size $pins] pins[expr {[llength $differ] ? ", not: [lrange $differ 0 3]" : ""}]"
exit [expr {$failed > 0}]
