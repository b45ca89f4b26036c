# Scan enable network timing in shift mode

source [file join [file dirname [info script]] setup.tcl]

# Read the layout, its parasitics and the shift constraints
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach {corner scale} $extraction_cap_scales {
  read_scaled_spef $::env(STAGE_SPEF) $corner $scale
}

# Collect the network from the port to the scan enables
# The network is every net reached from the port through buffers and
# inverters; it ends at the flops' and clock gates' SCE pins.
set block [ord::get_db_block]
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
set nets {}
set sinks 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr sinks
    }
  }
}
puts "scan_enable: [dict size $nets] nets and $sinks scan enable pins"
if {$sinks == 0} {
  error "scan_enable: no SCE pin reached from $scan_enable_port"
}

# Report the worst slack from the port and the worst slew in the network
set report [open $report_dir/scan_enable.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_ports $scan_enable_port] -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "scan_enable: no $delay path from $scan_enable_port at the $corner corner"
    }
    set line [format "%-6s %-5s slack %7.3f ns to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    puts "scan_enable: $line"
    puts $report $line
  }
}

# Find the worst slew over both corners
set worst 0.0
set worst_pin ""
foreach net [dict values $nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  error "scan_enable: no slew found in the network"
}
set line [format "worst  slew  %7.3f ns at %s" $worst $worst_pin]
puts "scan_enable: $line"
puts $report $line
close $report
