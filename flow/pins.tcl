# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

# Order the ports of one edge, bits of a bus in index order
proc edge_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set name [$bterm getName]
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
        lappend matched [list $index $name]
      }
    }
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Spread ports evenly along a stretch of the north or south edge
proc spread_ports {ports layer x_start x_end y} {
  set count [llength $ports]
  set step [expr {($x_end - $x_start) / $count}]
  if {$step < $::pin_min_pitch} {
    error "pins: $count ports need [expr {$count * $::pin_min_pitch}] um, the stretch has [expr {$x_end - $x_start}] um"
  }
  set position [expr {$x_start + $step / 2.0}]
  foreach port $ports {
    set x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Every signal port must be claimed by one edge
set north_ports [edge_ports {corr_data* corr_valid corr_clk}]
set south_ports [edge_ports {
  report_data* report_valid report_ready core_clk core_rst_n
  scan_en test_mode scan_in* scan_out* corr_rst_n
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq
}]
set west_ports [edge_ports {pass_in*}]
set east_ports [edge_ports {pass_out*}]
set claimed [concat $north_ports $south_ports $west_ports $east_ports]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $claimed} {
    error "pins: port [$bterm getName] belongs to no edge"
  }
}

# Correlator bus and its clock on the north edge over the ingest FIFO
# The clock sits in the middle of the bus.
set half [expr {[llength $north_ports] / 2 - 1}]
set north_ports [concat [lrange $north_ports 0 [expr {$half - 1}]] [lrange $north_ports end-1 end] [lrange $north_ports $half end-2]]
lassign [strip_gap $accumulator_master] gap_west - gap_east
spread_ports $north_ports $vertical_pin_layer [expr {$gap_west + 20}] [expr {$gap_east - 20}] $die_ury

# Report, APB, test, clocks and resets on the south edge under the registers
lassign [strip_gap $residual_master] gap_west - gap_east
spread_ports $south_ports $vertical_pin_layer [expr {$gap_west + 10}] [expr {$gap_east - 10}] 0

# Pass-through on Metal5 level with the accumulator rows
# Over a macro a Metal5 wire cannot leave its track, so each pin takes a track
# that no supply strap covers along the whole strip, and bit i enters west and
# leaves east on the same track.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $accumulator_master} {
    lappend macros [$inst getBBox]
  }
}
set layer [[[ord::get_db] getTech] findLayer $horizontal_pin_layer]
set clearance [expr {round(1.0 * $dbu)}]
set busy {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} {
        continue
      }
      foreach box $macros {
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend busy [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
          break
        }
      }
    }
  }
}
set rows {}
foreach box $macros {
  lappend rows [list [$box yMin] [$box yMax]]
}
set free_tracks {}
set track_step [expr {round($track_pitch_y * $dbu)}]
foreach row [lsort -unique $rows] {
  lassign $row row_bottom row_top
  for {set y [expr {($row_bottom / $track_step + 2) * $track_step}]} {$y < $row_top - $track_step} {incr y $track_step} {
    set covered 0
    foreach band $busy {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend free_tracks $y
    }
  }
}
set count [llength $west_ports]
if {[llength $free_tracks] < $count} {
  error "pins: $count pass-through bits, [llength $free_tracks] free Metal5 tracks over the accumulator rows"
}
set step [expr {double([llength $free_tracks]) / $count}]
for {set bit 0} {$bit < $count} {incr bit} {
  set y [expr {[lindex $free_tracks [expr {int($bit * $step)}]] / double($dbu)}]
  place_pin -pin_name [lindex $west_ports $bit] -layer $horizontal_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $east_ports $bit] -layer $horizontal_pin_layer -location [list $die_urx $y] -force_to_die_boundary
}
puts "pins: [llength $north_ports] north, [llength $south_ports] south, $count west, $count east"
