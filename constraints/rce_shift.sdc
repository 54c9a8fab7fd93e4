# Satinwood-RCE scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift mode selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate through its test enable
set_case_analysis 1 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core data and scan ports
set core_inputs [get_ports {pose_valid pose_data[*] score_ready range_valid range_data[*] tile_valid tile_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pose_ready score_valid score_data[*] range_ready tile_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring data and the ring scan chain
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous resets
# Each reset enters only its own two-flop synchronizer, which may sample it in
# any cycle, so the port gets a short bound and no hold check. The zero input
# delay only names the clock that the bound is counted in.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The core reset synchronizer resolves a change in any cycle, so no hold check
set_false_path -hold -from [get_ports rst_n]
# The ring reset gets the same short bound into its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer resolves a change in any cycle, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the ring clock and the core clock
# The tester runs both clocks at the shift rate without a fixed phase, and no
# chain mixes them, so the functional crossings keep their bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# Held data and request levels into the core domain have no hold relation to ring_clk
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# The acknowledge and status levels back to the ring domain get the same bound
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# Acknowledge and status levels into the ring domain have no hold relation to clk
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
