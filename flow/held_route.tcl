# Routing below held layers

# Give back the layers that a wire uses, a via's cut and both its metals
proc wire_layers {wire} {
  set layers {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      set upper [[$via getTopLayer] getLowerLayer]
      dict set layers [$upper getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Route the given nets between two layers, holding every wire on the held layers
# The router reroutes neighbours of the nets that it works on, so each other
# net with a wire on a held layer is made special for the run, with its
# wire shapes copied as special boxes, which the router only avoids. Its own
# wire is detached and put back afterwards, unchanged. Nets below the held
# layers stay free to make way. An incremental global route must be open,
# and the given nets must have lost their wires.
proc route_held {nets held_layers bottom_layer top_layer drc_report} {
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }

  # Copy each held wire into special boxes
  set held {}
  set boxes 0
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set on_held 0
    foreach layer [wire_layers $wire] {
      if {$layer in $held_layers} {
        set on_held 1
      }
    }
    if {!$on_held} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  puts "held_route: [expr {[llength $held] / 3}] nets on [join $held_layers {, }] held as $boxes special boxes"

  # Route the nets
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $::droute_end_iteration

  # Put the held wires back
  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  connect_supplies
}
