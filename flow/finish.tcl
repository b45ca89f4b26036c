# Finish

source [file join [file dirname [info script]] setup.tcl]

# Read the routed design
read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement

# Save the final layout
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def

# Write the netlists
# The logical netlist leaves out the fill, which has no function. The physical
# one has every cell and the supply pins.
write_verilog -remove_cells $fill_cells $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_physical.v

# Write the parasitics
# The file holds the extraction's own values. Every corner reads it with
# its capacitance scaled (extraction_cap_scales), as sign-off does.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/final.spef
