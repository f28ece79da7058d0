# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]

# link_clk
create_clock -name link_clk -period 3200 [get_ports link_clk]

# fabric_clk
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]

# scan_clk
# It reaches no register in this mode, but the scan ports keep their budget
# against it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The root muxes pass the functional clocks only while test_mode is low, and
# scan_en opens the regional gates and selects the scan inputs, so functional
# mode holds both low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ports by interface
set link_inputs [get_ports {link_rx_valid link_rx_data[*] link_rx_keep[*] link_rx_last link_rx_error link_tx_ready link_ustate[*]}]
set link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_data[*] link_tx_keep[*] link_tx_last link_tx_abort}]
set fabric_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast cmd_tvalid cmd_tdata[*] cmd_tlast}]
set fabric_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready cmd_tready irq}]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# link interface
set link_side [at_mean_arrival link_clk]
set_input_delay {*}$link_side -max 1440 $link_inputs
set_input_delay {*}$link_side -min 0 $link_inputs
set_output_delay {*}$link_side -max 1280 $link_outputs
set_output_delay {*}$link_side -min 0 $link_outputs

# axi master, command stream and interrupt
set fabric_side [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_side -max 625 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 625 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# scan ports
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]
# With scan_en low no flop takes its scan input, so scan_in is read by
# nothing in this mode. Its paths into the functional clocks still cross
# from scan_clk, so they keep a loose bound of one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_out follows the last flop of its chain and nothing reads it in this
# mode, so only hold is kept.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Each reset is asserted asynchronously and released through its two-stage
# synchronizer, so only the wire to the synchronizer is bounded, at one period
# of its own clock, and hold does not apply.
set_max_delay 800 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# As for core_rst_n.
set_max_delay 3200 -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
# As for core_rst_n.
set_max_delay 1250 -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# core_clk and link_clk are asynchronous and meet only at two-stage
# synchronizers and asynchronous FIFOs. Gray pointers, flags and FIFO words are
# bounded to one core_clk period so that a pointer is never seen before its
# word has settled, and hold between the clocks has no meaning.
set_max_delay 800 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# As above, from core_clk to link_clk.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# core_clk and fabric_clk are asynchronous too, with the same crossings and
# the same bound.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# As above, from core_clk to fabric_clk.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
