# synthesis at the slow corner; paths and settings come from tools/tools.mk
set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# clock gates on register banks
# The layout bars every ICG, so that its repair never adds one; synthesis may
# use the one gate named here, and only as a clock gate. An enable of fewer
# than 8 bits keeps its multiplexers.
set_dont_use -unless_named $::env(CLOCK_GATE)
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# registers stay as written so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) $::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# the stages with the hints on gated registers, for the equivalence proof
write_hints $::env(SYNTH_HINTS)

write_netlist $::env(NETLIST)
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_design_area >> $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(REPORTS)/synth_timing.rpt
report_wns >> $::env(REPORTS)/synth_timing.rpt
