# cells and net pins of the start layout, against which the ECO stages
# tell what changed
read_db $::env(ECO_START)
set block [ord::get_db_block]
set channel [open $::env(ECO_SNAPSHOT) w]
foreach inst [$block getInsts] {
  puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $channel [list net [$net getName] {*}[lsort $pins]]
}
close $channel
