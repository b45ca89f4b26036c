# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find a strip's four banks by master and name, in bank order
proc find_banks {master_name pattern} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
      regexp {bank(\d)} $name -> index
      lappend banks $index $inst
    }
  }
  if {[llength $banks] != 8} {
    error "macros: expected 4 instances of $master_name matching $pattern, found [expr {[llength $banks] / 2}]"
  }
  set ordered {}
  foreach {index inst} [lsort -integer -index 0 -stride 2 $banks] {
    lappend ordered $inst
  }
  return $ordered
}

# Choose the orientation that turns a master's signal pins north or south
proc orientation_for {master facing} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set pins_low [expr {$sum / $count < [$master getHeight] / 2.0}]
  return [expr {($facing eq "south") == $pins_low ? "R0" : "MX"}]
}

# Place one macro on the manufacturing grid with its pins toward the channel
proc place_bank {inst x y facing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set x [expr {round($x * $dbu / $grid) * $grid / double($dbu)}]
  set y [expr {round($y * $dbu / $grid) * $grid / double($dbu)}]
  set orientation [orientation_for [$inst getMaster] $facing]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  if {[pin_side $inst] ne $facing} {
    error "macros: [$inst getName] $orientation turns its pins [pin_side $inst], not $facing"
  }
  puts "macros: [$inst getName] $orientation at ([format %.3f $x], [format %.3f $y]), pins face $facing"
}

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Accumulator strip on the north edge
# acc0 and acc1 touch the north edge with pins south, acc2 and acc3 sit one
# channel below with pins north. The west pair is flush west, the east pair east.
set banks [find_banks $accumulator_master $accumulator_pattern]
set master [[lindex $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set upper_y [expr {$core_ury - $height}]
set lower_y [expr {$upper_y - $accumulator_channel - $height}]
set east_x [expr {$core_urx - $width}]
place_bank [lindex $banks 0] $core_llx $upper_y south
place_bank [lindex $banks 1] $east_x $upper_y south
place_bank [lindex $banks 2] $core_llx $lower_y north
place_bank [lindex $banks 3] $east_x $lower_y north

# Residual strip on the south edge
# All four banks turn their pins north. res0 and res1 touch the south edge and
# feed the channel above them, whose registers reach the middle band through
# the channel mouths at the central gap. res2 and res3 sit one channel higher
# with their pins on the middle band, so only half of the residual wires pass
# the mouths.
set banks [find_banks $residual_master $residual_pattern]
set master [[lindex $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set upper_y [expr {$core_lly + $height + $residual_channel}]
set east_x [expr {$core_urx - $width}]
place_bank [lindex $banks 0] $core_llx $core_lly north
place_bank [lindex $banks 1] $east_x $core_lly north
place_bank [lindex $banks 2] $core_llx $upper_y north
place_bank [lindex $banks 3] $east_x $upper_y north
