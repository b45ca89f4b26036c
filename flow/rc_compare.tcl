# Wire values against sign-off

source [file join [file dirname [info script]] setup.tcl]
set values $::env(RC_VALUES)
if {$values ni {flow platform spef}} {
  error "rc_compare: RC_VALUES must be flow, platform or spef, not $values"
}
set rc_dir $::env(RC_DIR)
file mkdir $rc_dir
puts "rc_compare: $::env(STAGE_DB) with the $values wire values"

# Read the layout as the stage report does
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early $derate_early

# Take the flow's wire values, or the platform's alone
# The platform's script writes 2 ohm a cut into the technology, which the
# extraction then reads; release 1.2 timed its layouts so.
if {$values eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set_wire_values
}

# Read the wires
# A given file, sign-off's own extraction, is read for the slow corner with
# its own scale, so that the timer is judged apart from the extraction.
if {$values eq "spef"} {
  set_timing_derate -late $derate_late
  read_spef -corner slow $::env(RC_SPEF)
} else {

  # Write the cut resistances that the extraction takes
  set file [open $rc_dir/${values}_cuts.tsv w]
  puts $file "layer\tohms_per_cut"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts $file "[$layer getName]\t[$layer getResistance]"
    }
  }
  close $file

  # Extract, keeping the unscaled file
  read_extracted $rc_dir/${values}_extracted.spef
}

# Write the slack of every setup endpoint at the slow corner
set count 0
set file [open $rc_dir/${values}_paths.tsv w]
puts $file "endpoint\trole\tslack_ns\tstartpoint"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [format %.4f [sta::time_sta_ui [$path_end slack]]]
  set endpoint [get_full_name [$path_end pin]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  puts $file "$endpoint\t[$path_end check_role]\t$slack\t$startpoint"
  incr count
}
close $file
puts "rc_compare: $count endpoints in $rc_dir/${values}_paths.tsv"

# Keep the worst paths for reading
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4 > $rc_dir/${values}_setup.rpt
