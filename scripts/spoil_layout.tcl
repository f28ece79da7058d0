# copy of a placed design with four faults: a cell in the keep-out, a south
# bank turned away from its channel, a broken scan chain and a clock gate
# whose test enable is off scan_en
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - [$die dx] / 8}] [expr {[$die dy] / 6}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_* [$inst getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

write_def $::env(SPOILED_DEF)
