# Phalaborwa-CIR scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, every one at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name corr_clk -period 40.0 [get_ports corr_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

# Set uncertainty at 3% of the period
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Hold the static test controls in shift
# The tester keeps the resets released and test_mode high through a whole
# test; test_mode routes the resets around the synchronizers. scan_en is left
# free, since the tester switches it between shift and capture, so its
# network to every scan flop and clock gate is timed against its port
# budget below, as are the functional paths that it selects.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n corr_rst_n apb_presetn}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Apply 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Core clock ports and chains
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {report_ready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] test_mode}]
set core_outputs [get_ports {report_valid report_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$outside -max 12.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 12.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Correlator clock ports and chains
set outside [at_mean_arrival corr_clk]
set corr_inputs [get_ports {corr_valid corr_data[*] pass_in[*] corr_rst_n scan_in[12] scan_in[13] scan_in[14]}]
set corr_outputs [get_ports {pass_out[*] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 12.0 $corr_inputs
set_input_delay {*}$outside -min 0.0 $corr_inputs
set_output_delay {*}$outside -max 12.0 $corr_outputs
set_output_delay {*}$outside -min 0.0 $corr_outputs
set_input_delay {*}$outside -max 12.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]

# APB clock ports and chain
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set_input_delay {*}$outside -max 12.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 12.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
set_input_delay {*}$outside -max 12.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]

# Clock-domain crossings
# Chains never cross clocks, so the only paths between clocks are the
# functional synchronizers, Gray pointers and handshakes, bounded as in
# functional mode; hold is meaningless between unrelated clocks.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks corr_clk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks corr_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks corr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks corr_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# Bound scan_en at the scan flops of the other clocks
# The port has one budget for each clock, and each scan flop is timed
# against the budget of its own clock. The same change also reaches the
# flops of the other two clocks under their budgets, which the tester meets
# by stepping all three clocks together in shift, so those pairs are bounded
# at one shift cycle less the uncertainty.
# A clock gate counts with the clock that drives it, and its test enable is
# SCE as on the flops.
set gate_clocks [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
    dict lappend gate_clocks [get_property $clock name] $gate
  }
}
foreach capture {core_clk corr_clk apb_pclk} {
  set sinks [all_registers -clock $capture -cells]
  if {[dict exists $gate_clocks $capture]} {
    set sinks [concat $sinks [dict get $gate_clocks $capture]]
  }
  set enables [get_pins -of_objects $sinks -filter "lib_pin_name == SCE"]
  foreach launch {core_clk corr_clk apb_pclk} {
    if {$launch ne $capture} {
      set_max_delay 38.8 -ignore_clock_latency -from [get_clocks $launch] -to $enables
    }
  }
}
