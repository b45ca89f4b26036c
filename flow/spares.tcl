# Spare cells for late changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set spare_clock_net [[$block findBTerm $spare_clock] getNet]

# Make an instance at a point and tie its inputs
proc add_spare {name master_name x y tie_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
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

foreach {group pattern} $spare_groups {
  # Find the middle of the group's module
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
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]

  # Make the tie cells
  set low_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  set tie_low [add_spare spare_${group}_tie_low [lindex $tie_low_cell 0] $x $y ""]
  [$tie_low findITerm [lindex $tie_low_cell 1]] connect $low_net
  set tie_high [add_spare spare_${group}_tie_high [lindex $tie_high_cell 0] $x $y ""]
  [$tie_high findITerm [lindex $tie_high_cell 1]] connect $high_net
  set kept [list [$tie_low getName] [$tie_high getName]]

  # Add the gates with inputs tied low
  set gates 0
  foreach {master_name number} $spare_gates {
    for {set index 0} {$index < $number} {incr index} {
      set gate [add_spare spare_${group}_${master_name}_$index $master_name $x $y $low_net]
      lappend kept [$gate getName]
      incr gates
    }
  }

  # Add the flops on the clock, reset released
  # The flops stay free of dont_touch so that the clock tree can reach them.
  for {set index 0} {$index < $spare_flop_count} {incr index} {
    set flop [add_spare spare_${group}_flop_$index $spare_flop $x $y ""]
    [$flop findITerm D] connect $low_net
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $spare_clock_net
    [$flop findITerm SCE] connect $scan_enable
  }

  # Join the supplies, then keep the gates from repair
  # OpenROAD's global_connect passes over dont_touch cells, so the order matters.
  connect_supplies
  set_dont_touch $kept
  puts "spares: $gates gates and $spare_flop_count flops for $group at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]])"
}
