Swamphen-TCB interface
======================

This is what is seen at the ports and registers of ``tcb_top``, and at the ports of
``tcb_tile``. Arithmetic and scheduling are in ``plan.rst``.

Top ports
---------

=====================  ====  =====  =====================================================
Port                   Dir   Width  Function
=====================  ====  =====  =====================================================
``clk``                in    1      core clock, 1.125 GHz
``rst_n``              in    1      core reset, active low, asynchronous
``s_axis_tdata``       in    32     four samples, sample 0 in bits 7:0
``s_axis_tvalid``      in    1
``s_axis_tready``      out   1      low while the core is in reset or the buffer is full
``m_axis_tdata``       out   64     result beats
``m_axis_tvalid``      out   1
``m_axis_tlast``       out   1      last beat of a result
``m_axis_tready``      in    1
``pclk``               in    1      APB clock, 200 MHz, asynchronous to ``clk``
``presetn``            in    1      APB reset, active low, asynchronous
``paddr``              in    16     byte address; bits 1:0 are ignored
``psel``               in    1
``penable``            in    1
``pwrite``             in    1
``pwdata``             in    32
``pstrb``              in    4      a write needs all four strobes
``pprot``              in    3      ignored
``prdata``             out   32
``pready``             out   1
``pslverr``            out   1
``scan_en``            in    1      scan shift enable; 0 in functional mode
``scan_in``            in    8      chains 0-3 through the tiles, 4-6 top ``clk``, 7 ``pclk``
``scan_out``           out   8
=====================  ====  =====  =====================================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which ``tvalid`` and
``tready`` are both high. The sample stream has no ``tlast``; chunks are counted in
beats from the core reset.

Tile ports
----------

``TAPS`` sets the record width: ``RECORD_BITS = 120 + 16 (4 TAPS + 4)``, 696 with eight
taps. The context is 224 bits. Both formats are in ``plan.rst``.

================  ====  ===============  ===============================================
Port              Dir   Width            Function
================  ====  ===============  ===============================================
``clk``           in    1                core clock
``rst_n``         in    1                synchronous core reset from the top, active low
``bc_data``       in    32               sample beat from the broadcast tree
``bc_valid``      in    1                ``bc_data`` holds a beat
``bc_start``      in    1                first beat of a pass
``bc_ctx_shift``  in    1                shift the context chain of this row
``bc_res_shift``  in    1                shift the record chain of this row
``ctx_in``        in    224              context from the west neighbour
``ctx_out``       out   224              this tile's context stage, to the east
``res_in``        in    RECORD_BITS      record from the west neighbour
``res_out``       out   RECORD_BITS      this tile's record stage, to the east
``scan_en``       in    1
``scan_in``       in    4
``scan_out``      out   4
================  ====  ===============  ===============================================

All tile inputs are registered inside the tile before use. The strobes are
registered too, so a context stage takes ``ctx_in`` at the end of the cycle after the one
in which ``bc_ctx_shift`` is high, and a record stage takes ``res_in`` likewise after
``bc_res_shift``. The source of a row holds ``ctx_in`` and ``res_in`` over both cycles,
and strobes of one chain are at least two cycles apart. ``ctx_out`` and ``res_out`` of
the tiles of a row change at the same clock edge, so the chain passes flop to flop. At ``bc_start`` the tile starts a pass with its context
stage; if that context is valid it loads its record into the record stage 80 cycles later
(``TILE_RECORD_DELAY``), and ``res_out`` shows it from the following cycle. A ``bc_start``
must come at least 68 cycles after the previous one, and ``bc_res_shift`` is never high
in cycle 79 after a ``bc_start``, because that shift would take effect at the edge of the
record load. The 64 beats of a pass come in consecutive cycles.

Register map
------------

Addresses are byte addresses. Every register and memory word is 32 bits.

============  =============  ====  =========================================================
Address       Name           Acc.  Content
============  =============  ====  =========================================================
0x0000        ``ID``         RO    bits 7:0 ``TAPS``, 15:8 tile count (12), 31:16 0x7CB1
0x0004        ``STATUS``     RO    bit 0 a round is running, bit 1 the buffer's write half is
                                   full, other bits 0
0x0008        ``CHUNK``      RO    number of the chunk being received (32 bits)
0x000C        ``OVERRUN``    RW    bits 15:0 results dropped by overrun, saturating at
                                   65,535; a write clears it
0x0100+4k     ``ENABLE[k]``  RW    k = 0 .. 14: bit i enables slot 32k + i
0x0180+4k     ``BUSY[k]``    RO    k = 0 .. 14: bit i is slot 32k + i's busy bit
0x4000+32s    context ``s``   RW    s = 0 .. 479: word 0-3 state, word 4-7 configuration
0x8000+32r    E1 row ``r``    RW    r = 0 .. 767: word w holds bits 32w+31 : 32w
0xE000+8r     L1C row ``r``   RW    r = 0 .. 255: word w holds bits 32w+31 : 32w
============  =============  ====  =========================================================

Word ``w`` of a 128-bit or 256-bit memory row is at offset ``4w``. An access to any other
address completes with ``pslverr``; a write there has no effect and a read returns 0.
A write with ``pstrb`` other than 0xF completes with ``pslverr`` and no effect. Writes to
read-only registers complete with ``pslverr``.

State word
~~~~~~~~~~

=========  ========  ============================================================
Bits       Name      Meaning
=========  ========  ============================================================
31:0       theta     carrier phase
63:32      f         code fraction, 2^-32 twelfth
77:64      c         chip index, below the code length
81:78      u         twelfth, 0 to 11
82         first     first-pass flag: wait for the start chunk, start the row afresh
95:83      --        reserved; the write-back writes 0
111:96     chunk     start chunk as written; after a pass, the chunk it took
127:112    --        reserved; the write-back writes 0
=========  ========  ============================================================

Configuration word
~~~~~~~~~~~~~~~~~~

=========  ==========  ===========================================================
Bits       Name        Meaning
=========  ==========  ===========================================================
31:0       rho         carrier rate, 2^-32 cycle a sample
61:32      r           code rate, 2^-32 twelfth a sample
63:62      --          ignored
77:64      pilot       E1: pair index in bits 68:64 (0 to 23). L1C: pilot Weil index
91:78      pilot_ins   L1C: pilot insertion point
92         signal      0 E1, 1 L1C
95:93      spacing     tap spacing minus one, in twelfths
109:96     data        L1C: data Weil index
123:110    data_ins    L1C: data insertion point
127:124    --          ignored
=========  ==========  ===========================================================

A chip index at or above the code length, an E1 pair index above 23 or an L1C index
or insertion point out of range gives unspecified chunk sums for that slot only.

Result format
-------------

A result is ``1 + ceil(20 (4 TAPS + 4) / 64)`` beats, 13 with eight taps, with
``m_axis_tlast`` on the last.

=============  ======================================================================
Beat 0 bits    Content
=============  ======================================================================
8:0            slot
9              overrun: an earlier result of this slot was dropped
15:10          0
24:16          epoch offset ``e``, 1 to 256
31:25          0
47:32          low 16 bits of the number of the chunk that held the epoch
63:48          number of passes summed into the result, saturating at 65,535
=============  ======================================================================

Beats 1 onwards hold the accumulators as one vector ``V`` with accumulator ``m`` in
``V[20m+19 : 20m]``: beat ``b`` is ``V[64b-1 : 64b-64]``, with zeros past the last
accumulator.

Requests that meet
------------------

======================================================  ====================================================
Case                                                    Outcome
======================================================  ====================================================
APB write of a state word while the slot is enabled     ``pslverr``, no effect
or busy
APB write of a configuration word while a pass of the   accepted; each 32-bit word takes effect at the first
slot is in flight                                       context read after it
APB read of a state word against the write-back          order free: the word is read whole, before or after
APB access to a code memory against a code fetch        order free: a window read before the write has the
                                                        old chips, one read after it the new
Disable against a pass in flight                         the pass's record is dropped; its write-back and
                                                        accumulation never happen; the busy bit clears
                                                        when the record reaches the write-back
Enable against the start chunk                          the first pass is the first round after the enable
                                                        whose chunk is at or after the start chunk
Enable written during a round                           the slot joins in the first pass of its tile whose
                                                        contexts are read after the write
Pending row against the slot's next record              if the stream has read the row, the result is sent
                                                        whole; otherwise it is dropped and counted
Record against ``m_axis_tready`` low                      the record is accumulated; the stream waits
======================================================  ====================================================

A disable followed by an enable before the pass's record arrives still drops it,
because only the disable toggles the generation. Software restarts a slot by clearing
its enable, waiting for its busy bit to clear, writing the four state words with the
first-pass flag and a start chunk, writing the configuration, and setting the enable.

Resets
------

Each reset is an asynchronous input, synchronized where it is used.

============  =========================================  =======================================
              ``rst_n`` alone                            ``presetn`` alone
============  =========================================  =======================================
Minimum       4 ``pclk`` cycles and 16 ``clk`` cycles    4 ``pclk`` cycles
length        (20 ns at the functional clocks)
Clears        enables, generation, busy, open and        the APB state machine and its side of
              pending bits, ``OVERRUN``, the chunk       the handshake
              counter, the buffer, the chains, every
              pipeline, the result stream
Keeps         contents of every SRAM (contexts,          all core state; samples and results
              codes, accumulator rows)                   keep flowing
Sample port   ``s_axis_tready`` low from at most 4       unaffected
              ``clk`` cycles after ``rst_n`` falls
Result port   ``m_axis_tvalid`` low from at most 6       unaffected
              ``clk`` cycles after ``rst_n`` falls; a
              result still in progress is cut short
              without ``m_axis_tlast``
APB port      every access completes with                ``pready``, ``pslverr`` and ``prdata``
              ``pslverr`` and no effect, an access       low; no transfer completes
              waiting for the core too
First access  ``s_axis_tready`` rises 2 to 4 ``clk``     the first access waits until the core
after         cycles after ``rst_n`` rises. APB          has dropped the acknowledge of any
              accesses complete with ``pslverr`` until   interrupted access, then completes
              the core is seen ready, 3 to 6 ``pclk``    normally, never with earlier data
              cycles after ``rst_n`` rises
============  =========================================  =======================================

A write that was interrupted by ``presetn`` takes effect if the core had already taken
the request, and not otherwise. The four-phase handshake never repeats an access: after
a core reset the core side waits for the request to fall before it reports itself
ready. The minimum lengths let each side see the other's reset: ``rst_n`` must be low
for at least one ``pclk`` cycle after its synchronizer in the ``pclk`` domain has taken
it, and 16 ``clk`` cycles cover the core reset's synchronizer, the two reset stages on
the way to the east column and the deepest pipeline that needs a reset. The result
stream sits behind those two stages, so it stops two cycles after the sample port.

A DMA channel that reads the result stream must be reset with the core, because a
core reset cuts a result short.
