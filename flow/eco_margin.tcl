# Margin for the pending change on the crossing test outputs

# Tighten the paths through the crossing test
# Change order 1 puts a two-input AND on spares after each output of the
# test, so the flow repairs every path through the test to this margin under
# the period. The margin is for repair alone, and the sign-off constraints do
# not hold it.
set eco_join_pins [get_pins -of_objects [get_cells $eco_join_pattern] -filter "direction == output"]
if {[llength $eco_join_pins] == 0} {
  error "eco_margin: no cell matches $eco_join_pattern"
}
set_max_delay [expr {[get_property [get_clocks core_clk] period] - $eco_join_margin}] -through $eco_join_pins
puts "eco_margin: paths through [llength $eco_join_pins] pins of the crossing test timed $eco_join_margin ns under the period"
