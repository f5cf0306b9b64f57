Swamphen-TCB interface
======================

This is what is seen at the ports and registers of ``tcb_top``, and at the ports of
``tcb_tile``. The arithmetic, the scheduling and the internal formats are in the design
plan. Where a test covers a rule, it is named by its run of the top bench (``full``,
``restart`` and so on) or of the tile bench (``tile: reset``).

Top ports
---------

=====================  ====  =====  ======  ==============================================
Port                   Dir   Width  Clock   Function
=====================  ====  =====  ======  ==============================================
``clk``                in    1              core clock, 1.125 GHz (200 MHz in scan shift)
``rst_n``              in    1      async   core reset, active low
``s_axis_tdata``       in    32     clk     four samples, sample 0 in bits 7:0
``s_axis_tvalid``      in    1      clk
``s_axis_tready``      out   1      clk     low in core reset or with the write half full
``m_axis_tdata``       out   64     clk     result beats
``m_axis_tvalid``      out   1      clk
``m_axis_tlast``       out   1      clk     last beat of a result
``m_axis_tready``      in    1      clk
``pclk``               in    1              APB clock, 200 MHz, asynchronous to ``clk``
``presetn``            in    1      async   APB reset, active low
``paddr``              in    16     pclk    byte address, bits 1:0 ignored
``psel``               in    1      pclk
``penable``            in    1      pclk
``pwrite``             in    1      pclk
``pwdata``             in    32     pclk
``pstrb``              in    4      pclk    a write needs all four strobes, reads ignore it
``pprot``              in    3      pclk    ignored
``prdata``             out   32     pclk    read data in the completing cycle, else 0
``pready``             out   1      pclk    high for one cycle to complete a transfer
``pslverr``            out   1      pclk    valid with ``pready``, else 0
``scan_en``            in    1      both    scan shift enable, 0 in functional mode
``scan_in``            in    8      both    chains 0 to 6 on ``clk``, chain 7 on ``pclk``
``scan_out``           out   8      both
=====================  ====  =====  ======  ==============================================

Streams
~~~~~~~

Both streams follow AXI4-Stream. A beat moves in a cycle in which ``tvalid`` and
``tready`` are both high, and ``m_axis_tvalid`` stays high with its beat until it moves,
except in a core reset. The sample stream has no ``tlast``. Chunks are counted in beats
from the end of the core reset, so beat ``64c`` is the first beat of chunk ``c``.

``s_axis_tready`` is low in a core reset, in the cycle after the last beat of each
chunk, and from then on for as long as the round on the other half is still running. At
81.84 Msps no beat ever waits for it (``full``, ``quarter``, ``idle``). With the input saturated, a chunk is taken every
2,720 cycles (``saturated``). With few slots enabled and the input saturated, the wait
for busy slots sets the pace and ``s_axis_tready`` is low more often (``backlog``).

A result is sent whole as ``1 + ceil(20 (4 TAPS + 4) / 64)`` beats, 13 with eight taps,
with ``m_axis_tlast`` on the last beat. Results of different slots leave in any order,
and a slot has at most one result waiting. A low ``m_axis_tready`` never holds up the
samples and only leads to overruns (``overrun``). Overruns also occur with
``m_axis_tready`` high when more than about 270 slots have their epochs within one chunk
period.

While ``m_axis_tready`` is low the stream holds at most three results that are no longer
pending: the tail of one in the port's register slice, one in the output buffer and one
in the prefetch buffer. Every other row waits as pending, so a stall drops the rows of
slots whose next record comes while they still wait.

APB
~~~

The APB slave inserts wait states. Their number is not fixed, because each access
crosses to the core clock and back, but every transfer has at least one. An access
that meets one of the cases below completes with ``pslverr``. A refused write has no
effect and a refused read returns 0.

- The address is not in the register map.
- A write has ``pstrb`` other than 0xF.
- A write goes to a read-only register (``ID``, ``STATUS``, ``CHUNK``, ``BUSY``).
- A write goes to a state word of a slot that is enabled or busy.
- The core is in reset or not yet seen ready, or a core reset ends the access. The
  resets section below gives the exceptions.

The register map and the first three errors are covered by ``idle``, the state-word
refusal by ``restart`` and ``overrun``, and the reset cases by ``resets``.

Tile ports
----------

``TAPS`` sets the record width, ``RECORD_BITS = 120 + 16 (4 TAPS + 4)``, which is 696
with eight taps. The context is 224 bits. Both formats are in the design plan.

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

Every tile input is registered inside the tile before use, the strobes too. A context
stage therefore takes ``ctx_in`` at the end of the cycle after the one in which
``bc_ctx_shift`` is high, and a record stage takes ``res_in`` likewise after
``bc_res_shift``. The source of a row holds ``ctx_in`` and ``res_in`` over both cycles,
and strobes of one chain are at least two cycles apart. ``ctx_out`` and ``res_out`` of
the tiles of a row change at the same clock edge, so the chain passes flop to flop.

At ``bc_start`` the tile starts a pass with its context stage. The pass takes the stage
as left by strobes up to the cycle before its ``bc_start``, and a strobe in the
``bc_start`` cycle or later goes to the next pass. If that context is valid,
it loads its record into the record stage 80 cycles later (``TILE_RECORD_DELAY``), and
``res_out`` shows it from the following cycle. The 64 beats of a pass come in
consecutive cycles. A ``bc_start`` must come at least 68 cycles after the previous one,
and ``bc_res_shift`` must not be high in cycle 79 after a ``bc_start``, because that
shift would take effect at the edge of the record load.

Register map
------------

Addresses are byte addresses, and every register and memory word is 32 bits. The reset
column gives the value after a core reset. The memories are not reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 6 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x7CB10C08
     - bits 7:0 ``TAPS``, 15:8 tile count (12), 31:16 0x7CB1
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 a round is running, bit 1 the buffer's write half is full, other bits 0
   * - 0x0008
     - ``CHUNK``
     - RO
     - 0
     - number of the chunk being received (32 bits)
   * - 0x000C
     - ``OVERRUN``
     - RW
     - 0
     - bits 15:0 results dropped by overrun, saturating at 65,535, bits 31:16 read 0.
       A write of any value clears it.
   * - 0x0100 + 4k
     - ``ENABLE[k]``
     - RW
     - 0
     - k = 0 .. 14, bit i enables slot 32k + i
   * - 0x0180 + 4k
     - ``BUSY[k]``
     - RO
     - 0
     - k = 0 .. 14, bit i is the busy bit of slot 32k + i
   * - 0x4000 + 32s
     - context ``s``
     - RW
     - --
     - s = 0 .. 479, words 0 to 3 the state word, words 4 to 7 the configuration word
   * - 0x8000 + 32r
     - E1 row ``r``
     - RW
     - --
     - r = 0 .. 767, word w holds bits 32w+31 : 32w
   * - 0xE000 + 8r
     - L1C row ``r``
     - RW
     - --
     - r = 0 .. 255, word w holds bits 32w+31 : 32w

Word ``w`` of a memory row is at offset ``4w``, for the 128-bit context words as for the
256-bit E1 rows and the 64-bit Legendre rows. A single word write changes only that word
of its row. Every other address, 0x013C and 0x01BC included, is unmapped.

Writing ``ENABLE[k]`` sets all 32 enable bits of the group at once, so software keeps
its own copy or reads the word first. A bit written to 0 while it was 1 disables the
slot and toggles its generation bit, and the write completes only once the accumulator's
copy of the generation has toggled too. A bit written to 1 changes no generation. A
write that sets the bit of a slot that is still busy waits until that busy bit clears,
because the generation has only one bit and a later disable would toggle it back to the
value of the pass in flight. A slot's busy bit is set when its context goes to a tile with the valid bit and cleared
when that pass's record has been written back or dropped. A ``BUSY`` read shows the bits
as they stood a few cycles before it completes.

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
95:83      --        reserved, the write-back writes 0
111:96     chunk     start chunk as written, after a pass the chunk it took
127:112    --        reserved, the write-back writes 0
=========  ========  ============================================================

A slot with the first-pass flag takes part in a pass only when
``(chunk - start) mod 2^16 < 2^15``, with ``chunk`` the low 16 bits of the pass's chunk
number. Without the flag it takes part in every pass while it is enabled.

Configuration word
~~~~~~~~~~~~~~~~~~

=========  ==========  ===========================================================
Bits       Name        Meaning
=========  ==========  ===========================================================
31:0       rho         carrier rate, 2^-32 cycle a sample
61:32      r           code rate, 2^-32 twelfth a sample
63:62      --          ignored
77:64      pilot       E1: pair index in bits 68:64 (0 to 23), bits 77:69 ignored.
                       L1C: pilot Weil index
91:78      pilot_ins   L1C: pilot insertion point. Ignored with E1
92         signal      0 E1, 1 L1C
95:93      spacing     tap spacing minus one, in twelfths
109:96     data        L1C: data Weil index. Ignored with E1
123:110    data_ins    L1C: data insertion point. Ignored with E1
127:124    --          ignored
=========  ==========  ===========================================================

A chip index at or above the code length, an E1 pair index above 23, or an L1C index or
insertion point out of range gives unspecified chunk sums for that slot only.

Result format
-------------

=============  ======================================================================
Beat 0 bits    Content
=============  ======================================================================
8:0            slot
9              overrun: a result of this slot was dropped since its last result
15:10          0
24:16          epoch offset ``e``, 1 to 256
31:25          0
47:32          low 16 bits of the number of the chunk that held the epoch
63:48          number of passes summed into the result, saturating at 65,535
=============  ======================================================================

Beats 1 onwards hold the accumulators as one vector ``V``, with accumulator ``m`` in
``V[20m+19 : 20m]``. Beat ``b`` is ``V[64b-1 : 64b-64]``, with zeros past the last
accumulator.

Requests that meet
------------------

The accumulator's cycles below are counted from the one after a record's capture, as in
the design plan.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench run
   * - Record against ``m_axis_tready`` low
     - The record is accumulated as usual. The stream waits, and a row that is still
       pending when the slot's next record arrives is dropped as below.
     - ``overrun``
   * - Enable against the start chunk
     - The first pass is the first one after the enable whose chunk is at or after the
       start chunk.
     - ``start``
   * - Enable written during a round
     - The slot joins in its pass of the current round if that pass's contexts are read
       after the write has taken effect, and in the next round otherwise. A round's
       contexts are read only after its chunk's last beat, so an ``ENABLE`` write that
       completes before then joins that round.
     - ``start``
   * - State-word write to an enabled or busy slot
     - ``pslverr``, no effect. The write is judged on the slot's enable and busy bits
       after every earlier access has taken effect, so a slot that was disabled in the
       access before is refused until its busy bit clears.
     - ``restart``, ``overrun``
   * - Configuration write during the slot's pass
     - Accepted. The pass in flight keeps the context it was read with. Each 32-bit word
       takes effect at the slot's first context read after the word is written, so a
       later pass can run with some words old and some new. To change several words at
       the same pass, disable the slot first.
     - ``restart``
   * - Disable against a pass in flight
     - A record that the accumulator judges (cycle 1) after its copy of the generation
       has toggled is dropped, with no accumulation and no write-back, and its busy bit
       clears when the drop reaches the write-back. That covers every record judged after
       the ``ENABLE`` write completes. A record judged while the write is in progress may
       be kept, and it is then accumulated and written back as if the disable had come
       later.
     - ``restart`` (disables from -150 to +340 cycles around the pass)
   * - Enable, then disable of one slot in consecutive accesses
     - If no context of the slot was read with the valid bit in between, nothing runs.
       Otherwise the slot is busy, and its record is dropped or kept by the rule above.
       In either case the busy bit clears, the generation has toggled once, and the
       state word is as before or advanced by exactly that pass.
     - no test
   * - Disable, then enable of one slot in consecutive accesses
     - Only the disable toggles the generation. A pass that was in flight at the
       disable keeps the slot busy, so the enable waits until its record has been judged,
       and it is dropped by the rule above whatever writes follow. A pass of the slot read
       between the two writes is sent invalid. Passes read after the enable are kept.
       The state word and the open row are those of the last kept pass, so the slot
       repeats that pass's phases on a later chunk. To restart a slot, use the sequence
       below instead.
     - ``redisable`` (disable, enable and disable at nine points of a pass in flight)
   * - Enable write against a context read of the same slot
     - Order free. The context read sees the enable and generation bits together, either
       both before or both after the write.
     - ``start``
   * - Result claim against the same slot's next record
     - A claim granted in or before the record's capture cycle sends the result whole.
       Claims of the slot are refused in cycles 1 to 3, and in cycle 4 after a drop, so
       a result is never both sent and counted as dropped.
     - ``contention`` (claims swept over every cycle of a pass)
   * - Pending result row against the slot's next record
     - A row still pending in cycle 1 is dropped in cycle 3 if the record's generation
       is current. ``OVERRUN`` counts it, and the slot's next result has the overrun bit
       set. The record then starts the row afresh. A stale record drops nothing.
     - ``overrun``, ``contention``
   * - Disable against a pending result
     - The result is sent. A disable clears no pending row.
     - no test
   * - ``OVERRUN`` write against a drop in the same cycle
     - The drop is counted, so the register reads 1 after the write.
     - no test
   * - ``OVERRUN``, ``STATUS``, ``CHUNK`` or ``BUSY`` read against a change
     - Order free. The read returns the value from before or after the change.
     - ``saturated`` (``BUSY`` during passes)
   * - Read of a state word against the slot's write-back
     - Order free. The 32-bit word comes from one read of the whole state word, before or
       after the write-back. Four reads of a running slot can mix two passes.
     - no test
   * - Context memory port: context read, write-back and APB in one cycle
     - The context read goes first, then the write-back, then the APB access. Each waits
       for a free cycle and none is lost.
     - ``full``, ``saturated``, and ``restart`` for the APB access
   * - Write to a code memory against a code fetch
     - The fetch goes first and the APB access waits for a free cycle. Each row read of a
       fetch returns the row wholly before or after the word write, and a window that
       spans two rows can mix them. Software changes code rows only while no enabled slot
       uses them.
     - ``contention`` for the port, no test for the same row

Software restarts a slot by clearing its enable, waiting for its busy bit to clear,
writing the four state words with the first-pass flag and a start chunk, writing the
configuration, and setting the enable (``restart``, ``overrun``).

Resets
------

``rst_n`` and ``presetn`` are the only reset inputs of the top. Each is asynchronous,
synchronized in its own domain, and then used as a synchronous reset. ``rst_n`` is also
synchronized into the ``pclk`` domain, where it marks the core as not ready. The
tile's ``rst_n`` is driven by the top from the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Minimum length
     - 4 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer (20 ns at the
       functional clocks)
     - 4 ``pclk`` cycles
   * - Clears
     - enables, generations, busy bits, open, pending and overrun flags, ``OVERRUN``,
       the chunk counter, the buffer, the chains, every pipeline and the result stream
     - the APB slave and its side of the handshake
   * - Keeps
     - every SRAM (contexts, codes, accumulator rows). A state word whose write-back was
       in flight holds the value before or after that pass.
     - all core state, and samples and results keep flowing
   * - Sample port
     - ``s_axis_tready`` low from at most 4 ``clk`` cycles after ``rst_n`` falls. Beats
       taken before then are lost with their chunk.
     - unaffected
   * - Result port
     - ``m_axis_tvalid`` low from at most 6 ``clk`` cycles after ``rst_n`` falls. A
       result in progress is cut short without ``m_axis_tlast``.
     - unaffected
   * - APB port
     - From at most 4 ``pclk`` cycles after ``rst_n`` falls, every access completes with
       ``pslverr``, one that was waiting for the core too. An access whose acknowledge
       the APB side had already seen completes normally. A memory write that ends with
       ``pslverr`` may already have been written.
     - ``pready``, ``pslverr`` and ``prdata`` low from at most 4 ``pclk`` cycles after
       ``presetn`` falls, and no transfer completes
   * - First access after
     - ``s_axis_tready`` rises 2 to 4 ``clk`` cycles after ``rst_n`` rises. APB accesses
       complete with ``pslverr`` until the core is seen ready, 3 to 6 ``pclk`` cycles
       after ``rst_n`` rises, and normally from then on. ``m_axis_tvalid`` stays low until
       a slot has a result.
     - The first access waits until the core has finished any interrupted access and
       dropped its acknowledge, then completes normally, never with earlier data.
   * - Bench run
     - ``resets``: mid-traffic with the first accesses probed, in each ``clk`` cycle of
       an ``ENABLE`` write and of a context read, and during a result. A memory write
       cut by a core reset: no test.
     - ``resets``: mid-traffic with the first accesses probed, in each ``pclk`` cycle of
       a read and of a write. ``single``: in each cycle of an access to the scheduler.

Both resets together behave as the ``rst_n`` column, with the APB port of the
``presetn`` column while ``presetn`` is low (``resets``, which also holds a long core
reset with accesses inside it).

The four-phase handshake never repeats an access. After a core reset the core side
waits for the request to fall before it reports itself ready, so a request left high is
never taken as a new one. A write interrupted by ``presetn`` takes effect if the APB
side had already passed it to the core, which it does in the first cycle of the access
phase in which the core is seen ready and idle. A write that the master ends is never
performed twice. A write that the master holds open across ``presetn`` is performed
again after the reset, even if the core had already performed it, because the reset
clears the request and the held access then starts afresh. Only an ``OVERRUN`` clear
shows the repeat, as it clears the drops counted in between.

The minimum lengths let each side see the other's reset. ``rst_n`` must be low for at
least one ``pclk`` cycle after its synchronizer in the ``pclk`` domain has taken it, so
that the APB side sees every core reset, and at the functional clocks this bound is the
one that holds. The 16 ``clk`` cycles cover the core reset's synchronizer and the reset
stages on the way to the east column. The result stream sits behind two of those
stages, so it stops two cycles after the sample port. A DMA channel that reads the
result stream must be reset with the core, because a core reset cuts a result short
(``resets``).

Tile reset
~~~~~~~~~~

The tile registers its ``rst_n`` once. While the registered reset is active, the tile
takes no strobe, clears its pass control and the valid bits of its context and record
stages, and loads no record for a pass in flight. The first strobe taken again is one
in the second cycle with ``rst_n`` high. In the bank the tile reset comes only with the
core reset, so it lasts at least 16 cycles. ``tile: reset`` resets a tile alone for 16
cycles at several points of a pass and resumes its chain shifts 4 cycles after.
