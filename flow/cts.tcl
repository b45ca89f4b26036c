# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]

# Read the placement and constraints
read_db $build_dir/place/placed.odb
read_sdc $sdc_file
source [file join [file dirname [info script]] eco_margin.tcl]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
estimate_parasitics -placement

# Take the macro clock pins off their clock
# The tree builder balances the macros against the registers, which can clock
# a macro after the registers that capture its read data. The pins are hung on
# the finished tree instead, ahead of those registers.
set macro_clocks {}
foreach entry [macro_clock_pins] {
  lassign $entry inst pin_name
  set iterm [$inst findITerm $pin_name]
  lappend macro_clocks [list $inst $pin_name [$iterm getNet] [capture_registers $inst]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build one tree per clock
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_options clock_tree_synthesis]

# Give the clock sinks between two stacked macros a buffer there
# A leaf buffer outside such a channel reaches the sinks inside only round
# the macros, through the channel's mouth, which gave two spare flops in a
# residual channel a clock slew of 211 ps at the typical corner, over the
# 150 ps limit. The registers and gates of one net in one channel get one
# buffer at their centre, driven from that net. Tree buffers in a channel
# drive their own load and need none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach lower $macros {
  set box [$lower getBBox]
  set top ""
  foreach upper $macros {
    set other [$upper getBBox]
    if {[$other xMin] == [$box xMin] && [$other yMin] > [$box yMax] && ($top eq "" || [$other yMin] < $top)} {
      set top [$other yMin]
    }
  }
  if {$top ne ""} {
    lappend channels [list [$box xMin] [$box yMax] [$box xMax] $top]
  }
}
proc channel_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}
set channel_buffers 0
set buffer_master [[ord::get_db] findMaster $channel_clock_buffer]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[$driver getMaster] getName]]} {
    continue
  }
  set home [channel_of $driver]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match $clock_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set channel [channel_of [$iterm getInst]]
      if {$channel >= 0 && $channel != $home} {
        dict lappend groups $channel $iterm
      }
    }
  }
  dict for {channel iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master channel_clock_buffer_$channel_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block channel_clock_$channel_buffers]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $local
    }
    puts "cts: [llength $iterms] sinks of [$net getName] in a channel get [$buffer getName]"
    incr channel_buffers
  }
}
puts "cts: $channel_buffers buffers for sinks between stacked macros"

# Hang each macro's clock pins on a buffer ahead of its capture registers
# The buffer stands in the channel at the clock pins and keeps their slew
# within the macro's limit. Its input tries the net into the leaf buffer
# nearest the pins that clocks a capture register, then each net further up,
# then the same for the next leaves, and keeps the first one on which the
# pins lead every capture register by the margin at both corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach inst [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
  set pin_names {}
  foreach entry $macro_clocks {
    if {[lindex $entry 0] eq $inst} {
      lassign $entry - pin_name root registers
      lappend pin_names $pin_name
    }
  }
  set macro_pins [lmap pin_name $pin_names {get_pins "[$inst getName]/$pin_name"}]
  set register_pins [lmap register $registers {get_pins "[$register getName]/CLK"}]
  set tree [buffered_nets $root]

  # Place the buffer in the channel in front of the clock pins
  set box [$inst getBBox]
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] - x y
    incr pin_x [expr {$x / [llength $pin_names]}]
    incr pin_y [expr {$y / [llength $pin_names]}]
  }
  set offset [expr {round(($macro_halo_y + $row_height) * $dbu)}]
  set buffer_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  set buffer_input [$buffer findITerm A]
  incr index

  # Find the leaf buffers of the capture registers, nearest the pins first
  # A capture register behind a clock gate counts from the buffer that
  # drives the gate, so the pins never hang below a gate.
  set leaves {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && [lsearch -exact $tree $net] < 0} {
      set driver [net_driver $net]
      set net [expr {$driver eq "NULL" ? "NULL" : [clock_input $driver]}]
    }
    if {$net eq "NULL"} {
      error "cts: [$register getName] is not clocked from [$root getName]"
    }
    set leaf [net_driver $net]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [$leaf getLocation] x y
    lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }

  # List the nets from each leaf's input up to the root
  # The nearest leaf's path comes first. The paths of farther leaves follow,
  # for a tree whose nets near the nearest leaf are all at the fanout limit.
  set candidates {}
  foreach entry [lsort -real -index 0 $leaves] {
    set net [clock_input [lindex $entry 1]]
    while {$net ne "NULL"} {
      if {$net ni $candidates} {
        lappend candidates $net
      }
      set driver [net_driver $net]
      set net [expr {$driver eq "NULL" ? "NULL" : [clock_input $driver]}]
    }
  }
  if {[llength $candidates] == 0} {
    set candidates [list $root]
  }

  # Keep the first net with room on which the pins lead
  set chosen ""
  set best_lead -1e30
  foreach net $candidates {
    if {[net_loads $net] >= $cts_cluster_size} {
      continue
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set lead 1e30
    foreach corner $timing_corners {
      set capture [earliest_arrival $register_pins $corner]
      foreach pin $macro_pins {
        set lead [expr {min($lead, $capture - [arrival_at $pin $corner])}]
      }
    }
    if {$lead > $best_lead} {
      set best_lead $lead
      set chosen $net
    }
    if {$lead >= $macro_clock_lead} {
      break
    }
    $buffer_input disconnect
  }
  if {$chosen eq ""} {
    error "cts: no net of the tree has room for the clock of [$inst getName]"
  }
  if {[$buffer_input getNet] ne $chosen} {
    $buffer_input connect $chosen
    puts "cts: warning: [$inst getName] leads its capture registers by only [format %.3f $best_lead] ns"
  }
  $buffer setDoNotTouch 1
  $clock_net setDoNotTouch 1
  puts "cts: [$inst getName] clocked from [$chosen getName], [format %.3f $best_lead] ns ahead of its capture registers"
}
connect_supplies

# Time against the built tree
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join [file dirname [info script]] eco_margin.tcl]
set_propagated_clock [all_clocks]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
connect_supplies

# Save the trees
file mkdir $build_dir/cts
write_db $build_dir/cts/cts.odb
write_def $build_dir/cts/cts.def
