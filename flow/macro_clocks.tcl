# Macro clock pins

# Give back the clock pins of every macro as instance and pin name pairs
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[lsearch -exact $::macro_clock_pin_names $name] >= 0} {
        lappend pins [list $inst $name]
      }
    }
  }
  if {[llength $pins] != $::macro_clock_pin_count} {
    error "macro clocks: expected $::macro_clock_pin_count clock pins, found [llength $pins]"
  }
  return $pins
}

# Find the registers that capture a macro's read data
proc capture_registers {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set registers {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "macro clocks: [$inst getName] drives no register"
  }
  return [lsort -unique $registers]
}

# Write each macro clock pin's arrival against its capture registers
proc report_macro_clocks {file_name} {
  set lines [list [format "%-46s %-6s %-6s %9s %9s %9s" macro pin corner arrival capture margin]]
  set worst 1e30
  foreach corner $::timing_corners {
    foreach entry [macro_clock_pins] {
      lassign $entry inst pin_name
      set arrivals {}
      foreach register [capture_registers $inst] {
        lappend arrivals [arrival_at [get_pins "[$register getName]/CLK"] $corner]
      }
      set capture [tcl::mathfunc::min {*}$arrivals]
      set arrival [arrival_at [get_pins "[$inst getName]/$pin_name"] $corner]
      set margin [expr {$capture - $arrival}]
      set worst [expr {min($worst, $margin)}]
      lappend lines [format "%-46s %-6s %-6s %9.3f %9.3f %9.3f" [$inst getName] $pin_name $corner $arrival $capture $margin]
    }
  }
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  return $worst
}

# Give back the latest rising clock arrival at a pin for one corner, in ns
proc arrival_at {pin corner} {
  with_output_to_variable output [list report_arrival -scene $corner -digits 4 $pin]
  set latest ""
  foreach line [split $output \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "macro clocks: no rising clock arrival at [get_full_name $pin] for $corner"
  }
  return $latest
}

# Give back the nets that a clock net reaches through buffers, itself included
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match $::clock_buffer_pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Give back the instance that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Give back the clock net into a buffer or a clock gate
proc clock_input {driver} {
  set pin [$driver findITerm A]
  if {$pin eq "NULL"} {
    set pin [$driver findITerm CLK]
  }
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
}

# Count the input pins on a net
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Give back the earliest rising arrival over a list of pins at a corner
proc earliest_arrival {pins corner} {
  set arrivals [lmap pin $pins {arrival_at $pin $corner}]
  return [tcl::mathfunc::min {*}$arrivals]
}
