# Phalaborwa-CIR functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name corr_clk -period 8.012 [get_ports corr_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

# Set uncertainty at 3% of each period
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -setup 0.241 [get_clocks corr_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Apply 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Correlator input, north
set outside [at_mean_arrival corr_clk]
set_input_delay {*}$outside -max 3.6 [get_ports {corr_valid corr_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {corr_valid corr_data[*]}]

# Pass-through bus, west in and east out
set_input_delay {*}$outside -max 4.4 [get_ports {pass_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$outside -max 4.4 [get_ports {pass_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pass_out[*]}]

# Report port to the timestamp unit
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3.3 [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {report_valid report_data[*]}]
set_input_delay {*}$outside -max 2.9 [get_ports report_ready]
set_input_delay {*}$outside -min 0.0 [get_ports report_ready]

# APB and interrupt
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan ports, idle in this mode
# They keep the shift mode's share of the period (12 of 40 ns), so that
# every endpoint stays timed; each chain belongs to one clock.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.19 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$outside -max 2.19 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set outside [at_mean_arrival corr_clk]
set_input_delay {*}$outside -max 2.41 [get_ports {scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$outside -max 2.41 [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set outside [at_mean_arrival apb_pclk]
set_input_delay {*}$outside -max 6.0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset port only reaches reset synchronizers in this mode. The bound
# keeps the wire short; hold has no meaning for an asynchronous assertion.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n corr_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n corr_rst_n apb_presetn}]

# Clock-domain crossings
# Every path between two clocks ends in a synchronizer, a Gray-coded
# pointer or a handshake-held register. One period of the faster clock
# bounds the skew between the bits of a Gray code or a held word, and
# hold is meaningless between asynchronous clocks.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks corr_clk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks corr_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks corr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks corr_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
