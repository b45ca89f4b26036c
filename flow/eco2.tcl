# Change order 2: sticky accumulator-saturation flag

source [file join [file dirname [info script]] eco.tcl]
set lane_repeater sg13g2_buf_8
eco_read_base
remove_fillers
global_route -start_incremental

# Find each lane's overflow nets by their function
source $::env(ECO_NETS)

# Take a net inverted, by a new inverter at its driver
proc eco_inverted {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  set name eco2_not_[string map {\\ {} [ _ ] _ . _} [$net getName]]
  set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster $::eco_inverter] ${name}_cell]
  lassign [eco_centre $driver] x y
  eco_set_location $inverter $x $y
  lappend ::eco_new_cells $inverter
  set output [odb::dbNet_create $::block ${name}_net]
  eco_connect $inverter A $net
  eco_connect $inverter Y $output
  return $output
}
set eco_inverter sg13g2_inv_1

# Turn five spare flops of the status group into the new registers
# They are on core_clk leaves and in their chains already, so only their
# data and reset pins change, and they keep their names, so that the clock
# tree keeps its sinks. Their outputs take the registers' names. The reset
# is the status flags' own.
set reset_net [eco_pin_net [eco_register u_registers.done_flag] RESET_B]
set registers {u_registers.saturated_flag u_accumulator.u_lane0.saturated u_accumulator.u_lane1.saturated
  u_accumulator.u_lane2.saturated u_accumulator.u_lane3.saturated}
set old_drivers {}
foreach register $registers index {0 1 2 3 4} {
  set flop [$block findInst spare_status_register_flop_$index]
  if {$flop eq "NULL"} {
    error "eco: no spare flop $index in the status group"
  }
  set data_net [eco_pin_net $flop D]
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  lappend eco_spares_used $flop
  [eco_pin_net $flop Q] rename $register
  eco_connect $flop RESET_B $reset_net
  dict set flops $register $flop
  puts "eco: spare flop $index is now $register"
}

# Join each lane's overflow terms and valid
# A lane gives one to four terms; the four inputs repeat the last term,
# which leaves the OR unchanged.
set port_nets [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set terms {}
  foreach part {i q} {
    foreach term [dict get $eco_nets lane${lane}_$part] {
      lassign $term name inverted
      set net [eco_net $name]
      if {$inverted} {
        set net [eco_inverted $net]
      }
      lappend terms $net
    }
  }
  while {[llength $terms] < 4} {
    lappend terms [lindex $terms end]
  }
  for {set index 0} {$index < 4} {incr index} {
    dict set port_nets "lane_overflow\[[expr {4 * $lane + $index}]\]" [lindex $terms $index]
  }
  dict set port_nets "stage2_valid\[$lane\]" [eco_pin_net [eco_register u_accumulator.u_lane$lane.stage2_valid] Q]
  set flop [dict get $flops u_accumulator.u_lane$lane.saturated]
  dict set port_nets "lane_saturated\[$lane\]" [eco_pin_net $flop Q]
  set next [odb::dbNet_create $block eco2_lane${lane}_saturated_next]
  eco_connect $flop D $next
  dict set port_nets "lane_saturated_next\[$lane\]" $next
}

# Join the held APB request and the read response
dict set port_nets request_sync [eco_pin_net [eco_register u_apb_bridge.u_sync_request.stage\[1\]] Q]
dict set port_nets acknowledge [eco_pin_net [eco_register u_apb_bridge.acknowledge] Q]
dict set port_nets busy [eco_pin_net [eco_register u_apb_bridge.busy] Q]
dict set port_nets hold_write [eco_pin_net [eco_register u_apb_bridge.hold_write] Q]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set port_nets "hold_address\[$bit\]" [eco_pin_net [eco_register u_apb_bridge.hold_address\[$bit\]] Q]
}
dict set port_nets hold_write_data [eco_pin_net [eco_register u_apb_bridge.hold_write_data\[11\]] Q]
dict set port_nets cir_rd_done [eco_pin_net [eco_register u_accumulator.cir_rd_done] Q]

set flag [dict get $flops u_registers.saturated_flag]
dict set port_nets saturated_flag [eco_pin_net $flag Q]
set flag_next [odb::dbNet_create $block eco2_saturated_flag_next]
eco_connect $flag D $flag_next
dict set port_nets saturated_flag_next $flag_next

set response [eco_register u_apb_bridge.response_data\[11\]]
dict set port_nets response_base [eco_pin_net $response D]
set response_next [odb::dbNet_create $block eco2_response_next]
eco_connect $response D $response_next
dict set port_nets response_next $response_next

# Free the cells that tied the flops' data low
foreach driver [lsort -unique $old_drivers] {
  eco_retire $driver
}

# Add the new logic, on spares of the status group where they serve
set cone [eco_read_cone $::env(CONE_NETLIST)]
eco_add_cone $cone $port_nets status_register $spare_reach

# Drive each lane's saturation to the status group from a buffer at the lane
# The lane's register is a spare flop of the status group, 1.3 to 1.6 mm
# away, and repair may not reconnect the pins of a spare while base cells
# are held, so the long wire gets its driver here.
for {set lane 0} {$lane < 4} {incr lane} {
  set net [dict get $port_nets "lane_saturated_next\[$lane\]"]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: lane $lane saturation has no driver"
  }
  lassign [eco_centre $driver] x y
  set master [[ord::get_db] findMaster $lane_repeater]
  set repeater [odb::dbInst_create $block $master eco2_lane${lane}_repeater]
  eco_set_location $repeater $x $y
  lappend eco_new_cells $repeater
  set far_net [odb::dbNet_create $block eco2_lane${lane}_saturated_far]
  eco_move_loads $net $far_net {}
  eco_connect $repeater A $net
  eco_connect $repeater X $far_net
  puts "eco: lane $lane saturation driven by [$repeater getName] at ([format %.1f $x], [format %.1f $y])"
}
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
