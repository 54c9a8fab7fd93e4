# Satinwood-RCE functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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
set_load 5 [get_ports {pose_ready score_valid score_data[*]}]
set_load 10 [get_ports {range_ready tile_ready ring_out_valid ring_out_data[*] scan_out[*]}]

# Test mode off, except in the flow, which leaves the test ports free
if {![info exists ::env(TEST_PORTS_FREE)]} {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds the clock gate test enable low
  set_case_analysis 0 [get_ports test_mode]
  # Scan inputs are ignored while scan_en is low, so holding them low changes nothing
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pose and score ports
set_input_delay {*}$core -max 400 [get_ports {pose_valid pose_data[*] score_ready}]
set_input_delay {*}$core -min 0 [get_ports {pose_valid pose_data[*] score_ready}]
set_output_delay {*}$core -max 400 [get_ports {pose_ready score_valid score_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pose_ready score_valid score_data[*]}]

# Range and tile load ports
set_input_delay {*}$core -max 450 [get_ports {range_valid range_data[*] tile_valid tile_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {range_valid range_data[*] tile_valid tile_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {range_ready tile_ready}]
set_output_delay {*}$core -min 0 [get_ports {range_ready tile_ready}]

# Register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test ports
if {[info exists ::env(TEST_PORTS_FREE)]} {
  # The flow times the test ports at half the core period, so that shift
  # paths get hold repair
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$ring -max 5000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  # The scan enable is timed to the ring chain against ring_clk alone, because
  # the tester changes it between shifts of each clock, never with a core edge
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  # The scan enable is timed to the core chains against clk alone, for the same reason
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set_input_delay {*}$core -max 500 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
}

# Scan outputs in functional mode
if {![info exists ::env(TEST_PORTS_FREE)]} {
  set_output_delay 0 -clock clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_output_delay 0 -clock ring_clk [get_ports {scan_out[15]}]
  # Nothing samples the scan outputs outside shift mode, so they only get a bound
  set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Nothing samples the scan outputs outside shift mode, so they have no hold check
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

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
# Request levels pass through two-flop synchronizers and the data they qualify is held
# meanwhile, so one core period bounds every path from the ring domain.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# Held data and request levels into the core domain have no hold relation to ring_clk
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# The acknowledge and status levels back to the ring domain get the same bound
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# Acknowledge and status levels into the ring domain have no hold relation to clk
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
