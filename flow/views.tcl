# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spef.tcl]
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set output $::env(VIEW_FILE)
file delete $output

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Read one corner only
# With several corners loaded, every timing model would carry the slow
# corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}

# Read the final layout
read_db $build_dir/final/final.odb

switch $view {
  lef {
    # Write the abstract of the block
    write_abstract_lef $output
  }
  liberty {
    # Time the extracted layout against the built trees
    # The constraints come without their input drivers, since the driving
    # cell would be counted into every arc of the model.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_scaled_spef $build_dir/final/final.spef $corner [dict get $view_cap_scales $corner]
    write_timing_model -corner $corner -library_name ${design}_$corner $output
  }
  sdc {
    # Write one mode's constraints with the port budgets resolved on the trees
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_scaled_spef $build_dir/final/final.spef $corner [dict get $view_cap_scales $corner]
    write_sdc $output
  }
  default {
    error "views: unknown view $view"
  }
}

if {![file exists $output] || [file size $output] == 0} {
  error "views: $output was not written"
}
puts "views: wrote $output"
