# Broken layouts for the spare check

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]
if {![info exists ::env(STAGE_DB)] || ![file isfile $::env(STAGE_DB)]} {
  error "spares_selftest: STAGE_DB is not set or missing"
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/spares_selftest
file mkdir $out_dir

# Pick the grid cluster nearest the core centre
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set sites [spare_sites]
set dropped ""
if {[info exists ::env(SPARE_DROP_CLUSTER)] && $::env(SPARE_DROP_CLUSTER) ne ""} {
  set dropped $::env(SPARE_DROP_CLUSTER)
} else {
  set best 1e30
  foreach {cluster x y gates flops} $sites {
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set dropped $cluster
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_${dropped}_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "spares_selftest: the layout has no cell of cluster $dropped"
}

# Move the first flop of another cluster onto a second clock
# The flop is taken back to its own clock before the cluster is removed. Each
# broken layout comes with the lines that the check must print for it.
set moved ""
foreach {cluster x y gates flops} $sites {
  if {$cluster ne $dropped} {
    set moved spare_${cluster}_flop_0
    set planned [lindex $flops 0]
    break
  }
}
set flop [$block findInst $moved]
if {$flop eq "NULL"} {
  error "spares_selftest: no flop $moved"
}
set clock_pin [$flop findITerm CLK]
set own_net [$clock_pin getNet]
set other ""
foreach {clock chains} $scan_chains {
  if {$clock ne $planned} {
    set other $clock
    break
  }
}
$clock_pin connect [[$block findBTerm $other] getNet]
write_db $out_dir/wrong_clock.odb
set file [open $out_dir/wrong_clock.expect w]
puts $file "^  $moved is on $other, not $planned\$"
close $file
puts "spares_selftest: wrong_clock.odb has $moved on $other, planned $planned"
$clock_pin connect $own_net

# Move the corr_clk spare flops around the north gap onto core_clk
# Row 4 and the gap rows hold every corr_clk spare flop of the grid. Each
# flop takes the clock net of its own cluster's core_clk flop, and gets its
# own net back once the layout is written.
set moved_pins {}
foreach {cluster x y gates flops} $sites {
  if {![string match {r[467]c*} $cluster]} {
    continue
  }
  set index 0
  set core_net ""
  set corr_pins {}
  foreach {clock number} $flops {
    for {set count 0} {$count < $number} {incr count} {
      set flop [$block findInst spare_${cluster}_flop_$index]
      if {$flop eq "NULL"} {
        error "spares_selftest: no flop spare_${cluster}_flop_$index"
      }
      if {$clock eq "core_clk"} {
        set core_net [[$flop findITerm CLK] getNet]
      } elseif {$clock eq "corr_clk"} {
        lappend corr_pins [$flop findITerm CLK]
      }
      incr index
    }
  }
  if {$core_net eq "" || $core_net eq "NULL"} {
    continue
  }
  foreach pin $corr_pins {
    lappend moved_pins $pin [$pin getNet]
    $pin connect $core_net
  }
}
if {[llength $moved_pins] == 0} {
  error "spares_selftest: no corr_clk spare flop in rows 4, 6 and 7"
}
write_db $out_dir/north_clock.odb
set file [open $out_dir/north_clock.expect w]
puts $file {^spares: corr_clk flops within [0-9.]+ um of a spare flop of their clock: FAIL}
close $file
puts "spares_selftest: north_clock.odb has [expr {[llength $moved_pins] / 2}] corr_clk spare flops of rows 4, 6 and 7 on core_clk"
foreach {pin net} $moved_pins {
  $pin connect $net
}

# Give the clock port behind a net
# The trace goes back through buffers, inverters and clock gates, as the
# check's does, so that it holds on the layout after the clock tree too.
proc traced_clock {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::traced_port($net)]} {
    return $::traced_port($net)
  }
  set ::traced_port($net) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set ::traced_port($net) [$bterm getName]
      return $::traced_port($net)
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name] || [string match sg13g2_inv_* $master_name]} {
      set ::traced_port($net) [traced_clock [[$driver findITerm A] getNet]]
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
      set ::traced_port($net) [traced_clock [[$driver findITerm CLK] getNet]]
    }
  }
  return $::traced_port($net)
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the placed flops by clock port
# Spare flops count on the clock they are on, and synchronizer stages are
# left out, as in the check. One functional flop is kept for each clock.
set clock_spares {}
set clock_flop {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || ![$inst isPlaced]} {
    continue
  }
  set port [traced_clock [$clock_pin getNet]]
  if {![dict exists $scan_chains $port]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict lappend clock_spares $port $name {*}[centre $inst]
    continue
  }
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer && ![dict exists $clock_flop $port]} {
    dict set clock_flop $port $inst
  }
}

# Pick the clock with the fewest spare flops
set far_clock ""
foreach clock [dict keys $scan_chains] {
  if {![dict exists $clock_spares $clock] || ![dict exists $clock_flop $clock]} {
    continue
  }
  if {$far_clock eq "" || [llength [dict get $clock_spares $clock]] < [llength [dict get $clock_spares $far_clock]]} {
    set far_clock $clock
  }
}
if {$far_clock eq ""} {
  error "spares_selftest: no clock has both spare and functional flops"
}

# Find the grid site farthest from every spare flop of that clock
set far_site ""
set far_distance -1.0
foreach {cluster x y gates flops} $sites {
  set nearest 1e30
  foreach {spare spare_x spare_y} [dict get $clock_spares $far_clock] {
    set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  if {$nearest > $far_distance} {
    set far_distance $nearest
    set far_site [list $cluster $x $y]
  }
}
if {$far_distance <= $spare_reach_limit} {
  error "spares_selftest: every site lies within $spare_reach_limit um of a $far_clock spare flop"
}

# Move one flop of that clock onto the site
# The site keeps the flop within reach of a cluster, so only the reach of
# its own clock's spare flops fails.
set flop [dict get $clock_flop $far_clock]
set flop_name [$flop getName]
lassign $far_site site_name site_x site_y
lassign [$flop getLocation] old_x old_y
set box [$flop getBBox]
$flop setLocation [expr {round($site_x * $dbu) - ([$box xMax] - [$box xMin]) / 2}] [expr {round($site_y * $dbu) - ([$box yMax] - [$box yMin]) / 2}]
lassign [centre $flop] flop_x flop_y
set nearest 1e30
foreach {spare spare_x spare_y} [dict get $clock_spares $far_clock] {
  set distance [expr {abs($flop_x - $spare_x) + abs($flop_y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set nearest_spare $spare
  }
}
write_db $out_dir/beyond_reach.odb

# Expect the clock's reach to fail on that flop alone
regsub -all {[][\\.^$*+?(){}|]} $flop_name {\\&} flop_pattern
set file [open $out_dir/beyond_reach.expect w]
puts $file "^spares: $far_clock flops within \[0-9.\]+ um of a spare flop of their clock: FAIL, 1 found\$"
puts $file "^  $flop_pattern lies [format %.1f $nearest] um from its nearest $far_clock spare flop $nearest_spare, over "
close $file
puts "spares_selftest: beyond_reach.odb has $flop_name of $far_clock on site $site_name, [format %.1f $nearest] um from spare flop $nearest_spare"
$flop setLocation $old_x $old_y

# Remove every cell of the chosen cluster
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
write_db $out_dir/missing_cluster.odb
set file [open $out_dir/missing_cluster.expect w]
puts $file "^  cluster $dropped is missing "
close $file
puts "spares_selftest: missing_cluster.odb lacks cluster $dropped ([llength $cells] cells)"
