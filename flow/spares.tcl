# Spare cells for late changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Make an instance at a point in um and tie its inputs
proc add_spare {name master_name x y tie_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$tie_net ne ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  return $inst
}

# Lay out the grid of clusters
source [file join [file dirname [info script]] spare_sites.tcl]
set sites [spare_sites]
puts "spares: [expr {[llength $sites] / 5}] clusters on the grid"

# Add the clusters of the pending changes
# Each lies at the middle of the cells that its change edits.
foreach {group pattern gates flops} $spare_targets {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  lappend sites $group [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $gates $flops
}

# Build each cluster
# A tie-low cell serves at most a fixed number of gates, so that no tie net
# runs far. The flops stay free of dont_touch so that the clock tree can
# reach them, with the reset released and the data tied low.
set total 0
set kept {}
foreach {group x y gates flops} $sites {
  set tie_high [add_spare spare_${group}_tie_high [lindex $tie_high_cell 0] $x $y ""]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  [$tie_high findITerm [lindex $tie_high_cell 1]] connect $high_net
  lappend kept [$tie_high getName]
  set tie_count 0
  set served $spare_gates_per_tie
  set cells 1
  foreach {master_name number} $gates {
    for {set index 0} {$index < $number} {incr index} {
      if {$served == $spare_gates_per_tie} {
        set suffix [expr {$tie_count == 0 ? "" : "_$tie_count"}]
        set tie_low [add_spare spare_${group}_tie_low$suffix [lindex $tie_low_cell 0] $x $y ""]
        set low_net [odb::dbNet_create $block spare_${group}_low$suffix]
        [$tie_low findITerm [lindex $tie_low_cell 1]] connect $low_net
        lappend kept [$tie_low getName]
        incr tie_count
        incr cells
        set served 0
      }
      set gate [add_spare spare_${group}_${master_name}_$index $master_name $x $y $low_net]
      lappend kept [$gate getName]
      incr served
      incr cells
    }
  }
  set index 0
  foreach {clock number} $flops {
    set clock_net [[$block findBTerm $clock] getNet]
    for {set count 0} {$count < $number} {incr count} {
      set flop [add_spare spare_${group}_flop_$index $spare_flop $x $y ""]
      [$flop findITerm D] connect $low_net
      [$flop findITerm RESET_B] connect $high_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SCE] connect $scan_enable
      incr index
      incr cells
    }
  }
  incr total $cells
}

# Hold the clusters of a gap in its region
# The legalizer keeps cells that are not members of a region out of it, so
# a cluster whose site lies in a gap joins the gap's group.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach {name x y gates flops} $sites {
      set inside [expr {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]}]
      if {!$inside} {
        continue
      }
      foreach inst [$block getInsts] {
        if {[string match spare_${name}_* [$inst getName]]} {
          $group addInst $inst
        }
      }
      puts "spares: cluster $name joins region [$region getName]"
    }
  }
}

# Join the supplies, then keep the gates from repair
# OpenROAD's global_connect passes over dont_touch cells, so the order matters.
connect_supplies
set_dont_touch $kept
puts "spares: $total cells in [expr {[llength $sites] / 5}] clusters"
