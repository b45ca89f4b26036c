# Placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan and constraints
read_db $build_dir/floorplan/floorplan.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# Hold the clusters in their gaps
source [file join [file dirname [info script]] regions.tcl]

# Place the cells
global_placement -timing_driven -density $place_density

# Add the spare cells, then stitch the chains by location
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports, then repair slew, load and fanout
# The test controls are held by case analysis in the functional constraints,
# which keeps their ports unbuffered and the scan enable's thousands of loads
# on one net. The case is lifted for these steps.
set held_cases {}
foreach port $case_ports {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held_cases $port $value
    unset_case_analysis [get_ports $port]
  }
}
buffer_ports
estimate_parasitics -placement
repair_design
foreach {port value} $held_cases {
  set_case_analysis $value [get_ports $port]
}

# Keep every port on its own buffer
# Setup repair may hang a late gate straight on an input port, in front of
# its buffer. The net between each port and its buffer is kept as it is,
# except on clock ports, where the tree starts.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
}

# Legalize, then repair what the moves undid
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
connect_supplies

# Save the placement
file mkdir $build_dir/place
write_db $build_dir/place/placed.odb
write_def $build_dir/place/placed.def
