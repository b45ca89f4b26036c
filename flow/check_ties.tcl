# Constant macro pin check
# Each constant input of a macro must hang on a tie cell near it: a long
# tie net picks up coupling from the wires beside it, and a constant test
# input of a macro lifted near a clock edge changes what the macro does.
# Each tie net of macro pins is held to a half-perimeter of the tie cell and
# its pins of at most macro_tie_reach.

source [file join [file dirname [info script]] setup.tcl]

# The reach: a run of pins spans at most macro_tie_span (64 um), and its
# tie cell stands a row outside the macro's halo, in front of the run.
set macro_tie_reach 120.0

if {![info exists ::env(STAGE_DB)] || ![file isfile $::env(STAGE_DB)]} {
  error "check_ties: STAGE_DB is not set or not a file"
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]

set nets 0
set pins 0
set longest 0
set longest_net ""
set problems {}
foreach net [$block getNets] {
  set driver NULL
  set macro_pins 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in $tie_masters} {
      set driver $inst
    }
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      incr macro_pins
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || $macro_pins == 0} {
    continue
  }
  incr nets
  incr pins $macro_pins
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$hpwl > $longest} {
    set longest $hpwl
    set longest_net [$net getName]
  }
  if {$hpwl > $macro_tie_reach} {
    lappend problems [format "%s: %d macro pins on %s, half-perimeter %.1f um over %.1f" \
      [$net getName] $macro_pins [$driver getName] $hpwl $macro_tie_reach]
  }
}

puts [format "check_ties: %d tie nets hold %d constant macro pins; the longest, %s, spans %.1f um (limit %.1f)" \
  $nets $pins $longest_net $longest $macro_tie_reach]
if {$nets == 0} {
  lappend problems "no macro pin hangs on a tie cell"
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  puts "check_ties: FAIL, [llength $problems] problems"
  exit 1
}
puts "check_ties: pass"
