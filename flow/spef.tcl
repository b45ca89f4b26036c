# Extracted wires at each corner

# Read one extraction for a corner with its capacitance scaled
# Sign-off reads the same extraction at every corner with a scale of its
# own, so the file is read through a copy with its capacitance unit scaled.
proc read_scaled_spef {spef_file corner scale} {
  set file [open $spef_file]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]} {
    error "read_scaled_spef: no *C_UNIT 1 PF line in $spef_file"
  }
  set scaled [file rootname $spef_file]_$corner.[pid].spef
  set file [open $scaled w]
  puts -nonewline $file $corner_text
  close $file
  read_spef -corner $corner $scaled
  file delete $scaled
}
