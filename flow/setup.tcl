set_thread_count $::env(NUM_CORES)

# kit and macro views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# slow corner for setup, fast for hold; the macros have a typical view only
# With both corners in one session, the fast corner's clock arrivals came
# out up to 9 ps early against a session of its own, as sign-off times each
# corner, so the routed stages load one corner a session (FLOW_CORNER).
set ::flow_corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {slow fast}}]
define_corners {*}$::flow_corners
if {"slow" in $::flow_corners} {
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
}
if {"fast" in $::flow_corners} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}

# Shift mode as sign-off times it: every scan flop on its scan input. The
# port stays free, because the timer passes no edge through a clock gate
# whose test enable is held at 1 and would leave every gated register
# untimed, and its own paths, constant in this mode, are not timed.
proc hold_scan_inputs {} {
  unset_case_analysis [get_ports scan_en]
  set flops {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    if {![string match spare_* [get_full_name $cell]]} {
      lappend flops $cell
    }
  }
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS)
}

proc wire_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
