# Bewick-CRE scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Shift clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# The hand-off timing views are written without a driver on the clock ports, as in the
# functional constraints.
if {[info exists ::views_without_clock_driver] && $::views_without_clock_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, because they have a typical view only.
# Their setup and hold checks grow by the same 10%, so 50 ps of hold becomes 55 ps.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ports during shift
# Every port gives the outside 40% of the 10 ns period (4 ns) each way, where the tester drives
# and strobes. Inside, a port path is one pin-to-flop or flop-to-pin path across at most half
# the die, under 0.5 ns at SS, so the 6 ns left holds it with room for hold buffers on the chain
# ends. Chains 0 to 14 and the core ports shift on clk, chain 15 and APB on pclk.
set core_inputs [get_ports {lvl_tvalid lvl_tdata[*] lvl_tlast hdr_valid hdr_size[*] hdr_plane hdr_eob[*] hdr_dc_ctx[*] hdr_tag[*] rate_ready cdf_tvalid cdf_tdata[*] cdf_tlast scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {lvl_tready hdr_ready rate_valid rate_data[*] cdf_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Clock domain crossings
# clk and pclk stay asynchronous while shifting, and the crossings keep their functional bound
# of one 833 ps core period, with no hold check, as a crossing path is the same in both modes.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn keep their functional bounds, one functional period of their own domain,
# with no hold check. rst_n's bound also covers its paths through the clear pins of the master
# write guard's flops to the guard's second stage and the master's write enable, as in
# function. The tester holds rst_n high while shifting, so the guard's flops shift.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
