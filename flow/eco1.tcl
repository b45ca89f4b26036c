# Change order 1: two-tap crossing rule

source [file join [file dirname [info script]] eco.tcl]
eco_read_base
remove_fillers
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
  set crossing_net [odb::dbNet_create $block eco1_crossing_$tap]
  set moved [eco_move_loads $base_net $crossing_net {}]
  puts "eco: crossing $tap on $name, $moved loads moved to eco1_crossing_$tap"
  dict set port_nets "crossing_base\[$tap\]" $base_net
  dict set port_nets "crossing\[$tap\]" $crossing_net
}

# Join the next group's first tap and the threshold, by their nearest copies
lassign [eco_middle u_search.u_edge_scan.u_crossing_test.*] anchor_x anchor_y
for {set bit 0} {$bit < 16} {incr bit} {
  set register [eco_register "u_search.u_edge_scan.next_magnitude\[$bit\]"]
  set net [eco_nearest_copy [eco_pin_net $register Q] $anchor_x $anchor_y]
  dict set port_nets "next_magnitude\[$bit\]" $net
}
for {set bit 0} {$bit < 20} {incr bit} {
  set register [eco_register "u_search.u_noise_floor.threshold\[$bit\]"]
  set net [eco_nearest_copy [eco_pin_net $register Q] $anchor_x $anchor_y]
  dict set port_nets "threshold\[$bit\]" $net
  puts "eco: threshold bit $bit from [$net getName]"
}

# Add the new logic beside the crossing test
# The threshold's register lies far east, but its nets already reach the
# crossing test, so the new comparison is placed there too.
set cone [eco_read_cone $::env(CONE_NETLIST)]
eco_add_cone $cone $port_nets crossing_test $spare_reach [list $anchor_x $anchor_y]
eco_legalize
puts "eco: [llength $eco_new_cells] new cells, [llength $eco_spares_used] spares used"

# Route the touched nets, then repair and route again while a margin is missed
eco_route
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  lassign [eco_extract] setup hold
  if {$setup >= $routed_setup_margin && $hold >= $routed_hold_margin} {
    break
  }
  eco_repair
}
eco_finish
