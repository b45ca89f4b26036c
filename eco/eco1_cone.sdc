# Two-tap crossing logic, timed inside one core_clk cycle
# The threshold and magnitude registers switch about 2.1 ns after the edge
# and the base crossing outputs at about 5.1 ns, and their loads need the
# crossing by about 6.0 ns in the base layout. The budget of the new
# comparison is kept well under the 3 ns that the base's eight take, since
# its cells are placed among them after the fact.
create_clock -name core_clk -period 7.299
set_input_delay 2.1 -clock core_clk [get_ports {next_magnitude* threshold*}]
set_input_delay 4.0 -clock core_clk [get_ports crossing_base*]
set_output_delay 3.0 -clock core_clk [all_outputs]
