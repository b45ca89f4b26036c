# Placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan and constraints
read_db $build_dir/floorplan/floorplan.odb
read_sdc $sdc_file
source [file join [file dirname [info script]] eco_margin.tcl]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# Hold the clusters in their gaps and fence the channels
source [file join [file dirname [info script]] regions.tcl]

# Share the tie cells of the macro pins
# Synthesis ties every constant macro pin (test inputs, write masks, delay
# selects) to one cell of each polarity, which repair then splits into a
# cell a pin. Each run of pins of one polarity along a macro's pin edge
# gets one tie cell in front of it instead, held from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_cells {}
set macro_ties 0
foreach {polarity cell} [list low $tie_low_cell high $tie_high_cell] {
  lassign $cell master_name output_name
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "NULL" && [[$driver getMaster] getName] eq $master_name} {
        lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
        if {$driver ni $tie_cells} {
          lappend tie_cells $driver
        }
      }
    }
    set box [$inst getBBox]
    set offset [expr {round(($macro_halo_y + $row_height) * $dbu)}]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $macro_tie_pins} {
      set run [lrange $pins $first [expr {$first + $macro_tie_pins - 1}]]
      set x [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
      lassign [[lindex $run 0 1] getAvgXY] - - pin_y
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset}]
      set tie [odb::dbInst_create $block $master macro_tie_${polarity}_$macro_ties]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block macro_${polarity}_$macro_ties]
      [$tie findITerm $output_name] connect $net
      foreach entry $run {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr macro_ties
    }
  }
}
foreach tie $tie_cells {
  set used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    set net [[$tie findITerm [expr {[[$tie getMaster] getName] eq [lindex $tie_low_cell 0] ? [lindex $tie_low_cell 1] : [lindex $tie_high_cell 1]}]] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "place: $macro_ties tie cells serve the constant macro pins"

# Place the cells, then take down the channel fences
global_placement -timing_driven -density $place_density
foreach {region group} $channel_fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Add the spare cells, then stitch the chains by location
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Keep the outputs of the crossing test from repair
# Change order 1 joins the design at these nets, and the ECO finds them by
# their function, so repair must not fold them into the logic that they feed.
set kept_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $eco_join_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![string match $eco_join_pattern [[$load getInst] getName]]} {
        $net setDoNotTouch 1
        incr kept_nets
        break
      }
    }
  }
}
puts "place: $kept_nets outputs of the crossing test kept from repair"

# Buffer the ports, then repair slew, load and fanout
# The test controls are held by case analysis in the functional constraints,
# which keeps their ports unbuffered and the scan enable's thousands of loads
# on one net. The case is lifted for these steps.
set held_cases {}
foreach port $case_ports {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held_cases $port $value
    unset_case_analysis [get_ports $port]
  }
}
buffer_ports
estimate_parasitics -placement
repair_design
foreach {port value} $held_cases {
  set_case_analysis $value [get_ports $port]
}

# Keep every port on its own buffer
# Setup repair may hang a late gate straight on an input port, in front of
# its buffer. The net between each port and its buffer is kept as it is,
# except on clock ports, where the tree starts.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
}

# Keep each port buffer with the cluster that it serves
# The pass-through pins lie level with the accumulator rows, where no row is
# free, so their buffers would otherwise land in the accumulator channels and
# take the tracks of the channel mouths. A buffer whose output or input net
# reaches a cell of a cluster joins that cluster's region.
set joined 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set inputs 0
  set outputs 0
  foreach iterm [$buffer getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  if {$inputs != 1 || $outputs != 1 || [$buffer getGroup] ne "NULL"} {
    continue
  }
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    foreach neighbour [$other getITerms] {
      set group [[$neighbour getInst] getGroup]
      if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
        incr joined
      }
    }
  }
}
puts "place: $joined port buffers joined their clusters"

# Legalize, then repair what the moves undid
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
connect_supplies

# Save the placement
file mkdir $build_dir/place
write_db $build_dir/place/placed.odb
write_def $build_dir/place/placed.def
