# Spare cluster sites

# Find the two rows of a macro strip, in um
# Gives back the strip's west part (x1), east part (x0), channel (y0 to y1)
# and outer box.
proc strip_rows {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west_x {}
  set east_x {}
  set lows {}
  set highs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      lappend west_x [$box xMax]
    } else {
      lappend east_x [$box xMin]
    }
    lappend lows [$box yMin]
    lappend highs [$box yMax]
  }
  set bottom [tcl::mathfunc::min {*}$lows]
  set top [tcl::mathfunc::max {*}$highs]
  set channel_low [tcl::mathfunc::min {*}[lmap value $highs {expr {$value < $top ? $value : $top}}]]
  set channel_high [tcl::mathfunc::max {*}[lmap value $lows {expr {$value > $bottom ? $value : $bottom}}]]
  set values [list [tcl::mathfunc::max {*}$west_x] [tcl::mathfunc::min {*}$east_x] $channel_low $channel_high $bottom $top]
  return [lmap value $values {expr {$value / double($dbu)}}]
}

# Lay out the cluster sites
# Columns split the core width evenly. Rows follow the strips: one on the
# middle line of each macro channel, evenly spaced rows across the middle
# band, and one row in the outer part of each gap, where the gap reaches the
# core edge. The accumulator channel's row runs on across the north gap.
# Gives back name, x, y, gates and flops of each cluster of the grid.
proc spare_sites {} {
  foreach name {spare_columns spare_band_rows spare_band_row_pitch spare_edge_row_offset spare_mix spare_channel_extra spare_clock residual_master accumulator_master macro_halo_x} {
    upvar #0 $name $name
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  lassign [strip_rows $residual_master] res_west res_east res_channel_low res_channel_high res_bottom res_top
  lassign [strip_rows $accumulator_master] acc_west acc_east acc_channel_low acc_channel_high acc_bottom acc_top
  set band_middle [expr {($res_top + $acc_bottom) / 2.0}]
  set rows [list \
    [expr {($res_channel_low + $res_channel_high) / 2.0}] [list $core_x0 $res_west {} $res_east $core_x1 {}] 1 \
    [expr {$core_y0 + $spare_edge_row_offset}] [list $res_west $res_east apb_pclk] 0]
  for {set index 0} {$index < $spare_band_rows} {incr index} {
    set spans [list $core_x0 $core_x1 {}]
    if {$index == 0} {
      set spans [list $core_x0 $res_west {} $res_west $res_east apb_pclk $res_east $core_x1 {}]
    } elseif {$index == $spare_band_rows - 1} {
      set spans [list $core_x0 $acc_west {} $acc_west $acc_east corr_clk $acc_east $core_x1 {}]
    }
    lappend rows [expr {$band_middle + ($index - ($spare_band_rows - 1) / 2.0) * $spare_band_row_pitch}] $spans 0
  }
  lappend rows [expr {($acc_channel_low + $acc_channel_high) / 2.0}] [list $core_x0 $acc_west {} $acc_east $core_x1 {}] 1
  lappend rows [expr {($acc_channel_low + $acc_channel_high) / 2.0}] [list $acc_west $acc_east corr_clk] 0
  lappend rows [expr {$core_y1 - $spare_edge_row_offset}] [list $acc_west $acc_east corr_clk] 0

  set column_pitch [expr {($core_x1 - $core_x0) / $spare_columns}]
  set sites {}
  set row_index 0
  foreach {y spans channel} [lsort -real -stride 3 -index 0 $rows] {
    set mix $spare_mix
    if {$channel} {
      foreach {master number} $spare_channel_extra {
        dict incr mix $master $number
      }
    }
    foreach {x0 x1 second_clock} $spans {
      for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $column_pitch}]
        if {$x < $x0 + $macro_halo_x || $x > $x1 - $macro_halo_x} {
          continue
        }
        set flops [expr {$second_clock eq "" ? [list $spare_clock 2] : [list $spare_clock 1 $second_clock 1]}]
        lappend sites [format "r%dc%02d" $row_index $column] $x $y $mix $flops
      }
    }
    incr row_index
  }
  return $sites
}
