# picture of a layout: DEF_FILE to IMAGE_FILE, with signal and clock wires when IMAGE_WIRES is 1
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply grid is left out, as it would cover the rest.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) eq "1"}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  $::env(IMAGE_FILE)
