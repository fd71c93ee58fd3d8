# Bewick-CRE functional mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
# The hand-off timing views are written without a driver on the clock ports, because the
# timing model would otherwise count that driver into every arc.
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

# Level stream and header, west
set level_inputs [get_ports {lvl_tvalid lvl_tdata[*] lvl_tlast hdr_valid hdr_size[*] hdr_plane hdr_eob[*] hdr_dc_ctx[*] hdr_tag[*]}]
set level_outputs [get_ports {lvl_tready hdr_ready}]
set_input_delay {*}$core_outside -max 320 $level_inputs
set_input_delay {*}$core_outside -min 0 $level_inputs
set_output_delay {*}$core_outside -max 320 $level_outputs
set_output_delay {*}$core_outside -min 0 $level_outputs

# Rate port, east
set rate_inputs [get_ports rate_ready]
set rate_outputs [get_ports {rate_valid rate_data[*]}]
set_input_delay {*}$core_outside -max 355 $rate_inputs
set_input_delay {*}$core_outside -min 0 $rate_inputs
set_output_delay {*}$core_outside -max 355 $rate_outputs
set_output_delay {*}$core_outside -min 0 $rate_outputs

# CDF stream, north
set cdf_inputs [get_ports {cdf_tvalid cdf_tdata[*] cdf_tlast}]
set cdf_outputs [get_ports cdf_tready]
set_input_delay {*}$core_outside -max 440 $cdf_inputs
set_input_delay {*}$core_outside -min 0 $cdf_inputs
set_output_delay {*}$core_outside -max 440 $cdf_outputs
set_output_delay {*}$core_outside -min 0 $cdf_outputs

# APB, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains, south
# Chains 0 to 14 shift on clk and chain 15 on pclk. Each scan port gives the outside 40% of its
# clock's period, as in shift mode. No path starts at scan_in while scan_en is 0, but scan_out
# carries a chain's last flop, which toggles in this mode too.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 333 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 333 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Clock domain crossings
# clk and pclk are asynchronous. Each crossing enters a two-stage synchronizer or a register
# that a synchronized bit qualifies, so its delay is bounded to one core period to keep the
# bits of a word within one capture edge, and it has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn have no clock and enter a two-stage synchronizer in their own domain,
# so their delay is bounded to one period of that domain and they have no hold check.
# rst_n also clears the master write guard's two flops directly, and its paths through their
# clear pins reach the guard's second stage and the master's write enable. A falling rst_n
# stops a master write within one core period through them, under the same bound. The clear
# acts without the clock, so these paths have no hold check either.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
