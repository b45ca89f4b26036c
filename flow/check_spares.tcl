# Spare cell plan check

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]

# Stop at once on an input that the check cannot read
proc give_up {reason} {
  puts "spares: FAIL, $reason"
  exit 1
}
foreach name {spare_mix spare_targets spare_flop spare_gates_per_tie spare_reach_limit tie_low_cell tie_high_cell
              scan_enable_port scan_in_port scan_out_port antenna_diode scan_chains synchronizer_patterns} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    give_up "the flow settings give no $name"
  }
}
if {![info exists ::env(STAGE_DB)] || $::env(STAGE_DB) eq ""} {
  give_up "STAGE_DB is not set"
}
if {![file isfile $::env(STAGE_DB)] || [file size $::env(STAGE_DB)] == 0} {
  give_up "STAGE_DB $::env(STAGE_DB) is missing or empty"
}

# Read the layout
puts "spares: reading $::env(STAGE_DB) as stage $stage"
set start [clock milliseconds]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set problem_lines {}

# Record one check's outcome
proc outcome {name problems} {
  if {[llength $problems] == 0} {
    puts "spares: $name: pass"
    lappend ::problem_lines "$name: pass"
    return
  }
  puts "spares: $name: FAIL, [llength $problems] found"
  lappend ::problem_lines "$name: FAIL, [llength $problems] found"
  foreach problem [lrange $problems 0 29] {
    puts "  $problem"
    lappend ::problem_lines "  $problem"
  }
  if {[llength $problems] > 30} {
    puts "  and [expr {[llength $problems] - 30}] more"
    lappend ::problem_lines "  and [expr {[llength $problems] - 30}] more"
  }
  lappend ::failures $name
}

proc microns {value} {
  return [format %.1f $value]
}

# Sort the masters by role
set buffer_masters {}
set inverter_masters {}
set clock_gate_masters {}
set flop_masters {}
set scan_flop_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      lappend buffer_masters $name
    } elseif {[string match sg13g2_inv_* $name]} {
      lappend inverter_masters $name
    } elseif {"GCLK" in $pins} {
      lappend clock_gate_masters $name
    } elseif {"CLK" in $pins} {
      dict set flop_masters $name 1
      if {"SCD" in $pins} {
        lappend scan_flop_masters $name
      }
    }
  }
}
set tie_low_master [lindex $tie_low_cell 0]
set tie_high_master [lindex $tie_high_cell 0]

# Give the driver of a net behind buffers and inverters
# The result is an instance or a port, with the number of inversions passed.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {$master_name in $::inverter_masters} {
      incr inversions
    } elseif {$master_name ni $::buffer_masters} {
      return [list inst $driver $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Name a source for a message
proc source_name {source} {
  lassign $source kind object
  if {$kind eq "inst"} {
    return "[$object getName] ([[$object getMaster] getName])"
  }
  return [expr {$kind eq "port" ? "port $object" : "nothing"}]
}

# Tell whether a pin is driven by a tie cell of a master
proc tied_to {iterm master_name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_source $net] kind object
  return [expr {$kind eq "inst" && [[$object getMaster] getName] eq $master_name}]
}

# Give the instances that a net reaches through buffers and inverters, by pin name
proc net_sinks {net pin_name} {
  set sinks {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$master_name in $::buffer_masters || $master_name in $::inverter_masters} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend sinks $inst
      }
    }
  }
  return [list $sinks $ports]
}

# Give the clock port of a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  return [net_clock_port [$iterm getNet]]
}

# Give the clock port of a net, looking each net up once
# Before the clock tree one net feeds thousands of flops, and tracing it
# again for each of them is far too slow.
proc net_clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set ::clock_port_of($net) ""
  lassign [net_source $net] kind object
  if {$kind eq "port"} {
    set ::clock_port_of($net) $object
  } elseif {$kind eq "inst" && [[$object getMaster] getName] in $::clock_gate_masters} {
    set ::clock_port_of($net) [net_clock_port [[$object findITerm CLK] getNet]]
  }
  return $::clock_port_of($net)
}

# Count the loads on a net, ports included
proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Plan the cells of one cluster
# Names and tie cells follow the spare placement: one tie-low cell ahead of
# every spare_gates_per_tie gates, and flops numbered across their clocks.
proc plan_cluster {cluster gates flops} {
  set cells [list spare_${cluster}_tie_high [list $::tie_high_master tie_high ""]]
  set tie_count 0
  set served $::spare_gates_per_tie
  foreach {master_name number} $gates {
    for {set index 0} {$index < $number} {incr index} {
      if {$served == $::spare_gates_per_tie} {
        set suffix [expr {$tie_count == 0 ? "" : "_$tie_count"}]
        lappend cells spare_${cluster}_tie_low$suffix [list $::tie_low_master tie_low ""]
        incr tie_count
        set served 0
      }
      lappend cells spare_${cluster}_${master_name}_$index [list $master_name gate ""]
      incr served
    }
  }
  set index 0
  foreach {clock number} $flops {
    for {set count 0} {$count < $number} {incr count} {
      lappend cells spare_${cluster}_flop_$index [list $::spare_flop flop $clock]
      incr index
    }
  }
  return $cells
}

# Build the plan from the grid sites and the pending changes
set plan {}
set planned_cell {}
set cluster_list [spare_sites]
foreach {cluster x y gates flops} $cluster_list {
  dict set plan $cluster [dict create kind grid x $x y $y flops $flops]
}
foreach {cluster pattern gates flops} $spare_targets {
  dict set plan $cluster [dict create kind target pattern $pattern flops $flops]
  lappend cluster_list $cluster {} {} $gates $flops
}
foreach {cluster x y gates flops} $cluster_list {
  foreach {name cell} [plan_cluster $cluster $gates $flops] {
    dict set planned_cell $name [list $cluster {*}$cell]
  }
}
set target_count [expr {[llength $spare_targets] / 4}]
puts "spares: plan of [dict size $plan] clusters, [expr {[dict size $plan] - $target_count}] on the grid and $target_count of the pending changes, [dict size $planned_cell] cells"

# Find the spare cells and sort them into clusters
# A spare that is not in the plan is given the cluster named ahead of its
# tie, flop or gate part.
set found {}
set members {}
set unplanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[dict exists $planned_cell $name]} {
    set cluster [lindex [dict get $planned_cell $name] 0]
    dict set found $name $inst
  } elseif {[regexp {^spare_(.+?)_(tie_|flop_|sg13g2_)} $name -> cluster]} {
    lappend unplanned $inst
  } else {
    set cluster "(unnamed)"
    lappend unplanned $inst
  }
  dict lappend members $cluster $inst
}
puts "spares: [expr {[dict size $found] + [llength $unplanned]}] spare cells in [dict size $members] clusters, [llength $unplanned] of them outside the plan"

# Check that every planned cluster is there and no other
set problems {}
dict for {cluster info} $plan {
  if {![dict exists $members $cluster]} {
    set count 0
    dict for {name cell} $planned_cell {
      incr count [expr {[lindex $cell 0] eq $cluster}]
    }
    lappend problems "cluster $cluster is missing ($count cells planned)"
  }
}
outcome "planned clusters present" $problems
set problems {}
dict for {cluster cells} $members {
  if {![dict exists $plan $cluster]} {
    lappend problems "cluster $cluster is not in the plan ([llength $cells] cells)"
  }
}
outcome "no cluster outside the plan" $problems

# Check every cell of the plan by name and master
set problems {}
dict for {name cell} $planned_cell {
  lassign $cell cluster master_name
  if {![dict exists $members $cluster]} {
    continue
  }
  if {![dict exists $found $name]} {
    lappend problems "$name is missing"
    continue
  }
  set inst [dict get $found $name]
  set actual [[$inst getMaster] getName]
  if {$actual ne $master_name} {
    lappend problems "$name is $actual, not $master_name"
  }
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
  }
}
foreach inst $unplanned {
  set cluster [lindex [regexp -inline {^spare_(.+?)_(tie_|flop_|sg13g2_)} [$inst getName]] 1]
  if {[dict exists $plan $cluster]} {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) is not in the plan of $cluster"
  }
}
outcome "cells of each cluster by name and master" $problems

# Check the spare gates
# A gate is used once any input is on a net that no tie-low cell drives; a
# used gate drives logic and its other inputs may stay tied. An unused gate
# has every input tied low and an output that drives nothing. The antenna
# diode has no output, so it is used as soon as its pin leaves the tie.
set used {}
set problems {}
dict for {name inst} $found {
  lassign [dict get $planned_cell $name] cluster master_name role
  if {$role ne "gate"} {
    continue
  }
  set function_inputs 0
  set open_inputs {}
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      incr outputs
      incr loads [load_count [$iterm getNet]]
    } elseif {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        lappend open_inputs $pin
      } elseif {![tied_to $iterm $tie_low_master]} {
        incr function_inputs
        set function_pin $pin
      }
    }
  }
  if {[llength $open_inputs] > 0} {
    lappend problems "$name has input [join $open_inputs {, }] on no net"
  }
  if {$function_inputs > 0 && ($loads > 0 || $outputs == 0)} {
    dict set used $name $inst
  } elseif {$function_inputs > 0} {
    lappend problems "$name has input $function_pin on [[[$inst findITerm $function_pin] getNet] getName] from [source_name [net_source [[$inst findITerm $function_pin] getNet]]] and drives nothing"
  } elseif {$loads > 0} {
    lappend problems "$name drives $loads pins with every input tied low"
  }
}
outcome "unused gates tied low with free outputs" $problems

# Check the spare flops
# A flop is used once its data is not tied low. Every spare flop keeps its
# planned clock, its scan enable and its place on a chain. An unused flop has
# its reset on its own cluster's tie-high cell.
set clock_problems {}
set tie_problems {}
set chain_problems {}
set on_chain 0
set flop_clocks {}
set flop_count 0
dict for {name inst} $found {
  lassign [dict get $planned_cell $name] cluster master_name role clock
  if {$role ne "flop" || [[$inst getMaster] getName] ni $scan_flop_masters} {
    continue
  }
  incr flop_count
  set port [clock_port [$inst findITerm CLK]]
  dict lappend flop_clocks $cluster [expr {$port eq "" ? "none" : $port}]
  if {$port ne $clock} {
    lappend clock_problems "$name is on [expr {$port eq "" ? "no clock port" : $port}], not $clock"
  }

  set data [$inst findITerm D]
  if {[$data getNet] eq "NULL"} {
    lappend tie_problems "$name has D on no net"
  } elseif {[tied_to $data $tie_low_master]} {
    lassign [net_source [[$inst findITerm RESET_B] getNet]] kind object
    if {$kind ne "inst" || [$object getName] ne "spare_${cluster}_tie_high"} {
      lappend tie_problems "$name has RESET_B from [source_name [list $kind $object]], not spare_${cluster}_tie_high"
    }
  } else {
    dict set used $name $inst
  }
  set source [net_source [[$inst findITerm SCE] getNet]]
  if {[lrange $source 0 1] ne [list port $scan_enable_port] || [lindex $source 2] % 2} {
    lappend tie_problems "$name takes SCE from [source_name $source]"
  }

  set scan_data [$inst findITerm SCD]
  set source [expr {[$scan_data getNet] eq "NULL" ? {} : [net_source [$scan_data getNet]]}]
  lassign $source kind object
  set stitched [expr {($kind eq "port" && [string match "$scan_in_port\\\[*" $object])
    || ($kind eq "inst" && [[$object getMaster] getName] in $scan_flop_masters)}]
  if {!$stitched} {
    lappend chain_problems "$name takes SI from [source_name $source]"
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    lappend chain_problems "$name has Q open"
    continue
  }
  lassign [net_sinks $output SCD] sinks ports
  set scan_ports [lsearch -all -inline -glob $ports "$scan_out_port\\\[*"]
  if {[llength $sinks] + [llength $scan_ports] != 1} {
    lappend chain_problems "$name has Q on [llength $sinks] scan inputs and [llength $scan_ports] scan outputs, not one"
  } elseif {$stitched} {
    incr on_chain
  }
}
outcome "spare flops on their planned clocks" $clock_problems
outcome "spare flop data, reset and scan enable" $tie_problems
outcome "spare flops on scan chains" $chain_problems
puts "spares: [dict size $used] spares used, $on_chain of $flop_count spare flops on scan chains"

# Find the centre of each cluster
set centres {}
dict for {cluster cells} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $cells] / $dbu}]
  set y [expr {$sum_y / [llength $cells] / $dbu}]
  dict set centres $cluster [list $x $y]
}

# Measure each cluster against its site
# Legalization spreads a cluster by a few um. A target cluster's site is the
# middle of the cells that its change edits, and is only reported.
set site_limit 50.0
set problems {}
set sites {}
dict for {cluster info} $plan {
  if {[dict get $info kind] eq "grid"} {
    dict set sites $cluster [list [dict get $info x] [dict get $info y]]
  }
}
foreach {cluster pattern gates flops} $spare_targets {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![string match spare_* [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    dict set sites $cluster [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
}
set offsets {}
dict for {cluster centre} $centres {
  if {![dict exists $sites $cluster]} {
    continue
  }
  lassign [dict get $sites $cluster] site_x site_y
  lassign $centre x y
  set offset [expr {abs($x - $site_x) + abs($y - $site_y)}]
  dict set offsets $cluster $offset
  if {[dict get $plan $cluster kind] eq "grid" && $offset > $site_limit} {
    lappend problems "cluster $cluster lies [microns $offset] um from its site ([microns $site_x], [microns $site_y]), over $site_limit um"
  }
}
outcome "grid clusters within $site_limit um of their sites" $problems

# Measure the reach of the clusters over the standard cells
# A cell is skipped as soon as one cluster lies nearer than both the farthest
# distance found so far and the limit, which keeps the loop to a few million
# steps. Cells over the limit are given back with their exact distance.
proc farthest_cell {cells centres {limit 1e30}} {
  set farthest -1.0
  set farthest_cell ""
  set farthest_cluster ""
  set over {}
  foreach {name x y} $cells {
    set nearest 1e30
    set enough [expr {min($farthest, $limit)}]
    foreach {cluster cluster_x cluster_y} $centres {
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
        if {$nearest <= $enough} {
          break
        }
      }
    }
    if {$nearest > $limit} {
      lappend over $name $nearest $nearest_cluster
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $name
      set farthest_cluster $nearest_cluster
    }
  }
  return [list $farthest $farthest_cell $farthest_cluster $over]
}
set cell_list {}
set cell_count 0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {$master_name eq $antenna_diode} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centre_list {}
dict for {cluster centre} $centres {
  lappend centre_list $cluster {*}$centre
}
set problems {}
if {$unplaced > 0} {
  lappend problems "$unplaced standard cells are not placed"
}
if {[llength $cell_list] == 0 || [llength $centre_list] == 0} {
  lappend problems "no standard cell or no cluster to measure"
  set farthest {0.0 none none}
} else {
  set reach_start [clock milliseconds]
  set farthest [farthest_cell $cell_list $centre_list]
  puts "spares: reach measured over [expr {[llength $cell_list] / 3}] cells and [dict size $centres] clusters in [expr {[clock milliseconds] - $reach_start}] ms"
}
lassign $farthest farthest_distance farthest_name farthest_cluster
puts "spares: farthest cell $farthest_name, [microns $farthest_distance] um from cluster $farthest_cluster, limit $spare_reach_limit um"
if {$farthest_distance > $spare_reach_limit} {
  lappend problems "$farthest_name lies [microns $farthest_distance] um from its nearest cluster $farthest_cluster, over $spare_reach_limit um"
}
outcome "every standard cell within $spare_reach_limit um of a cluster" $problems

# Sort the flops by the clock port they are on
# Spare flops count on the clock that they are on in the layout, whatever
# their plan says. Synchronizer stages are counted apart and not measured.
set reach_clocks [dict keys $scan_chains]
set clock_flops {}
set clock_spares {}
set synchronizer_counts {}
foreach clock $reach_clocks {
  dict set clock_flops $clock {}
  dict set clock_spares $clock {}
  dict set synchronizer_counts $clock 0
}
set other_flops 0
set reach_start [clock milliseconds]
foreach inst [$block getInsts] {
  if {![dict exists $flop_masters [[$inst getMaster] getName]] || ![$inst isPlaced]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $clock_flops $port]} {
    incr other_flops
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match spare_* $name]} {
    dict lappend clock_spares $port $name {*}$centre
    continue
  }
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      set synchronizer 1
      break
    }
  }
  if {$synchronizer} {
    dict incr synchronizer_counts $port
  } else {
    dict lappend clock_flops $port $name {*}$centre
  }
}

# Measure the reach of the spare flops over the flops of each clock
set reach_rows {}
set reach_figures {}
foreach clock $reach_clocks {
  set flops [dict get $clock_flops $clock]
  set spares [dict get $clock_spares $clock]
  set flop_total [expr {[llength $flops] / 3}]
  set spare_total [expr {[llength $spares] / 3}]
  set problems {}
  if {$flop_total == 0} {
    lappend problems "no flop outside the spares is on $clock"
    set reach {0.0 none none {}}
  } elseif {$spare_total == 0} {
    lappend problems "no spare flop is on $clock, for $flop_total flops"
    set reach {0.0 none none {}}
  } else {
    set reach [farthest_cell $flops $spares $spare_reach_limit]
  }
  lassign $reach distance farthest_flop nearest_spare over
  foreach {name flop_distance spare} [lsort -real -decreasing -stride 3 -index 1 $over] {
    lappend problems "$name lies [microns $flop_distance] um from its nearest $clock spare flop $spare, over $spare_reach_limit um"
  }
  set synchronizers [dict get $synchronizer_counts $clock]
  puts "spares: $clock: $flop_total flops, $synchronizers synchronizer stages left out, $spare_total spare flops, farthest flop $farthest_flop, [microns $distance] um from $nearest_spare"
  outcome "$clock flops within $spare_reach_limit um of a spare flop of their clock" $problems
  lappend reach_rows [format "%-9s %6d %6d %6d %8.1f  %-22s %s" $clock $spare_total $flop_total $synchronizers $distance $nearest_spare $farthest_flop]
  lappend reach_figures "$clock [microns $distance]"
}
puts "spares: flop reach measured in [expr {[clock milliseconds] - $reach_start}] ms, $other_flops flops on no clock port of the chains"

# Write the report
set lines [list "Spare cells, stage $stage, $::env(STAGE_DB)" "" "Clusters (um, distances Manhattan)"]
lappend lines [format "%-16s %-6s %-17s %-17s %7s %9s %5s  %s" cluster kind site centre offset cells used flops]
set planned_count {}
dict for {name cell} $planned_cell {
  dict incr planned_count [lindex $cell 0]
}
foreach cluster [lsort -dictionary [dict keys [dict merge $plan $members]]] {
  set kind [expr {[dict exists $plan $cluster] ? [dict get $plan $cluster kind] : "extra"}]
  set site [expr {[dict exists $sites $cluster] ? [format "%.1f %.1f" {*}[dict get $sites $cluster]] : "-"}]
  set centre [expr {[dict exists $centres $cluster] ? [format "%.1f %.1f" {*}[dict get $centres $cluster]] : "-"}]
  set offset [expr {[dict exists $offsets $cluster] ? [format %.1f [dict get $offsets $cluster]] : "-"}]
  set count [expr {[dict exists $members $cluster] ? [llength [dict get $members $cluster]] : 0}]
  set planned [expr {[dict exists $planned_count $cluster] ? [dict get $planned_count $cluster] : 0}]
  set used_count 0
  foreach name [dict keys $used] {
    incr used_count [expr {[lindex [dict get $planned_cell $name] 0] eq $cluster}]
  }
  set clocks {}
  if {[dict exists $flop_clocks $cluster]} {
    foreach clock [dict get $flop_clocks $cluster] {
      dict incr clocks $clock
    }
  }
  lappend lines [format "%-16s %-6s %-17s %-17s %7s %9s %5d  %s" $cluster $kind $site $centre $offset $count/$planned $used_count $clocks]
}
lappend lines "" "Spares by master"
lappend lines [format "%-24s %8s %8s %8s" master planned found used]
set by_master {}
dict for {name cell} $planned_cell {
  set master_name [lindex $cell 1]
  dict update by_master $master_name counts {
    dict incr counts planned
  }
}
foreach inst [concat [dict values $found] $unplanned] {
  dict update by_master [[$inst getMaster] getName] counts {
    dict incr counts found
  }
}
dict for {name inst} $used {
  dict update by_master [[$inst getMaster] getName] counts {
    dict incr counts used
  }
}
foreach master_name [lsort [dict keys $by_master]] {
  set counts [dict get $by_master $master_name]
  set values [lmap key {planned found used} {expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}}]
  lappend lines [format "%-24s %8d %8d %8d" $master_name {*}$values]
}
lappend lines "" "Reach of the spare flops per clock (um, distances Manhattan)"
lappend lines [format "%-9s %6s %6s %6s %8s  %-22s %s" clock spares flops syncs farthest "nearest spare flop" "farthest flop"]
lappend lines {*}$reach_rows
lappend lines "" "Totals"
lappend lines [format "%-36s %d" "spare cells" $spare_count]
lappend lines [format "%-36s %d" "spare cells used" [dict size $used]]
lappend lines [format "%-36s %.2f%% of %d" "share of placed standard cells" [expr {$cell_count ? 100.0 * $spare_count / $cell_count : 0.0}] $cell_count]
lappend lines [format "%-36s %.2f%% (%.0f of %.0f um2)" "share of standard-cell area" [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $spare_area $cell_area]
lappend lines [format "%-36s %s, %.1f um from %s" "farthest standard cell" $farthest_name $farthest_distance $farthest_cluster]
lappend lines [format "%-36s %d of %d" "spare flops on scan chains" $on_chain $flop_count]
if {[dict size $used] > 0} {
  lappend lines "" "Used spares"
  foreach name [lsort [dict keys $used]] {
    lappend lines "  $name"
  }
}
foreach line [lrange $lines 2 end] {
  puts "spares: $line"
}
lappend lines "" "Checks" {*}$problem_lines

# Give the verdict
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $failures] > 0} {
  set verdict "spares: FAIL, [llength $failures] checks failed: [join $failures {, }]"
} else {
  set verdict [format "spares: PASS, %d clusters, %d spare cells (%.2f%% of cells, %.2f%% of area), farthest cell %.1f um, farthest flop per clock %s um, %d of %d flops on chains, %d used, in %s s" \
    [dict size $members] $spare_count [expr {100.0 * $spare_count / $cell_count}] [expr {100.0 * $spare_area / $cell_area}] \
    $farthest_distance [join $reach_figures {, }] $on_chain $flop_count [dict size $used] $seconds]
}
set report_file $report_dir/spares_$stage.rpt
set file [open $report_file w]
puts $file [join [concat $lines [list "" $verdict]] "\n"]
close $file
puts "spares: report in $report_file"
puts $verdict
if {[llength $failures] > 0} {
  exit 1
}
