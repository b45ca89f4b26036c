# Change order 1: two-tap crossing rule

source [file join [file dirname [info script]] eco.tcl]
eco_read_base
set spare_buffer_reach 60.0
eco_find_blocked_spares $metal_only_held_layers
global_route -start_incremental

# Find the crossing test's outputs by their function
source $::env(ECO_NETS)

# Move the loads of each base output to the new crossing net
set port_nets [dict create]
for {set tap 0} {$tap < 8} {incr tap} {
  lassign [lindex [dict get $eco_nets crossing_$tap] 0] name inverted
  if {$inverted} {
    error "eco: crossing output $tap is only found inverted"
  }
  set base_net [eco_net $name]
  $base_net setDoNotTouch 0
  set crossing_net [odb::dbNet_create $block eco1_crossing_$tap]
  set moved [eco_move_loads $base_net $crossing_net {}]
  puts "eco: crossing $tap on $name, $moved loads moved to eco1_crossing_$tap"
  dict set port_nets "crossing_base\[$tap\]" $base_net
  dict set port_nets "crossing\[$tap\]" $crossing_net
}

# Join the next group's first tap and the threshold where they reach nearest
# A copy that runs near the crossing test on the lower layers is tapped, so
# that no net on the held layers is routed again, through a spare inverter
# where the copy is the inverse.
lassign [eco_middle u_search.u_edge_scan.u_crossing_test.*] anchor_x anchor_y
set inverted_taps 0
proc join_bit {key register} {
  upvar anchor_x anchor_x anchor_y anchor_y port_nets port_nets inverted_taps inverted_taps
  lassign [eco_nearest_tap [eco_pin_net $register Q] $anchor_x $anchor_y $::metal_only_held_layers] net inverted
  if {$inverted} {
    set inverter [eco_take_spare crossing_test sg13g2_inv_1 $anchor_x $anchor_y $::spare_reach]
    if {$inverter eq ""} {
      set inverter [eco_take_spare * sg13g2_inv_1 $anchor_x $anchor_y $::spare_reach_limit]
    }
    if {$inverter eq ""} {
      error "eco: no spare inverter left for $key"
    }
    lappend ::eco_spares_used $inverter
    unset_dont_touch [$inverter getName]
    set output [odb::dbNet_create $::block eco1_tap_[string map {[ _ ] {}} $key]]
    eco_connect $inverter A $net
    eco_connect $inverter Y $output
    incr inverted_taps
    puts "eco: $key from [$net getName] through [$inverter getName]"
    set net $output
  } else {
    puts "eco: $key from [$net getName]"
  }
  dict set port_nets $key $net
}
for {set bit 0} {$bit < 16} {incr bit} {
  join_bit "next_magnitude\[$bit\]" [eco_register "u_search.u_edge_scan.next_magnitude\[$bit\]"]
}
for {set bit 0} {$bit < 20} {incr bit} {
  join_bit "threshold\[$bit\]" [eco_register "u_search.u_noise_floor.threshold\[$bit\]"]
}
puts "eco: $inverted_taps inputs taken inverted"

# Put the new logic on spares beside the crossing test
# The change goes on the metal masks alone, so every gate of the new logic is
# an unused spare of its master, and no cell is added, moved or legalized.
# The threshold's register lies far east, but its nets already reach the
# crossing test, so the new comparison is placed there too.
set cone [eco_read_cone $::env(CONE_NETLIST)]
eco_add_cone $cone $port_nets crossing_test $spare_reach [list $anchor_x $anchor_y] 1
if {[llength $eco_new_cells] > 0} {
  error "eco: [llength $eco_new_cells] new cells in a metal-only change"
}
eco_improve_spares 4 $spare_reach

# Buffer each base crossing output with a strong spare buffer beside it
# Each output is a small gate of the crossing test, and the spares that now
# read it lie tens of um away, which its drive cannot afford on the
# critical crossing paths.
set buffered 0
for {set tap 0} {$tap < 8} {incr tap} {
  set net [dict get $port_nets "crossing_base\[$tap\]"]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [eco_centre $driver] x y
  set buffer [eco_take_spare * sg13g2_buf_4 $x $y $spare_buffer_reach]
  if {$buffer eq ""} {
    puts "eco: no spare buffer within $spare_buffer_reach um of crossing output $tap"
    continue
  }
  lappend eco_spares_used $buffer
  unset_dont_touch [$buffer getName]
  set buffered_net [odb::dbNet_create $block eco1_crossing_base_$tap]
  eco_move_loads $net $buffered_net {}
  eco_connect $buffer A $net
  eco_connect $buffer X $buffered_net
  incr buffered
  puts "eco: crossing output $tap buffered by [$buffer getName]"
}
puts "eco: $buffered crossing outputs buffered"
puts "eco: [llength $eco_spares_used] spares used"

# Route the touched nets below Via4, holding the wires above
eco_route_held $metal_only_held_layers $min_signal_layer $metal_only_top_layer
lassign [eco_extract] setup hold
eco_finish 0
