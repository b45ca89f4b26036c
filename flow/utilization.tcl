# Utilization by the project's definition

# Give standard-cell area over core area less the macro outlines, with the areas
proc project_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$dx > 0 && $dy > 0} {
        set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
      }
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  return [dict create utilization_pct [expr {100.0 * $cell_area / $free_area}] \
    cell_area_um2 $cell_area core_area_um2 $core_area macro_area_um2 $macro_area]
}
