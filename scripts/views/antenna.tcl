set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set work $::env(VIEW_WORK)

# cell pin areas in um2, by master and pin
# Pin names are compared in lower case, as the kit's netlists and LEFs
# spell some differently (RESETn and RESETN).
set areas {}
set channel [open $work/cell_antenna.txt]
while {[gets $channel line] >= 0} {
  lassign $line cell pin gate diffusion
  dict set areas $cell [string tolower $pin] [list $gate $diffusion]
}
close $channel
if {![dict size $areas]} {
  error "no cell areas in $work/cell_antenna.txt"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(VIEW_LAYOUT).odb
set block [ord::get_db_block]

# Each signal pin takes the gate and diffusion area of every cell pin on its
# net inside the block. Only the cells' outputs have diffusion.
set channel [open $work/${design}_no_antenna.lef]
set text [read $channel]
close $channel
set result ""
set start 0
set pins 0
while {[regexp -start $start -indices {\n  PIN (\S+)\n} $text head name]} {
  set name [string range $text {*}$name]
  set end [string first "\n  END $name\n" $text [lindex $head 1]]
  if {$end < 0} {
    error "pin $name has no end in the abstract"
  }
  incr end
  append result [string range $text $start [expr {$end - 1}]]
  set start $end
  if {[regexp {\n    USE (POWER|GROUND) ;} [string range $text [lindex $head 0] $end]]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the abstract is not a port of the layout"
  }
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [string tolower [[$iterm getMTerm] getName]]
      if {![dict exists $areas [$master getName] $pin]} {
        error "no gate or diffusion area for [$master getName]/[[$iterm getMTerm] getName] on $name"
      }
      lassign [dict get $areas [$master getName] $pin] pin_gate pin_diffusion
      set gate [expr {$gate + $pin_gate}]
      set diffusion [expr {$diffusion + $pin_diffusion}]
    }
  }
  append result [format "    ANTENNADIFFAREA %.6f ;\n    ANTENNAGATEAREA %.6f ;\n" $diffusion $gate]
  incr pins
}
append result [string range $text $start end]

set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $result
close $channel
puts "antenna areas on $pins pins of $view_dir/$design.lef"
