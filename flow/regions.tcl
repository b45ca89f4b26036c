# Placement regions for the clusters in the central gaps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Box each gap inside its strip, clear of the macro halos
lassign [strip_gap $accumulator_master] x0 y0 x1 y1
set gap_boxes [dict create north_gap [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1]]
lassign [strip_gap $residual_master] x0 y0 x1 y1
dict set gap_boxes south_gap [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1]

# Group each cluster's cells into a region over its gap
# The regions hold the cluster, and other cells may still use the gap.
foreach {gap patterns} $clusters {
  set region [odb::dbRegion_create $block $gap]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $gap_boxes $gap] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $gap]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "regions: no cell matches $patterns"
  }
  puts "regions: $members cells in $gap ([join [dict get $gap_boxes $gap] {, }])"
}
