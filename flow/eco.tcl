# ECO steps shared by the revisions

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

set eco $::env(ECO)
set eco_dir $::env(ECO_DIR)
set block ""
set dbu 0
set eco_new_cells {}
set eco_spares_used {}
set eco_touched_nets {}
set eco_retired_cells {}
set eco_extractions 0
set eco_blocked {}
set eco_layers_before {}
set eco_layers_after {}

# Reach of a spare cell, in um from where the new logic belongs
set spare_reach 60.0

# Fanout limit of the cells
set eco_max_fanout 8

# Layers of a metal-only change
# A change on spares is routed below Via4, and every wire on Via4 and above
# is held, so that Via4, Metal5 and the grid keep their masks.
set metal_only_top_layer Metal4
set metal_only_held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Read the routed base and its constraints
proc eco_read_base {} {
  read_db $::env(BASE_DB)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_wire_values
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_dont_use $::dont_use_cells
  set_timing_derate -early $::derate_early
  set_timing_derate -late $::derate_late
  puts "eco: $::eco on [llength [$::block getInsts]] instances of the base"
}

# Find a register by its name in the RTL
# Register instances carry a suffix after the name, and odb escapes brackets.
proc eco_register {name} {
  if {![info exists ::register_index]} {
    set ::register_index [dict create]
    foreach inst [$::block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      set base [lindex [split $plain \$] 0]
      dict lappend ::register_index $base $inst
    }
  }
  if {![dict exists $::register_index $name]} {
    error "eco: no register $name in the base"
  }
  set found [dict get $::register_index $name]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances for register $name"
  }
  return [lindex $found 0]
}

# Give back a net that must exist
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $net
}

# Give back a pin's net, which must exist
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Give back the copy of a signal whose wires come nearest a point
# Repair leaves a register's output behind buffers and inverter pairs, so the
# copy that already runs to the new logic's place is taken, not the long net
# at the register. Delay cells for hold are not followed.
proc eco_nearest_copy {net x y} {
  set best $net
  set best_distance 1e30
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      lassign [eco_centre $inst] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {!$inverted && $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $best
}

# Give back the copy of a signal to tap nearest a point, of either polarity
# Like eco_nearest_copy, but a copy of the inverse serves too, and a copy with
# a wire on one of the held layers is taken only where no other reaches
# near. A copy whose driver is at the fanout limit is never taken. Gives back
# the net and whether it carries the inverse.
proc eco_nearest_tap {net x y held_layers} {
  set best {}
  set best_distance 1e30
  set best_held {}
  set best_held_distance 1e30
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set loads 0
    foreach iterm [$current getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set full [expr {$loads >= $::eco_max_fanout}]
    set on_held 0
    if {[$current getWire] ne "NULL"} {
      foreach layer [eco_wire_layers [$current getWire]] {
        if {$layer in $held_layers} {
          set on_held 1
        }
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      lassign [eco_centre $inst] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y) + ($inverted ? 1.0 : 0.0)}]
      if {!$full && !$on_held && $distance < $best_distance} {
        set best [list $current $inverted]
        set best_distance $distance
      }
      if {!$full && $on_held && $distance < $best_held_distance} {
        set best_held [list $current $inverted]
        set best_held_distance $distance
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![string match spare_* [$inst getName]]} {
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  if {$best ne "" && $best_distance <= $best_held_distance + $::spare_reach} {
    return $best
  }
  if {$best_held eq ""} {
    error "eco: no copy of [$net getName] with a free load"
  }
  return $best_held
}

# Note a net whose wires the ECO must redo
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

# Connect a pin to a net, noting both nets
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Move every load of a net but those listed to another net
proc eco_move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    eco_connect $inst $pin $to
    incr moved
  }
  return $moved
}

# Read a flat gate-level netlist of the ECO's new logic
# Gives back the ports (name, direction, width) and the cells (master, name,
# pin list).
proc eco_read_cone {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set ports {}
  foreach {match direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $text] {
    set bits {}
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
    lappend ports [list $name $direction $bits]
  }
  if {[regexp {\massign\M} $text]} {
    error "eco: $path has an assign, which the ECO does not place"
  }
  set cells {}
  foreach {match master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
      lappend pins $pin [string map {\\ {}} [string trim $net]]
    }
    lappend cells [list $master $name $pins]
  }
  if {[llength $cells] == 0} {
    error "eco: no cells in $path"
  }
  puts "eco: [llength $cells] cells of new logic in $path"
  return [list $ports $cells]
}

# Place a cell at a point in um, as placed but not yet legal
proc eco_set_location {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Give back the centre of a cell in um
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Take an unused spare of a master within reach of a point
# A spare serves only near the logic it joins; a far one costs more wire
# delay than a new cell costs area. Its inputs are tied to the group's low
# net and its output is free.
proc eco_take_spare {group master x y reach} {
  set best ""
  set best_distance $reach
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_${group}_${master}_\[0-9\]* $name] || [lsearch -exact $::eco_spares_used $inst] >= 0 || [dict exists $::eco_blocked $name]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    lassign [eco_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Add the cells of the new logic
# port_nets maps each port bit (name or name[bit]) to a base net. Each cell
# belongs at the middle of the drivers of its inputs, so that the logic sits
# where its inputs come from and its output wire runs to the loads; with an
# anchor, every cell belongs there instead. A cell goes on a spare of its
# master if one lies within reach of that point, else a new cell is made
# there. Nets inside the logic are new.
proc eco_add_cone {cone port_nets group reach {anchor {}} {spares_only 0}} {
  lassign $cone ports cells
  foreach port $ports {
    foreach key [lindex $port 2] {
      if {![dict exists $port_nets $key]} {
        error "eco: no base net given for port bit $key"
      }
    }
  }

  # Make the inner nets
  set nets $port_nets
  foreach cell $cells {
    foreach {pin net} [lindex $cell 2] {
      if {[string match *'* $net]} {
        error "eco: constant $net in the new logic"
      }
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $::block ${::eco}_net_[string trim $net _]]
      }
    }
  }

  # Find the drivers of each net inside the logic
  set inner_driver {}
  foreach cell $cells {
    lassign $cell master name pins
    set view [[ord::get_db] findMaster $master]
    foreach {pin net} $pins {
      if {[[$view findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set inner_driver $net $name
      }
    }
  }

  # Place each cell at the middle of its inputs' drivers, over a few passes
  # for the drivers that are new cells themselves
  set places {}
  foreach cell $cells {
    dict set places [lindex $cell 1] $anchor
  }
  for {set pass 0} {$anchor eq "" && $pass < 6} {incr pass} {
    foreach cell $cells {
      lassign $cell master name pins
      set view [[ord::get_db] findMaster $master]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach {pin net} $pins {
        if {[[$view findMTerm $pin] getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $inner_driver $net]} {
          set place [dict get $places [dict get $inner_driver $net]]
          if {$place ne ""} {
            lassign $place x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
          continue
        }
        foreach iterm [[dict get $nets $net] getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [eco_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  set added {}
  foreach cell $cells {
    lassign $cell master name pins
    set place [dict get $places $name]
    if {$place eq ""} {
      error "eco: cell $name of the new logic has no driven input to place it by"
    }
    lassign $place x y
    set inst [eco_take_spare $group $master $x $y $reach]
    if {$inst eq "" && $spares_only} {
      set inst [eco_take_spare * $master $x $y $::spare_reach_limit]
      if {$inst eq ""} {
        error "eco: no unused spare $master within $::spare_reach_limit um of cell $name"
      }
    }
    if {$inst ne ""} {
      lappend ::eco_spares_used $inst
      unset_dont_touch [$inst getName]
      puts "eco: $name on spare [$inst getName]"
    } else {
      set db_master [[ord::get_db] findMaster $master]
      set inst [odb::dbInst_create $::block $db_master ${::eco}_cell_[string trim $name _]]
      eco_set_location $inst [expr {$x - [$db_master getWidth] / 2.0 / $::dbu}] $y
      lappend ::eco_new_cells $inst
    }
    foreach {pin net} $pins {
      eco_connect $inst $pin [dict get $nets $net]
    }
    lappend added $inst
  }
  return $added
}

# Give back the middle of the cells whose names match, in um
proc eco_middle {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [eco_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free a cell that the edit left without loads
# The cell stays in place with its inputs as they are, and its output net
# goes, so that it is a spare like the others and no base cell is removed.
proc eco_retire {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    eco_touch $net
    $iterm disconnect
    set ::eco_touched_nets [lsearch -all -inline -not -exact $::eco_touched_nets $net]
    odb::dbNet_destroy $net
  }
  puts "eco: [$inst getName] drives nothing now and is left as a spare"
  lappend ::eco_retired_cells [$inst getName]
  return 1
}

# Move each used spare's connections to a nearer unused spare
# The new logic is first put on the spares nearest one point. Each used
# spare then trades places with an unused spare of its master that lies
# nearer the middle of the pins that it connects to, which shortens the new
# wires without moving any cell.
proc eco_improve_spares {passes reach} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swaps 0
    foreach inst $::eco_spares_used {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [eco_centre [$other getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set target_x [expr {$sum_x / $count}]
      set target_y [expr {$sum_y / $count}]
      lassign [eco_centre $inst] x y
      set current [expr {abs($x - $target_x) + abs($y - $target_y)}]
      set master [[$inst getMaster] getName]
      set other [eco_take_spare * $master $target_x $target_y [expr {min($reach, $current - 5.0)}]]
      if {$other eq ""} {
        continue
      }
      unset_dont_touch [$other getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set spare_iterm [$other findITerm $pin]
        if {$spare_iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set spare_net [$spare_iterm getNet]
        if {$net ne "NULL"} {
          eco_touch $net
          $iterm disconnect
        }
        if {$spare_net ne "NULL"} {
          eco_touch $spare_net
          $spare_iterm disconnect
          $iterm connect $spare_net
        }
        if {$net ne "NULL"} {
          $spare_iterm connect $net
        }
      }
      set index [lsearch -exact $::eco_spares_used $inst]
      set ::eco_spares_used [lreplace $::eco_spares_used $index $index $other]
      set_dont_touch [$inst getName]
      incr swaps
    }
    puts "eco: pass $pass, $swaps used spares moved to nearer ones"
    if {$swaps == 0} {
      break
    }
  }
}

# Give back each cell's master and location
proc eco_cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Legalize the new cells with every base cell held
proc eco_legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Legalize only what repair added or resized, with every other cell held
# Repair's own legalizing can shift a neighbour of a new buffer, so a cell
# of the same master goes back to where it was before it is held.
proc eco_legalize_changed {before} {
  set held {}
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "eco: $restored cells put back where they were before repair"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Route the nets that the ECO touched
proc eco_route {} {
  set rewired 0
  foreach net $::eco_touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/${::eco}_drc.rpt \
    -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer \
    -droute_end_iter $::droute_end_iteration
  connect_supplies
  puts "eco: $rewired nets routed again"
  return $rewired
}

# Route the touched nets, holding every wire on the held layers
# The touched nets are routed between the given layers.
proc eco_route_held {held_layers bottom_layer top_layer} {
  set touched {}
  foreach net $::eco_touched_nets {
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      foreach layer [eco_wire_layers [$net getWire]] {
        dict set ::eco_layers_before $layer 1
        if {$layer in $held_layers} {
          puts "eco: touched net [$net getName] had a wire on $layer"
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
  }

  route_held $::eco_touched_nets $held_layers $bottom_layer $top_layer $::report_dir/${::eco}_drc.rpt
  foreach net $::eco_touched_nets {
    if {[$net getWire] ne "NULL"} {
      foreach layer [eco_wire_layers [$net getWire]] {
        dict set ::eco_layers_after $layer 1
      }
    }
  }
  puts "eco: [dict size $touched] nets routed again on $bottom_layer to $top_layer"
  return [dict size $touched]
}

# Find the spares whose pins the held wires may shut in
# A net with a wire on a held layer is held whole, its lower wires too, so a
# spare under one of its Metal1 or Metal2 wires or Via1 cuts can lose the
# router's access to its pins. Such spares are left unused.
proc eco_find_blocked_spares {held_layers} {
  set bucket [expr {20 * $::dbu}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend boxes "$x,$y" [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set ::eco_blocked {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set on_held 0
    foreach layer [eco_wire_layers [$net getWire]] {
      if {$layer in $held_layers} {
        set on_held 1
      }
    }
    if {!$on_held} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
        for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
          if {![dict exists $boxes "$x,$y"]} {
            continue
          }
          foreach entry [dict get $boxes "$x,$y"] {
            lassign $entry inst bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              dict set ::eco_blocked [$inst getName] 1
            }
          }
        }
      }
    }
  }
  puts "eco: [dict size $::eco_blocked] spares lie under wires that are held"
}

# Give back the layers, metal and cut, that a wire uses
proc eco_wire_layers {wire} {
  return [wire_layers $wire]
}

# Give back the worst slack over both corners, in ns
proc eco_worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Extract the routed layout and report its worst slack
proc eco_extract {} {
  set spef_file $::eco_dir/final/eco.spef
  read_extracted $spef_file
  file delete $spef_file
  set setup [eco_worst_slack max]
  set hold [eco_worst_slack min]
  puts "eco: extracted worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  incr ::eco_extractions
  set report $::report_dir/${::eco}_paths_$::eco_extractions.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  return [list $setup $hold]
}

# Repair timing where the ECO broke it, then route the changed cells again
# Base cells are held from repair, so that it only sizes the new cells and
# buffers nets, and no base cell is resized, moved or removed.
proc eco_repair {} {
  set before [eco_cell_places]
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::eco_new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::routed_setup_margin
  repair_timing -hold -hold_margin $::routed_hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_new_cells $inst
    }
  }
  eco_legalize_changed $before
  set changed 0
  dict for {name place} [eco_cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    incr changed
    foreach iterm [[$::block findInst $name] getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  puts "eco: repair changed $changed cells"
  eco_route
}

# Count the router's markers
proc eco_markers {} {
  set markers 0
  set report $::report_dir/${::eco}_drc.rpt
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $file
  }
  return $markers
}

# Fill, then write the ECO's layout, netlists and parasitics
proc eco_finish {{fill 1}} {
  if {$fill} {
    filler_placement $::fill_cells
  }
  connect_supplies
  check_placement
  set final_dir $::eco_dir/final
  file mkdir $final_dir
  write_db $final_dir/final.odb
  write_def $final_dir/final.def
  write_verilog -remove_cells $::fill_cells $final_dir/final.v
  write_verilog -include_pwr_gnd $final_dir/final_physical.v
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $final_dir/final.spef
  set counts [open $::report_dir/${::eco}_counts.rpt w]
  puts $counts [format "%-28s %d" cells_new [llength $::eco_new_cells]]
  puts $counts [format "%-28s %d" spares_used [llength $::eco_spares_used]]
  puts $counts [format "%-28s %d" cells_retired [llength $::eco_retired_cells]]
  puts $counts [format "%-28s %d" nets_touched [llength $::eco_touched_nets]]
  puts $counts [format "%-28s %d" router_violations [eco_markers]]
  puts $counts [format "%-28s %d" antenna_violations [check_antennas]]
  if {[dict size $::eco_layers_after] > 0} {
    puts $counts [format "%-28s %s" touched_layers_before [join [lsort [dict keys $::eco_layers_before]] ,]]
    puts $counts [format "%-28s %s" touched_layers_after [join [lsort [dict keys $::eco_layers_after]] ,]]
  }
  close $counts
}
