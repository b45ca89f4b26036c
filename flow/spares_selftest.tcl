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
# broken layout comes with the line that the check must print for it.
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
