# Each corner's timing view is written in a session of its own, as a view
# written beside another corner takes that corner's clock-to-output times.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [expr {$::env(VIEW_CORNER) eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_eco.odb

# The view's constraints lack the outside drivers, which the parent gives
# its own way.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
