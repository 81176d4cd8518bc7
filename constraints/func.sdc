# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks
set core_period 976.5625
set control_period 1953.125
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Hold scan_en low, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAM by 10%, because it has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctl_clk]

# Received subcarriers and window descriptors
set_input_delay {*}$core -max 440 [get_ports {rx_* window_*}]
set_input_delay {*}$core -min 0 [get_ports {rx_* window_*}]

# Downstream reference
set_input_delay {*}$core -max 535 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 535 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# Cleaned subcarriers
set_output_delay {*}$core -max 390 [get_ports clean_*]
set_output_delay {*}$core -min 0 [get_ports clean_*]

# Control port
set_input_delay {*}$control -max 980 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$control -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$control -max 980 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$control -min 0 [get_ports axi_* -filter "direction == output"]

# Resets
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max [expr {0.5 * $control_period}] [get_ports ctl_rst_n]
set_input_delay {*}$control -min 0 [get_ports ctl_rst_n]

# Scan ports
# Chain 15 holds the control registers, so its ports count against ctl_clk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max [expr {0.5 * $control_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max [expr {0.5 * $control_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]
