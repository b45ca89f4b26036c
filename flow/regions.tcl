# Placement regions for the gaps and channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Box each gap inside its strip, clear of the macro halos
lassign [strip_gap $accumulator_master] x0 y0 x1 y1
set gap_boxes [dict create north_gap [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1]]
lassign [strip_gap $residual_master] x0 y0 x1 y1
dict set gap_boxes south_gap [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1]

# Give back the gates that lie between the cells of a set
# Synthesis keeps the module path only on registers, so a cluster's gates are
# found from its registers. A gate belongs to the set once every input comes
# from the set, a port or a tie cell, and it feeds a data input of the set.
# That leaves out read multiplexers whose inputs lie elsewhere, and the logic
# that the registers feed outside the set.
proc gates_between {cells} {
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }

  # Trace the data inputs back to the nearest register, macro or port
  set cone {}
  set pending {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && (![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] eq "D")} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [dict exists $cone $inst] || [dict exists $members $inst] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # Keep the gates of that cone whose inputs all come from the set
  set gates {}
  set pending $cells
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $cone $load] || [dict exists $members $load]} {
          continue
        }
        set local 1
        foreach input [$load getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set net [$input getNet]
          set driven [expr {[llength [$net getBTerms]] > 0}]
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
              set driven [expr {$driven || [dict exists $members $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]}]
            }
          }
          if {!$driven} {
            set local 0
            break
          }
        }
        if {$local} {
          dict set members $load 1
          lappend gates $load
          lappend pending $load
        }
      }
    }
  }
  return $gates
}

# Group each cluster's cells and the gates between them into a region over its gap
# The regions hold the cluster, and other cells may still use the gap.
foreach {gap patterns exceptions} $clusters {
  set region [odb::dbRegion_create $block $gap]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $gap_boxes $gap] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $gap]
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set excepted 0
    foreach pattern $exceptions {
      set excepted [expr {$excepted || [string match $pattern $name]}]
    }
    foreach pattern $patterns {
      if {!$excepted && [string match $pattern $name]} {
        lappend named $inst
        break
      }
    }
  }
  if {[llength $named] == 0} {
    error "regions: no cell matches $patterns"
  }
  set gates 0
  foreach inst [concat $named [gates_between $named]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr gates
    }
  }
  puts "regions: [llength $named] named cells and [expr {$gates - [llength $named]}] gates in $gap ([join [dict get $gap_boxes $gap] {, }])"
}

# Fence each channel's own cells into it during global placement
# Left open, a channel fills with logic of the middle band, and each of its
# wires leaves through the channel mouth. A fence holds the registers on the
# pins of the banks that face the channel, the cells named for those banks and
# the gates between them, and keeps all other cells out. The fences
# come down after global placement, so that repair and tree buffers can still
# be placed at the pins.
set channel_fences {}
foreach {master patterns} [list $accumulator_master [dict get $channel_patterns accumulator] $residual_master [dict get $channel_patterns residual]] {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend banks $inst
    }
  }
  foreach lower $banks {
    # Find the nearest bank above in the same column
    set box [$lower getBBox]
    set upper ""
    foreach inst $banks {
      set other [$inst getBBox]
      if {[$other xMin] == [$box xMin] && [$other yMin] > [$box yMax] && ($upper eq "" || [$other yMin] < [[$upper getBBox] yMin])} {
        set upper $inst
      }
    }
    if {$upper eq ""} {
      continue
    }
    set facing {}
    if {[pin_side $lower] eq "north"} {
      lappend facing $lower
    }
    if {[pin_side $upper] eq "south"} {
      lappend facing $upper
    }

    # Collect the registers on nets that reach no other macro
    set members {}
    foreach bank $facing {
      foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in $macro_clock_pin_names} {
          continue
        }
        set cells {}
        set shared 0
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock]} {
            set shared [expr {$shared || $inst ni $facing}]
          } else {
            lappend cells $inst
          }
        }
        if {!$shared} {
          lappend members {*}$cells
        }
      }
    }

    # Add the cells named for each bank, then the gates between them
    foreach bank $facing {
      regexp {bank(\d+)} [$bank getName] -> index
      foreach pattern $patterns {
        set pattern [format $pattern $index]
        foreach inst [$block getInsts] {
          if {[string match $pattern [$inst getName]]} {
            lappend members $inst
          }
        }
      }
    }
    set members [lsort -unique $members]
    if {[llength $members] == 0} {
      error "regions: no register on the pins of [join [lmap bank $facing {$bank getName}] {, }]"
    }
    set members [concat $members [gates_between $members]]

    set name channel_[lindex [split [$lower getName] .] end-1]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set y0 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    set y1 [expr {[[$upper getBBox] yMin] - round($macro_halo_y * $dbu)}]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    set fenced 0
    foreach inst $members {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr fenced
      }
    }
    lappend channel_fences $region $group
    puts "regions: $fenced cells fenced in $name ([format %.2f [expr {[$box xMin] / double($dbu)}]], [format %.2f [expr {$y0 / double($dbu)}]], [format %.2f [expr {[$box xMax] / double($dbu)}]], [format %.2f [expr {$y1 / double($dbu)}]])"
  }
}
