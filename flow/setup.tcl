# Views and settings shared by every stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spef.tcl]
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Read the slow and fast corners
define_corners {*}$timing_corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Set the wire values of every corner
# Values are given in ohm and fF per um and scaled to each corner's
# reading of the capacitance.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {corner scale} $::extraction_cap_scales {
    foreach {layer ohms farads} $::wire_layer_values {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $scale * 1e-3}]
    }
    foreach {layer ohms} $::wire_cut_values {
      set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms * 1e-3}]
    }
    lassign $::wire_signal_values ohms farads
    set_wire_rc -corner $corner -signal -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $scale * 1e-3}]
    lassign $::wire_clock_values ohms farads
    set_wire_rc -corner $corner -clock -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $scale * 1e-3}]
  }
  foreach {layer ohms} $::wire_cut_values {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Extract the routed wires, and read them for each corner as sign-off does
# Each corner gets a copy of the file with its capacitance unit scaled, and
# late paths get the constraints' derate alone, as at sign-off.
proc read_extracted {spef_file} {
  set_timing_derate -late $::derate_late
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef_file
  foreach {corner scale} $::extraction_cap_scales {
    read_scaled_spef $spef_file $corner $scale
  }
}

# Read the options that only the layout tool takes
set tool_options {}
if {[info exists ::env(TOOL_OPTIONS)] && $::env(TOOL_OPTIONS) ne ""} {
  source $::env(TOOL_OPTIONS)
}

# Give back the tool's own options for one command
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# Tell which way a placed macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

# Find the gap between the west and east macros of a strip, in um
proc strip_gap {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      lappend west [$box xMax]
    } else {
      lappend east [$box xMin]
    }
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  if {[llength $west] == 0 || [llength $east] == 0} {
    error "no placed $master_name on both sides of the core"
  }
  set box [list [tcl::mathfunc::max {*}$west] [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$top]]
  return [lmap value $box {expr {$value / double($dbu)}}]
}

# Join every supply pin to its net, also those of cells added since
# The rules are given again in each session, since not every tool keeps them
# in the database.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
