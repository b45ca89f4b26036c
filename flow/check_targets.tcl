# Floorplan and scan target checks

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] utilization.tcl]

# Floorplan and scan targets
# The outline was set at the first RTL freeze for 46% utilization and is
# fixed since. A later netlist may not crowd it beyond the tolerance, but may
# come out lower: release 1.2's clock gates took the FIFO entries' enable
# logic out, which left 45.49% in the same outline.
set utilization_target 46.0
set utilization_tolerance 0.5
set die_aspect 2.0
set pin_sides {
  north {corr_valid corr_data* corr_clk}
  west {pass_in*}
  east {pass_out*}
  south {report_valid report_data* report_ready apb_* irq scan_en scan_in* scan_out* test_mode core_clk core_rst_n corr_rst_n}
}
set chain_clocks {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11}
  corr_clk {12 13 14}
  apb_pclk {15}
}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set chip_layer TopMetal2

# Fail at once on a missing input or setting
proc require_file {name} {
  if {![info exists ::env($name)]} {
    error "check_targets: $name is not set"
  }
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "check_targets: $name $::env($name) is missing or empty"
  }
  return $::env($name)
}
proc require_number {name} {
  if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
    error "check_targets: the flow settings give no number for $name"
  }
  return [set ::$name]
}
foreach name {signal_layers min_signal_layer max_signal_layer vertical_pin_layer horizontal_pin_layer
              accumulator_master accumulator_pattern residual_master residual_pattern
              scan_in_port scan_out_port scan_enable_port scan_chains synchronizer_patterns} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    error "check_targets: the flow settings give no $name"
  }
}

# Read the design
if {[info exists ::env(STAGE_DEF)]} {
  read_def [require_file STAGE_DEF]
} else {
  read_db [require_file STAGE_DB]
}
set floorplan_def [require_file FLOORPLAN_DEF]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# Record one check's outcome
proc outcome {name problems} {
  if {[llength $problems] == 0} {
    puts "check_targets: $name: pass"
    return
  }
  puts "check_targets: $name: FAIL, [llength $problems] found"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  lappend ::failures $name
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Sort the masters by role
set buffer_masters {}
set inverter_masters {}
set flop_masters {}
set scan_masters {}
set clock_gate_masters {}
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
    } elseif {"CLK" in $pins && "Q" in $pins} {
      lappend flop_masters $name
      if {"SCD" in $pins} {
        lappend scan_masters $name
      }
    }
  }
}
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] in $flop_masters} {
    lappend flops $inst
  }
}
puts "check_targets: [llength $flops] flops, [llength $macros] macros"
if {[llength $flops] == 0 || [llength $macros] == 0} {
  error "check_targets: the design has no flops or no macros"
}

# Measure utilization at the floorplan
# The floorplan stage holds the scan-inserted netlist before any repair or
# spare cell, so its component list gives the cell area. Macro outlines come
# from the design under check, whose die must be the floorplan's.
set file [open $floorplan_def]
set text [read $file]
close $file
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
  error "check_targets: no DIEAREA in $floorplan_def"
}
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> floorplan_dbu]} {
  error "check_targets: no UNITS in $floorplan_def"
}
if {![regexp {\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS} $text -> stated components]} {
  error "check_targets: no COMPONENTS section in $floorplan_def"
}
unset text
set problems {}
set scale [expr {double($dbu) / $floorplan_dbu}]
if {round($x0 * $scale) != [$die xMin] || round($y0 * $scale) != [$die yMin] || round($x1 * $scale) != [$die xMax] || round($y1 * $scale) != [$die yMax]} {
  lappend problems "the floorplan's die ($x0 $y0 $x1 $y1) is not the design's"
}
set cell_area 0.0
set count 0
foreach statement [split [string map [list "\n" " "] $components] ";"] {
  if {[string trim $statement] eq ""} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
    error "check_targets: unread component in $floorplan_def: [string range [string trim $statement] 0 80]"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "check_targets: $floorplan_def names the unknown cell $master_name"
  }
  incr count
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$count != $stated} {
  error "check_targets: $floorplan_def states $stated components and lists $count"
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "check_targets: utilization at the floorplan %.2f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), target %.1f%%, at most %.1f%%" \
  $utilization $cell_area $core_area $macro_area $utilization_target [expr {$utilization_target + $utilization_tolerance}]]
if {$utilization > $utilization_target + $utilization_tolerance} {
  lappend problems [format "utilization %.2f%% is over %.1f%%" $utilization [expr {$utilization_target + $utilization_tolerance}]]
}
outcome "utilization at the floorplan" $problems

# Report utilization on the layout under check
# Repair, trees and spare cells add area after the floorplan, so this figure
# is reported and not held to the target.
set measured [project_utilization]
puts [format "check_targets: utilization on this layout %.2f%% (cells %.0f um2)" \
  [dict get $measured utilization_pct] [dict get $measured cell_area_um2]]

# Check the die outline
set problems {}
puts "check_targets: die [microns [$die dx]] x [microns [$die dy]] um"
if {[$die dx] <= [$die dy]} {
  lappend problems "the long side runs north-south"
}
if {abs([$die dx] - $die_aspect * [$die dy]) > 2 * $grid} {
  lappend problems "the die is [format %.4f [expr {double([$die dx]) / [$die dy]}]]:1, not $die_aspect:1"
}
outcome "die 2:1, long side east-west" $problems

# Find a strip's banks by master and name, by bank number
proc strip_banks {master_name pattern} {
  set banks {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      if {![regexp {bank(\d+)} [$inst getName] -> index]} {
        error "check_targets: no bank number in [$inst getName]"
      }
      dict set banks $index $inst
    }
  }
  return $banks
}

# Check macro orientation and rows
# Each strip has an outer row on its core edge and an inner row one channel
# in. Both accumulator rows face the channel between them. Both residual rows
# face north, so the outer row feeds the channel and the inner row the middle
# band.
set problems {}
set accumulator_banks [strip_banks $accumulator_master $accumulator_pattern]
set residual_banks [strip_banks $residual_master $residual_pattern]
set strips [list \
  accumulator $accumulator_banks north {0 1} R0 {2 3} MX \
  residual $residual_banks south {0 1} MX {2 3} MX]
foreach {strip banks edge outer_row outer_orient inner_row inner_orient} $strips {
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    lappend problems "$strip strip has banks [lsort [dict keys $banks]], not 0 to 3"
    continue
  }
  foreach row [list $outer_row $inner_row] orient [list $outer_orient $inner_orient] {
    foreach index $row {
      set inst [dict get $banks $index]
      if {[$inst getOrient] ne $orient} {
        lappend problems "$strip bank $index is [$inst getOrient], not $orient"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$strip bank $index is [$inst getPlacementStatus], not fixed"
      }
    }
    lassign [lmap index $row {[dict get $banks $index] getBBox}] first second
    if {[$first yMin] != [$second yMin]} {
      lappend problems "$strip banks $row are not in one row"
    }
    set west [expr {min([$first xMin], [$second xMin])}]
    set east [expr {max([$first xMax], [$second xMax])}]
    if {abs($west - [$core xMin]) > $grid} {
      lappend problems "$strip row $row is [microns [expr {$west - [$core xMin]}]] um off the west core edge"
    }
    if {abs($east - [$core xMax]) > $grid} {
      lappend problems "$strip row $row is [microns [expr {[$core xMax] - $east}]] um off the east core edge"
    }
  }
  set outer [[dict get $banks [lindex $outer_row 0]] getBBox]
  set inner [[dict get $banks [lindex $inner_row 0]] getBBox]
  if {$edge eq "north"} {
    if {abs([$outer yMax] - [$core yMax]) > $grid} {
      lappend problems "$strip row $outer_row is [microns [expr {[$core yMax] - [$outer yMax]}]] um off the north core edge"
    }
    if {[$inner yMax] > [$outer yMin]} {
      lappend problems "$strip row $inner_row is not below row $outer_row"
    }
  } else {
    if {abs([$outer yMin] - [$core yMin]) > $grid} {
      lappend problems "$strip row $outer_row is [microns [expr {[$outer yMin] - [$core yMin]}]] um off the south core edge"
    }
    if {[$inner yMin] < [$outer yMax]} {
      lappend problems "$strip row $inner_row is not above row $outer_row"
    }
  }
}
if {[llength $macros] != [dict size $accumulator_banks] + [dict size $residual_banks]} {
  lappend problems "[llength $macros] macros, of which [dict size $accumulator_banks] accumulator and [dict size $residual_banks] residual banks"
}
outcome "macro orientation and rows" $problems

# Check that no cell lies in a macro's halo
set halo_x [expr {round([require_number macro_halo_x] * $dbu)}]
set halo_y [expr {round([require_number macro_halo_y] * $dbu)}]
puts "check_targets: halo [microns $halo_x] um east-west, [microns $halo_y] um north-south"
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set problems {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is inside the halo of $macro"
    }
  }
}
if {$unplaced > 0} {
  lappend problems "$unplaced cells are not placed"
}
outcome "macro keep-outs" $problems

# Check the side of every port
proc port_side {bterm} {
  set die $::die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}
set problems {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [port_side $bterm]
  if {$expected eq ""} {
    lappend problems "$name has no side in the targets"
  } elseif {$actual ne $expected} {
    lappend problems "$name is on [expr {$actual eq "" ? "no edge, unplaced" : $actual}], not $expected"
  }
  incr ports
}
puts "check_targets: $ports signal ports"
outcome "pin sides" $problems

# Check the pass-through pins against the accumulator rows
set problems {}
set row_bottom [tcl::mathfunc::min {*}[lmap inst [dict values $accumulator_banks] {[$inst getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap inst [dict values $accumulator_banks] {[$inst getBBox] yMax}]]
foreach bterm [$block getBTerms] {
  if {![string match pass_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
        lappend problems "[$bterm getName] at y [microns [$box yMin]] um is outside the accumulator rows ([microns $row_bottom] to [microns $row_top] um)"
      }
    }
  }
}
outcome "pass-through level with the accumulator rows" $problems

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

# Give the clock port of a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_source $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst" || [[$object getMaster] getName] ni $::clock_gate_masters} {
      return ""
    }
    set net [[$object findITerm CLK] getNet]
  }
  return ""
}

# Check the chain settings against the targets
set problems {}
if {[lsort -stride 2 -index 0 $scan_chains] ne [lsort -stride 2 -index 0 $chain_clocks]} {
  lappend problems "the flow settings give chains $scan_chains, the targets $chain_clocks"
}
outcome "scan chain settings" $problems

# Walk each chain from its scan input to its scan output
set chain_of {}
set chain_last {}
set problems {}
set chain_count 0
foreach {clock chains} $chain_clocks {
  foreach chain $chains {
    incr chain_count
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend problems "chain $chain has no $scan_in_port or $scan_out_port port"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
      lassign [net_sinks $net SCD] sinks ports
      set scan_ports [lsearch -all -inline -glob $ports "$scan_out_port\\\[*"]
      if {[llength $sinks] + [llength $scan_ports] != 1} {
        lappend problems "chain $chain forks or stops after $length flops ([llength $sinks] scan inputs, ports: $scan_ports)"
        break
      }
      if {[llength $scan_ports] == 1} {
        if {[lindex $scan_ports 0] ne [$scan_out getName]} {
          lappend problems "chain $chain ends at [lindex $scan_ports 0]"
        }
        break
      }
      set flop [lindex $sinks 0]
      if {[dict exists $chain_of $flop]} {
        lappend problems "chain $chain reaches [$flop getName] of chain [dict get $chain_of $flop]"
        break
      }
      dict set chain_of $flop $chain
      incr length
      set last $flop
      set port [clock_port [$flop findITerm CLK]]
      if {$port ne $clock} {
        lappend problems "chain $chain holds [$flop getName] on [expr {$port eq "" ? "no clock port" : $port}], not $clock"
      }
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at [$flop getName], whose output is open"
        break
      }
    }
    dict set chain_last $chain $last
    puts "check_targets: chain $chain on $clock, $length flops"
  }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
if {$scan_ports != $chain_count} {
  lappend problems "$scan_ports scan input ports for $chain_count chains"
}
set outside 0
foreach inst $flops {
  if {![dict exists $chain_of $inst]} {
    if {$outside < 10} {
      lappend problems "[$inst getName] ([[$inst getMaster] getName]) is on no chain"
    }
    incr outside
  }
}
if {$outside > 10} {
  lappend problems "[expr {$outside - 10}] more flops are on no chain"
}
outcome "scan chains, one clock each, every flop once" $problems

# Find the first stage of every synchronizer
# A stage whose data comes from outside its own synchronizer instance is a
# first stage.
set groups {}
foreach inst $flops {
  set name [$inst getName]
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      dict lappend groups [string range $name 0 [expr {[string last . $name] - 1}]] $inst
      break
    }
  }
}
set first_stages {}
dict for {prefix stages} $groups {
  foreach stage $stages {
    lassign [net_source [[$stage findITerm D] getNet]] kind object
    if {$kind ne "inst" || $object ni $stages} {
      dict set first_stages $stage $prefix
    }
  }
}
puts "check_targets: [dict size $groups] synchronizers, [dict size $first_stages] first stages"
set problems {}
if {[dict size $first_stages] == 0} {
  lappend problems "no synchronizer matches $synchronizer_patterns"
}
dict for {chain last} $chain_last {
  if {$last ne "" && [dict exists $first_stages $last]} {
    lappend problems "chain $chain ends on [$last getName], a first stage of [dict get $first_stages $last]"
  }
}
outcome "no chain ends on a synchronizer first stage" $problems

# Check that scan enable reaches every scan flop and clock gate
set problems {}
set scan_enable_targets 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $scan_masters && $master_name ni $clock_gate_masters} {
    continue
  }
  incr scan_enable_targets
  set source [net_source [[$inst findITerm SCE] getNet]]
  if {[lrange $source 0 1] ne [list port $scan_enable_port]} {
    lappend problems "[$inst getName] takes SCE from [source_name $source]"
  } elseif {[lindex $source 2] % 2} {
    lappend problems "[$inst getName] takes SCE inverted from $scan_enable_port"
  }
}
if {$scan_enable_targets == 0} {
  lappend problems "no scan flop or clock gate"
}
outcome "scan enable on every scan flop and clock gate" $problems

# Check the routing layers in the settings
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "check_targets: $name is not a routing layer of the technology"
  }
  return [$layer getRoutingLevel]
}
set top_level [routing_level [lindex $allowed_signal_layers end]]
set problems {}
if {$signal_layers ne $allowed_signal_layers} {
  lappend problems "the flow settings route signals on $signal_layers, not $allowed_signal_layers"
}
foreach name {min_signal_layer max_signal_layer vertical_pin_layer horizontal_pin_layer} {
  set layer [set $name]
  if {$layer ni $allowed_signal_layers} {
    lappend problems "$name is $layer, outside [lindex $allowed_signal_layers 0] to [lindex $allowed_signal_layers end]"
  }
}
if {[routing_level $min_signal_layer] > [routing_level $max_signal_layer]} {
  lappend problems "min_signal_layer $min_signal_layer lies above max_signal_layer $max_signal_layer"
}
outcome "routing layer settings" $problems

# Check the layers used by pins and wires
set problems {}
set supply_ports 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  incr supply_ports $supply
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} {
        lappend problems "supply pin [$bterm getName] is on $layer, not $supply_pin_layer"
      } elseif {!$supply && $layer ni $allowed_signal_layers} {
        lappend problems "[$bterm getName] is on $layer"
      }
    }
  }
}
if {$supply_ports == 0} {
  lappend problems "the block has no supply pins"
}
set signal_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getName] eq $chip_layer} {
          lappend problems "supply net [$net getName] has a shape on $chip_layer"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_wires
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
puts "check_targets: $supply_ports supply ports, $signal_wires routed signal nets"
outcome "pin and wire layers" $problems

if {[llength $failures] > 0} {
  error "check_targets: [llength $failures] checks failed: [join $failures {, }]"
}
puts "check_targets: all checks passed"
