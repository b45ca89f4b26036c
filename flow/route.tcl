# Routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# Read the clock trees and constraints
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join [file dirname [info script]] eco_margin.tcl]
set_wire_values
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
file mkdir $build_dir/route

# Count the gcell edges over their adjusted capacity, and the excess tracks
proc crowded_edges {report_file} {
  set edges 0
  set excess 0
  if {[file exists $report_file]} {
    set file [open $report_file]
    foreach line [split [read $file] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr excess [expr {$usage - $capacity}]
      }
    }
    close $file
  }
  return [list $edges $excess]
}

# Give back the worst slack over both corners, in ns
proc worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Legalize after repair, and route again the nets of every changed cell
# Each cell that repair adds, resizes or moves loses the wires of its nets,
# so that the router connects them afresh. An incremental global route
# must be open.
proc route_changed_cells {before} {
  detailed_placement
  check_placement
  set rewired 0
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_report \
    -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer \
    -droute_end_iter $::droute_end_iteration
  connect_supplies
  return $rewired
}

# Give back each cell's master and location
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Repair antennas, the nets of the ports included
# The nets between the ports and their buffers are kept from repair, yet the
# pass-through ports reach their buffers in the north gap over a long Metal5
# wire, which needs a diode. Those nets are freed for this repair alone.
proc repair_antennas_with_ports {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# Route globally, stopping on overflow
# The router rewrites its report on every incremental update, so the report
# is copied once global routing fails or detailed routing is about to start.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/global_route_congestion.rpt
set routed_congestion $report_dir/routed_congestion.rpt
file delete $congestion_report $routed_congestion
if {[catch {global_route -congestion_report_file $congestion_report {*}[tool_options global_route]} message]} {
  puts "route: global routing overflows: $message"
  if {[file exists $congestion_report]} {
    file copy -force $congestion_report $routed_congestion
    puts "route: congestion markers in $routed_congestion"
  }
  exit 1
}
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
lassign [crowded_edges $congestion_report] edges excess
puts "route: global routing done, $edges gcell edges over their adjusted capacity by $excess tracks"

# Repair antennas on the global routes
repair_antennas_with_ports
check_placement

# Repair timing on the global routes
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# that the flow estimates, so loads are held 12% under their limit. The
# setup repair takes the tool options of this step, which keep it to the
# cells of failing paths.
set routed_cap_margin 12
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $route_setup_margin {*}[tool_options repair_timing_global_routes]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
if {[catch {global_route -end_incremental} message]} {
  puts "route: global routing overflows after timing repair: $message"
  if {[file exists $congestion_report]} {
    file copy -force $congestion_report $routed_congestion
  }
  exit 1
}
check_placement
file copy -force $congestion_report $routed_congestion
lassign [crowded_edges $routed_congestion] edges excess
puts "route: before detailed routing, $edges gcell edges over their adjusted capacity by $excess tracks"

# Route in detail
set drc_report $report_dir/routed_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_end_iteration
connect_supplies

# Repair what the extracted routes miss, then route the changes again
# Each cell that repair adds, resizes or moves loses the wires of its nets,
# so that the router connects them afresh. The rounds end once both margins
# are met.
set spef_file $build_dir/route/route.spef
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  read_extracted $spef_file
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  puts "route: extracted worst setup slack [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
  if {$setup_slack >= $routed_setup_margin && $hold_slack >= $routed_hold_margin} {
    break
  }

  set before [cell_places]
  global_route -start_incremental
  repair_design -cap_margin $routed_cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  set rewired [route_changed_cells $before]
  puts "route: round $round, $rewired nets rewired after repair on the extracted routes"
}

# Size the cells of the paths that still come near missing
# A last round sizes cells, adding no buffer, where the rounds above ended
# short of the margin.
read_extracted $spef_file
set setup_slack [worst_slack max]
puts "route: worst setup slack [format %.3f $setup_slack] ns after the rounds"
if {$setup_slack < $routed_sizing_margin} {
  set before [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_sizing_margin -sequence size
  repair_timing -hold -hold_margin $routed_hold_margin
  set rewired [route_changed_cells $before]
  read_extracted $spef_file
  puts "route: $rewired nets rewired after the last repair, worst setup slack [format %.3f [worst_slack max]] ns, hold [format %.3f [worst_slack min]] ns under sign-off's reading"
}
file delete $spef_file

# Give each run of constant macro pins a tie cell in front of it
# Placement gives each run of up to 32 pins one tie cell, which global
# placement pulls away from the pins: 25 of the 60 tie nets ran over 300 um
# and the longest 1,028 um (run r18), long enough for coupling to lift a
# constant test input of a macro. Here each run of pins within
# macro_tie_span of each other gets a tie cell of its own, set in front of
# the run's middle and legalized with every other cell held, and the
# placement's tie cells go. The pins are constant, so no timed path changes.
proc place_tie_runs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($::macro_tie_span * $dbu)}]
  set offset [expr {round(($::macro_halo_y + $::row_height) * $dbu)}]
  set old_nets {}
  set old_ties {}
  set runs {}
  foreach net [$block getNets] {
    if {![regexp {^macro_(low|high)_\d+$} [$net getName] -> polarity]} {
      continue
    }
    lappend old_nets $net
    $net setDoNotTouch 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_ties [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
      } else {
        error "route: [$net getName] reaches [[$iterm getInst] getName], not a macro"
      }
    }
    foreach entry [lsort -integer -index 0 $pins] {
      set macro [[lindex $entry 1] getInst]
      set key [list $polarity $macro]
      if {[dict exists $runs $key] && [llength [lindex [dict get $runs $key] end]] < $::macro_tie_pins
          && [lindex $entry 0] - [lindex [dict get $runs $key] end 0 0] <= $span} {
        set list [dict get $runs $key]
        lset list end [concat [lindex $list end] [list $entry]]
        dict set runs $key $list
      } else {
        dict lappend runs $key [list $entry]
      }
    }
  }
  if {[llength $old_ties] == 0} {
    error "route: no macro tie net found"
  }

  # Create the tie cells and move the pins onto their nets
  set new_ties {}
  set pins_moved 0
  set index 0
  dict for {key list} $runs {
    lassign $key polarity macro
    lassign [expr {$polarity eq "low" ? $::tie_low_cell : $::tie_high_cell}] master_name output_name
    set master [[ord::get_db] findMaster $master_name]
    set box [$macro getBBox]
    foreach run [lsort -integer -index {0 0} $list] {
      set x [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2 - [$master getWidth] / 2}]
      lassign [[lindex $run 0 1] getAvgXY] - - pin_y
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset}]
      set tie [odb::dbInst_create $block $master macro_tie_run_${polarity}_$index]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block macro_run_${polarity}_$index]
      [$tie findITerm $output_name] connect $net
      foreach entry $run {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
        incr pins_moved
      }
      $net setDoNotTouch 1
      lappend new_ties $tie
      incr index
    }
  }

  # Take away the placement's tie cells and their nets
  foreach net $old_nets {
    if {[llength [$net getITerms]] > 1} {
      error "route: [$net getName] still has loads"
    }
    odb::dbNet_destroy $net
  }
  foreach tie [lsort -unique $old_ties] {
    odb::dbInst_destroy $tie
  }

  # Legalize the new cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_ties $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "route: [llength $new_ties] tie cells for $pins_moved constant macro pins in place of [llength [lsort -unique $old_ties]]"
}
global_route -start_incremental
place_tie_runs
global_route -end_incremental
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_end_iteration
connect_supplies

# Route the nets that change order 1 taps no higher than Metal4
# Each net loses its wires and one of its pins is joined again, so that the
# incremental global route takes it up, and the router then routes it below
# the held layers while every other net keeps its wires there.
set low_nets [dict create]
set register_index [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set register_index [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
}
foreach name $low_route_registers {
  if {![dict exists $register_index $name]} {
    error "route: no register $name"
  }
  set queue [list [[[dict get $register_index $name] findITerm Q] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $low_nets [$net getName]]} {
      continue
    }
    dict set low_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match $eco_join_pattern [[$iterm getInst] getName]]} {
        dict set low_nets [$net getName] $net
      }
    }
  }
}
proc route_low {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    $net setDoNotTouch $kept
  }
  route_held $nets $::low_route_held_layers $::min_signal_layer $::low_route_top_layer $::drc_report
}
route_low [dict values $low_nets]

# Require each of them below Via4
# The check runs again after each round of antenna repair, whose routing
# can lift them, and those that rose are routed low again.
proc high_nets {nets top_layer} {
  set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  set found {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}
set high [high_nets [dict values $low_nets] $low_route_top_layer]
puts "route: [dict size $low_nets] nets of change order 1 routed on $min_signal_layer to $low_route_top_layer, [llength $high] above"
if {[llength $high] > 0} {
  error "route: nets above $low_route_top_layer: [lrange $high 0 9]"
}

# Repair the antennas that rerouted nets broke, then route the repairs
set antenna_faults [check_antennas]
for {set round 1} {$antenna_faults > 0 && $round <= $antenna_route_rounds} {incr round} {
  repair_antennas_with_ports
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_end_iter $droute_end_iteration
  connect_supplies
  set high [high_nets [dict values $low_nets] $low_route_top_layer]
  if {[llength $high] > 0} {
    route_low [lmap name $high {dict get $low_nets $name}]
    puts "route: antenna round $round, [llength $high] nets of change order 1 routed low again"
  }
  set antenna_faults [check_antennas]
  puts "route: antenna round $round, $antenna_faults faults left"
}

set high [high_nets [dict values $low_nets] $low_route_top_layer]
if {[llength $high] > 0} {
  error "route: nets above $low_route_top_layer after antenna repair: [lrange $high 0 9]"
}

# Count the router's markers and the antenna faults
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
set counts [open $report_dir/routed_counts.rpt w]
puts $counts [format "%-28s %d" crowded_gcell_edges $edges]
puts $counts [format "%-28s %d" crowded_excess_tracks $excess]
puts $counts [format "%-28s %d" router_violations $markers]
puts $counts [format "%-28s %d" antenna_violations $antenna_faults]
close $counts
puts "route: $markers router markers, $antenna_faults antenna faults"

# Save the routed design
write_db $build_dir/route/route.odb
write_def $build_dir/route/route.def
