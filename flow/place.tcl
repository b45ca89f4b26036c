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

# Repair slew, load and fanout
# The scan enable is held by case analysis in the functional constraints and
# would keep its thousands of loads on one net, so the case is lifted for this
# repair and it gets its buffer tree.
set scan_enable_case [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_enable_port]]]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
if {$scan_enable_case ne "X"} {
  set_case_analysis $scan_enable_case [get_ports $scan_enable_port]
}

# Legalize, then repair what the moves undid
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
connect_supplies

# Save the placement
file mkdir $build_dir/place
write_db $build_dir/place/placed.odb
write_def $build_dir/place/placed.def
