# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_masters [dict values $scan_map]
lappend scan_masters $spare_flop

# Give back the net on a pin, making one if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take the constant driver off a scan output port
# The RTL ties each scan output low through a buffer. Those cells go, and any
# other driver stops the run, since the port would then carry logic.
proc free_scan_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan: [$bterm getName] already has loads"
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} {
      odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      set remaining [$input getITerms]
      if {[llength $remaining] == 1 && [string match sg13g2_tie* [[[[lindex $remaining 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $remaining 0] getInst]
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    } else {
      error "scan: [$bterm getName] is driven by $master_name"
    }
  }
}

# Find the instance that drives a net, looking through buffers
proc source_instance {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sort chain items along rows of strips, alternating direction
# An item is one flop, or the stages of one synchronizer in their data order.
proc serpentine {items strip} {
  set keyed {}
  foreach item $items {
    lassign [[lindex $item 0] getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# Collect the scan flops of each clock
# Names are compared without escapes, which the timer and the database write
# differently.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set scan_flops [string map {\\ ""} [$inst getName]] $inst
  }
}
set domain_of {}
foreach {clock chains} $scan_chains {
  foreach register [all_registers -clock $clock -cells] {
    set key [string map {\\ ""} [get_full_name $register]]
    if {![dict exists $scan_flops $key]} {
      continue
    }
    set name [[dict get $scan_flops $key] getName]
    if {[dict exists $domain_of $name]} {
      error "scan: $name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of [$inst getName]]} {
    error "scan: [$inst getName] is on no chain clock"
  }
}

# Line up synchronizer stages, first stage leading
# Flops of one synchronizer instance form one line per bit, from the stage whose
# data comes from outside to the last. A first stage is always followed by its
# own next stage, so it never ends a chain and its output reaches only that stage.
set synchronizers {}
foreach name [dict keys $domain_of] {
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      dict lappend synchronizers [string range $name 0 [expr {[string last . $name] - 1}]] [$block findInst $name]
      break
    }
  }
}
set in_synchronizer {}
set synchronizer_items {}
dict for {prefix stages} $synchronizers {
  set next_of {}
  set first_stages {}
  foreach stage $stages {
    set source [source_instance [[$stage findITerm D] getNet]]
    if {$source in $stages} {
      dict set next_of $source $stage
    } else {
      lappend first_stages $stage
    }
  }
  set lined 0
  foreach stage $first_stages {
    set line [list $stage]
    while {[dict exists $next_of [lindex $line end]]} {
      lappend line [dict get $next_of [lindex $line end]]
    }
    if {[llength $line] < 2} {
      error "scan: [$stage getName] in synchronizer $prefix has no next stage"
    }
    foreach member $line {
      dict set in_synchronizer [$member getName] 1
    }
    lappend synchronizer_items $line
    incr lined [llength $line]
  }
  if {$lined != [llength $stages]} {
    error "scan: synchronizer $prefix has [llength $stages] flops, $lined of them in lines"
  }
}
puts "scan: [llength $synchronizer_items] synchronizer lines kept whole"

# Order and cut the chains of each clock
set chain_list {}
set strip [expr {round(40.0 * $dbu)}]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
foreach {clock chains} $scan_chains {
  set items {}
  foreach item $synchronizer_items {
    if {[dict get $domain_of [[lindex $item 0] getName]] eq $clock} {
      lappend items $item
    }
  }
  dict for {name domain} $domain_of {
    if {$domain eq $clock && ![dict exists $in_synchronizer $name]} {
      lappend items [list [$block findInst $name]]
    }
  }
  set items [serpentine $items $strip]
  set total 0
  foreach item $items {
    incr total [llength $item]
  }

  set chain_index 0
  set chain_items {}
  set placed 0
  foreach item $items {
    lappend chain_items $item
    incr placed [llength $item]
    set chain [lindex $chains $chain_index]
    set last [expr {$chain_index == [llength $chains] - 1}]
    if {!$last && $placed * [llength $chains] >= ($chain_index + 1) * $total} {
      lappend chain_list $chain $chain_items
      set chain_items {}
      incr chain_index
    }
  }
  lappend chain_list [lindex $chains $chain_index] $chain_items
  if {$chain_index != [llength $chains] - 1} {
    error "scan: $clock has too few flops for [llength $chains] chains"
  }
}

# Stitch each chain from its scan input to its scan output
foreach {chain chain_items} $chain_list {
  # End the chain on a plain flop
  set end [lindex $chain_items end]
  if {[llength $end] > 1 || [dict exists $in_synchronizer [[lindex $end 0] getName]]} {
    for {set index [expr {[llength $chain_items] - 2}]} {$index >= 0} {incr index -1} {
      set item [lindex $chain_items $index]
      if {[llength $item] == 1 && ![dict exists $in_synchronizer [[lindex $item 0] getName]]} {
        set chain_items [lreplace $chain_items $index $index]
        lappend chain_items $item
        break
      }
    }
  }

  set flops [concat {*}$chain_items]
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set previous [pin_net [$flop findITerm Q] "scan_chain_${chain}_[$flop getName]"]
  }

  # Drive the scan output from the last flop through a buffer
  free_scan_output $scan_out
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [$scan_out getNet]
  set first [lindex $flops 0]
  set final [lindex $flops end]
  puts "scan: chain $chain [dict get $domain_of [$first getName]], [llength $flops] flops, [$first getName] to [$final getName]"
}
