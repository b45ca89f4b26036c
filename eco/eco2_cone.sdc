# Saturation flag logic, timed inside one core_clk cycle
# The adder's overflow nets settle late in the cycle, and the lane's
# saturation then crosses the die to its register in the status group, so
# the OR and AND at the lane get little time and the wire most of it.
create_clock -name core_clk -period 7.299
set_input_delay 2.1 -clock core_clk [all_inputs]
set_input_delay 4.5 -clock core_clk [get_ports {lane_overflow* stage2_valid*}]
set_output_delay 2.0 -clock core_clk [all_outputs]
