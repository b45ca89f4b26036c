# Flow checks through placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Record one check's outcome
proc outcome {name problems} {
  if {[llength $problems] == 0} {
    puts "check_flow: $name: pass"
    return
  }
  puts "check_flow: $name: FAIL, [llength $problems] found"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  lappend ::failures $name
}

# Read the constraints, counting queries that match nothing
# Each object query is wrapped for this read only. A -quiet query may match
# nothing by intent.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$command ::sta::${command}_unchecked
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::sta::COMMAND_unchecked {*}$args]]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}
read_sdc $sdc_file
outcome "constraints match objects" $unmatched

# Find endpoints that no constraint times
set listing $report_dir/check_flow_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained {}
set stated 0
set file [open $listing]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> pin]} {
    lappend unconstrained $pin
    continue
  }
  if {[string trim $line] ne ""} {
    error "check_flow: unread line in $listing: $line"
  }
}
close $file
if {$stated != [llength $unconstrained]} {
  error "check_flow: $listing states $stated unconstrained endpoints and lists [llength $unconstrained]"
}
outcome "every endpoint constrained" $unconstrained

# Check that every macro is placed on the grid, inside the core and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend problems "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend problems "check_placement: $message"
}
outcome "macros and cells placed legally" $problems

# Check that every supply pin is on a supply net, and the grid reaches it
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne [$iterm getSigType]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net grid: $message"
  }
}
outcome "supply pins connected" $problems

if {[llength $failures] > 0} {
  error "check_flow: [llength $failures] checks failed: [join $failures {, }]"
}
puts "check_flow: all checks passed"
