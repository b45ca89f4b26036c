# Synthesis with stages for the equivalence proof

set stage_dir $::env(EQUIV_STAGES)
set reference $::env(EQUIV_REFERENCE)

# Add the stages and the RTL reference to the flow's own synthesis run
# The stages only guide the proof and leave the netlist as it was, so the
# flow's script runs unchanged and every setting stays in one place. The
# reference keeps every box, since synthesis keeps the clock gates by
# dont_touch.
rename synthesize synthesize_netlist
proc synthesize {args} {
  puts "equiv: writing the reference $::reference"
  write_reference -findings $::reference.findings -all_boxes $::reference
  puts "equiv: writing the stages to $::stage_dir"
  synthesize_netlist -stages $::stage_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
