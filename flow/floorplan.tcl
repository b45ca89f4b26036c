# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist and constraints
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $sdc_file
set_wire_values

# Snap the core to sites and rows
set core_llx [expr {ceil($core_margin_x / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin_y / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f [expr {$core_urx - $core_llx}]] x [format %.2f [expr {$core_ury - $core_lly}]] um"

# Make the routing tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros and cut rows around them
source [file join [file dirname [info script]] macros.tcl]
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Swap every flop for its scan twin ahead of the power grid
source [file join [file dirname [info script]] scan_replace.tcl]

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins clear of the supply straps
source [file join [file dirname [info script]] pins.tcl]

# Save the floorplan
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
