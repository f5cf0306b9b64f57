Swamphen-TCB design plan
========================

Swamphen-TCB is the L1/E1 tracking-correlator bank of a survey and machine-control
receiver. It tracks 480 channel slots of Galileo E1 and GPS L1C with twelve copies of
one correlator tile (``tcb_tile``, a hardened partition) under a top level
(``tcb_top``) that holds the sample buffer, the slot scheduler, the code memories, the
accumulator store, the result stream and the APB register block. It is built on
ASAP7 for a core clock of 1.125 GHz at SS, 0.63 V, 100 C.

This document is the specification. The reference model in ``model/`` and both
benches are written from it, and what is seen at the ports and registers is given in
full in ``interface.rst``.

Timing frame
------------

The core clock period is 1 / 1.125 GHz = 888.9 ps. Samples arrive at 81.84 Msps,
four to a 32-bit beat, so a beat comes every 1125 / 20.46 = 54.98 core cycles.

A chunk is 256 samples, or 64 beats. It lasts 256 / 81.84 Msps = 3.128 us, which is
3,519.06 core cycles.

A pass sends one buffered chunk through all twelve tiles, one beat a cycle. It takes
68 cycles: 64 sample cycles and 4 cycles in which each tile swaps its context. A
round is 40 passes, one for every slot of a tile, and takes 40 x 68 = 2,720 cycles,
or 77.3% of the chunk period. In pass ``p`` tile ``t`` serves slot ``40t + p``. The
remaining 799 cycles of each chunk period are idle, and the tiles' clocks are gated
then.

With the input saturated (a beat every cycle) the rounds follow each other without
a gap, so a chunk is taken every 2,720 cycles, which is 68 cycles a slot. This is
the figure ``slot_cycles`` of the saturated bench run.

Samples
-------

A sample is a 4-bit in-phase value ``I`` and a 4-bit quadrature value ``Q``, both two's
complement (-8 to 7). Byte ``k`` of a beat (bits ``8k+7:8k``) is sample ``k``, and
sample 0 is the earliest. In each byte, bits 3:0 are ``I`` and bits 7:4 are ``Q``.
Within a chunk the samples are numbered ``n = 0 .. 255``, so beat ``b`` holds samples
``4b`` to ``4b+3``.

Tile arithmetic
---------------

Every number below is an integer, and every operation is exact two's complement
unless a truncation or a wrap is stated. The model follows these steps one sample at
a time. The RTL handles four samples a cycle and must give the same bits.

Carrier NCO
~~~~~~~~~~~

The carrier phase ``theta`` and the carrier rate ``rho`` are 32-bit values in units of
2^-32 cycle. For sample ``n`` of a chunk::

    theta_n = (theta_0 + n * rho) mod 2^32

``theta_0`` is the phase in the slot's state word. After the pass the state word gets
``theta_256``. ``rho`` is read as unsigned; a negative frequency is its two's
complement, which gives the same result mod 2^32.

The carrier table is indexed by ``i = theta_n[31:28]``. It holds 4-bit values that are
7 cos and 7 sin of the centre of each sixteenth of a cycle, rounded:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
i      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
C[i]   7   6   4   1   -1  -4  -6  -7  -7  -6  -4  -1  1   4   6   7
S[i]   1   4   6   7   7   6   4   1   -1  -4  -6  -7  -7  -6  -4  -1
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Wipe-off
~~~~~~~~

The sample is multiplied by ``C - jS`` and truncated by one bit, with an arithmetic
shift (rounding towards minus infinity)::

    Iw_n = (I_n * C[i] + Q_n * S[i]) >>> 1
    Qw_n = (Q_n * C[i] - I_n * S[i]) >>> 1

The sums before the shift lie in -112 .. 112, so ``Iw`` and ``Qw`` lie in -56 .. 56 and
fit 7 bits.

Code NCO and subcarrier phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code position is counted in twelfths of a chip, which is a half period of the
BOC(6,1) subcarrier. The state holds a chip index ``c`` (14 bits, below the code
length), a twelfth ``u`` (4 bits, 0 to 11) and a fraction ``f`` (32 bits, in units of
2^-32 twelfth). The code rate ``r`` is 30 bits, in 2^-32 twelfths a sample, so at
most a quarter of a twelfth passes per sample and at most one carry occurs per
cycle of four samples. The nominal rate is 1.023 Mcps x 12 / 81.84 Msps = 0.15
twelfth a sample (``r`` = 644,245,094).

The code length ``N`` is 4,092 chips for E1 and 10,230 for L1C. From one sample to
the next (step ``n``, for ``n = 0 .. 255``)::

    carry   = (f_n + r) >= 2^32
    f_n+1   = (f_n + r) mod 2^32
    u_n+1   = u_n + carry, and if that is 12: u_n+1 = 0 and the chip index steps
    c_n+1   = c_n + 1, and if that is N: c_n+1 = 0 (the code epoch)

Sample ``n`` is correlated at chip ``c_n`` and twelfth ``u_n``. After the pass the state
word gets ``c_256``, ``u_256`` and ``f_256``. The tile module that keeps ``u`` and forms the
subcarrier signs is the subcarrier NCO.

Epoch and blanking
~~~~~~~~~~~~~~~~~~

If step ``n`` wraps the chip index to 0, the epoch offset of the pass is
``e = n + 1`` (1 to 256) and samples ``e`` to 255 are blanked: they add nothing to any
sum of this pass. The pass's record carries the epoch flag and ``e``. If step 255
wraps, ``e`` = 256 and no sample is blanked. A record without an epoch carries
``e`` = 256 with the flag clear. At most one epoch can fall in a pass,
because a pass covers at most 64 twelfths. The blanked samples belong to neither
integration, which loses at most 255 of the 327,360 samples of an E1 epoch.

Code windows
~~~~~~~~~~~~

For each pass the top sends the tile three 16-bit windows that start at chip
``w0 = (c_0 - 4) mod N``:

- the pilot window, ``P[j]`` = pilot code chip ``(w0 + j) mod N``, ``j = 0 .. 15``;
- the data window, ``D[j]`` = data code chip ``(w0 + j) mod N``;
- the TMBOC mask, ``M[j]`` = 1 for L1C where ``((w0 + j) mod N) mod 33`` is 0, 4, 6 or
  29, and 0 for every bit with E1.

Inside the tile a sample's place in the window is ``lambda_n`` in twelfths, with
``lambda_0 = 48 + u_0`` and ``lambda_n+1 = lambda_n + carry_n``. Carries across the epoch
count like any other, because the windows are taken modulo ``N``. Over the 255 steps
that move a sample ``lambda`` grows by at most 64, so it stays within 48 .. 123.

Taps and replicas
~~~~~~~~~~~~~~~~~

The tile has ``TAPS`` taps on the pilot code (8 in this build, a parameter from 6 to
10). With ``h = floor(TAPS / 2)`` and a spacing ``s`` of 1 to 8 twelfths (the
configuration field plus one), tap ``k`` is offset by::

    delta_k = (k - h) * s        k = 0 .. TAPS-1

Tap ``h`` is the prompt, taps below it are late and taps above it early. Its place
``lambda_n + delta_k`` lies within 8 .. 155, inside the 192 twelfths of the window.

For a place ``x`` in the window, ``q = floor(x / 12)`` is the window chip and
``v = x mod 12`` the twelfth within it. The signs are:

- code sign ``a = +1`` where the chip is 0 and ``-1`` where it is 1;
- BOC(1,1) sign ``b1 = +1`` for ``v < 6`` and ``-1`` otherwise;
- BOC(6,1) sign ``b6 = +1`` for even ``v`` and ``-1`` for odd ``v``.

Each pilot tap has two replicas. With E1 both are used on every chip. With L1C the
TMBOC mask selects one of them on each chip:

============  =========================  ===========================
Replica       E1                         L1C
============  =========================  ===========================
BOC(1,1)      ``a * b1``                 ``M[q] ? 0 : a * b1``
BOC(6,1)      ``a * b6``                 ``M[q] ? a * b6 : 0``
============  =========================  ===========================

The data prompt pair uses the data window at offset 0 (place ``lambda_n``), with
``a * b1`` and ``a * b6`` and no gating, for both signals.

Correlators and chunk sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

There are ``2 x TAPS + 2`` complex correlators. Correlator ``x`` is pilot tap ``k``
BOC(1,1) for ``x = 2k``, pilot tap ``k`` BOC(6,1) for ``x = 2k + 1``, data BOC(1,1) for
``x = 2 TAPS`` and data BOC(6,1) for ``x = 2 TAPS + 1``. Each has an in-phase sum and a
quadrature sum::

    SI_x = sum over n < e of R_x,n * Iw_n
    SQ_x = sum over n < e of R_x,n * Qw_n

with ``e = 256`` when the pass has no epoch. Sum number ``m = 2x`` is ``SI_x`` and
``m = 2x + 1`` is ``SQ_x``, so a pass gives ``4 TAPS + 4`` sums (36 for eight taps).
The chunk sums are 16-bit. Their magnitude is at most 56 x 256 = 14,336, so they never
wrap.

Codes
-----

E1 codes
~~~~~~~~

The E1 code memory holds 24 code pairs in 768 rows of 256 bits, 256 rows to a macro.
Pair ``n`` (0 to 23) takes rows ``32n`` to ``32n + 31``, so a pair lies in one macro.
Chip ``i`` (0 to 4,091) of the E1-B code (data) is bit ``i mod 256`` of row
``32n + floor(i / 256)``, and chip ``i`` of the E1-C code (pilot) is bit ``i mod 256``
of row ``32n + 16 + floor(i / 256)``. Bits 252 to 255 of the last row of each code are
not used. A window crosses at most two rows, the last and first of a code included,
so each code window takes two reads.

L1C codes
~~~~~~~~~

L1C codes are Weil codes with a 7-chip expansion, built from the Legendre sequence
``L`` of length 10,223. The Legendre memory holds it in 256 rows of 64 bits at a stride
of 40 bits: bit ``i`` of row ``R`` is ``L((40R + i) mod 10223)``. Any 24 consecutive
bits therefore lie in one row, at offset ``j mod 40`` of row ``floor(j / 40)``.

A code is given by its Weil index ``w`` (1 to 10,222) and its insertion point ``p``
(0 to 10,223, the chip at which the expansion begins). With
``W(j) = L(j) xor L((j + w) mod 10223)`` and the expansion ``X = 0, 1, 1, 0, 1, 0, 0``::

    chip(t) = W(t)          for t < p
    chip(t) = X[t - p]      for p <= t < p + 7
    chip(t) = W(t - 7)      for t >= p + 7,           t = 0 .. 10229

The ``W`` indices that a 16-chip window needs are consecutive modulo 10,223, also
across the expansion and across the end of the code. The code fetch unit therefore
reads one row at the first index ``j0`` and one at ``(j0 + w) mod 10223`` for each
window, and two windows (pilot and data) cost four reads.

``L(0) = 0`` and, for ``k`` from 1 to 10,222, ``L(k) = 1`` where ``k`` is a quadratic
residue modulo 10,223. Software writes the sequence; the hardware only reads it.

Contexts
--------

A slot's context is two 128-bit words at the same address in two macros: the state
word, which the tile writes back after every pass, and the configuration word, which
only software writes. Contexts 0 to 255 lie in macros 0 (state) and 1
(configuration), contexts 256 to 479 in macros 2 and 3. Their fields are listed in
``interface.rst``.

Each slot also has an enable bit, a generation bit and a busy bit in flip-flops of the
core domain, all cleared by the core reset:

- The enable bit is set and cleared by software. Clearing it toggles the generation
  bit. An ``ENABLE`` write that sets the bit of a slot that is still busy waits in the
  scheduler until that busy bit clears. With one generation bit, a second disable while
  the first one's pass is still in flight would otherwise toggle the generation back to
  that pass's value, and its record would be kept.
- A pass carries the generation bit that was current when its context was read. The
  accumulator and the write-back drop a record whose generation is no longer
  current, so a pass that was in flight at a disable changes nothing.
- The busy bit is set when a slot's context is sent to a tile with its valid bit, and
  cleared when that pass's record has been written back or dropped.

A slot takes part in a pass when it is enabled and either its first-pass flag is 0 or
the chunk is at or after its start chunk, that is ``(chunk - start) mod 2^16 < 2^15``
with ``chunk`` the low 16 bits of the chunk number. Its context then goes to the tile
with the valid bit set. Otherwise it goes with the valid bit clear, and the tile
idles for that pass.

The write-back stores the new phases (``theta_256``, ``f_256``, ``c_256``, ``u_256``),
clears the first-pass flag and puts the low 16 bits of the pass's chunk number in the
start-chunk field, so that software can see which chunk a slot took last.

Top units
---------

=====================  ============================================================  ==================================
Unit                   Function                                                      Macros
=====================  ============================================================  ==================================
``tcb_ingest``         sample stream input, two beats to a 64-bit row, ping-pong     1 x 64x64 register file
``tcb_broadcast``      replays the ready half once a pass, register tree to tiles
``tcb_scheduler``      rounds and passes, context read and write-back, chains        4 x 256x128
``tcb_code_fetch``     pilot, data and mask windows for each context                 3 x 256x256, 1 x 256x64
``tcb_accumulator``    20-bit saturating read-modify-write of 1,024-bit rows         8 x 256x256
``tcb_result_stream``  64-bit result stream                                           
``tcb_apb``            APB4 slave in the ``pclk`` domain, handshake to the core
``tcb_regs``           control, status, slot bits, memory windows
=====================  ============================================================  ==================================

SRAMs, clock gates and synchronizers are instantiated only through the wrappers in
``rtl/lib``.

Sample buffer
~~~~~~~~~~~~~

The register file has 64 rows of 64 bits, in two halves of 32 rows. A row holds two
beats, the earlier in bits 31:0. Writes fill one half while the other is replayed.
When the write half holds a whole chunk and no round is running on the other half,
the halves swap, the chunk number counts up and a round starts on the new read half.
While the write half is full and the round has not ended, ``s_axis_tready`` is low. At
the nominal rate it never is, because a round ends 799 cycles before the next chunk is
complete.

The chunk counter is 32 bits and starts at 0 after the core reset, so the first chunk
received is chunk 0. The register ``CHUNK`` reads the number of the chunk that is
being received.

Broadcast
~~~~~~~~~

A row is read every second cycle and sent as two beats on ``bc_data``, with
``bc_valid`` on every beat and ``bc_start`` on the first beat of a pass. The tree has
the same number of registers to every tile, so all twelve tiles see a beat in the same
cycle. From the buffer read to the wipe-off input of the farthest tile takes at most 6
cycles; the RTL fixes the number (``BCAST_LATENCY``) and the scheduler counts with it.

The per-row chain strobes ``bc_ctx_shift`` and ``bc_res_shift`` travel through the same
tree.

Passes and rounds
~~~~~~~~~~~~~~~~~

A pass in which no tile has an enabled slot is skipped, so with few slots a round is
short. A pass's contexts are read only once none of its twelve slots is busy, so a
slot's next pass always starts from its written-back state. With all 40 passes of a
round in use the wait is never needed, because a slot's record is written back long
before its next pass, one round later. With skipped passes and a backlog at the input
the wait sets the pace, and ``s_axis_tready`` falls until the write-back has landed.

Chains
~~~~~~

Contexts and records move along one chain per tile row, from west to east. Each tile
holds one context stage and one record stage. The chains shift only on the row's
strobes, so every tile of a row shifts in the same cycle, and the top paces the
shifts to its memories. For pass ``p`` the scheduler shifts the four contexts of each
row in during pass ``p - 1`` (farthest tile first), and each tile moves its context
stage into its working registers at ``bc_start``.

A tile loads its record into its record stage exactly 80 cycles after ``bc_start``
(``TILE_RECORD_DELAY``), whatever happens to the next pass, so ``res_out`` shows it from
the next cycle. That leaves 16 cycles after the last beat for the datapath. The top
shifts each row's four records out before the next load. The first tile of a row takes
zeros at ``res_in``, so a row that has been shifted four times holds only invalid
records, and a tile whose context was invalid loads nothing.

The three rows end about 260 um apart on the east side of the array, and their records
meet in one 696-bit register in the accumulator. That capture is timed over two cycles.
A row's records leave one every second cycle, so the last tile's ``res_out`` holds a
record over the cycle of its ``record_take`` and the next one, and the broadcast sends a
``record_window`` per row that is high over the same two cycles and selects the row.
Only the capture register's clock gate follows the one-cycle take strobe. For example,
the take of row 1 in cycle 100 has ``res_out`` of tile 7 and ``record_window[1]`` steady
in cycles 100 and 101, and the record is captured at the end of cycle 101. The
accumulator asserts this in simulation, and the SDC gives the paths from the rows'
``res_out`` and from ``record_window`` to the capture register a multicycle of two.

The chain stages sit behind their own clock gate, which the shift strobes and the
record load open, so a tile with no enabled slot still passes its neighbours'
contexts and records. The datapath sits behind a second gate, open from a
``bc_start`` with a valid context until that pass's record load. Both gates are open
during reset and scan shift.

The context and record carried along the chains are listed below, lowest bits first.
Both are internal to the bank.

=======================  =====  ==========================================
Context field            Bits   Meaning
=======================  =====  ==========================================
``valid``                1      the slot takes part in this pass
``slot``                 9      slot number
``generation``           1      generation at the context read
``first``                1      first-pass flag from the state word
``chunk``                16     low bits of the pass's chunk number
``carrier_phase``        32     ``theta_0``
``carrier_rate``         32     ``rho``
``code_fraction``        32     ``f_0``
``code_rate``            30     ``r``
``chip``                 14     ``c_0``
``twelfth``              4      ``u_0``
``signal``               1      0 for E1, 1 for L1C
``spacing``              3      ``s - 1``
``pilot_window``         16     ``P``
``data_window``          16     ``D``
``mask_window``          16     ``M``
=======================  =====  ==========================================

The record has ``valid``, ``slot``, ``generation``, ``first`` and ``chunk`` copied from the
context, then ``epoch`` (1), ``epoch_offset`` (9), ``carrier_phase`` (32),
``code_fraction`` (32), ``chip`` (14), ``twelfth`` (4) after the pass, and the
``4 TAPS + 4`` chunk sums of 16 bits, sum 0 lowest. With eight taps a context has 224
bits and a record 696.

State return
~~~~~~~~~~~~

The accumulator column is at the east edge and the context macros at the west, so the
updated state returns over a pipelined 64-bit bus from the accumulator to the
scheduler, two beats a record. It lands well within a round, and the busy bits make
the scheduler wait where it would not.

Accumulation and results
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator store has two banks of four 256x256 macros, each a 1,024-bit row per
slot. Slots 0 to 239 (tiles 0 to 5) use bank 0 and slots 240 to 479 bank 1, at row
``slot mod 240``. Sum ``m`` sits in bits ``20m + 19 : 20m``. Each bank takes at most one
record every second cycle: a read, the add and a 1,024-bit write, with registers after
the read and before the write. The write register holds each raw 20-bit total and
whether it overflowed, and the saturation lies between it and the macros, so the add
stage is the 21-bit add alone.

For each valid record whose generation is current:

1. If the record has the first-pass flag, or the slot's row is not open, the row
   starts afresh: each accumulator takes the sign-extended chunk sum, and the record
   count is 1.
2. Otherwise each accumulator adds the sign-extended chunk sum and saturates to
   -2^19 .. 2^19 - 1, and the record count adds one (saturating at 65,535).
3. If the row still holds an unsent result (it is pending), that result is dropped:
   the ``OVERRUN`` counter counts it and the slot's next result carries the overrun
   flag.
4. If the record has the epoch flag, the row is finished: it becomes pending, is no
   longer open, and keeps the epoch's chunk number and offset for the result header.
   Otherwise the row is open.

The open and pending bits are core flip-flops, cleared by the core reset, so rows left
in the macros from before a reset start nothing.

The open, pending and generation bits of the 480 slots sit in fifteen groups of 32
spread along the east column, so the accumulator judges a record in two registered
steps, first inside each group and then across the groups. A record moves through the
accumulator in the cycles below, counted from the one after its capture.

=====  ===================================================================================
Cycle  Work
=====  ===================================================================================
1      each group compares the record's generation with its copy and registers the
       result, the open bit and whether the pending row would be dropped
2      the ORs across the groups give the decision, the row read is issued, and the
       record's fields move to the carry registers
3      a drop clears the pending bit and sets the overrun flag, state return beat 0
4      the add, state return beat 1 of a kept record
5      the row write, or in cycle 6 when it meets a record read of its bank
=====  ===================================================================================

A record is judged on the flags as they stand in cycle 1. A claim of the row granted
before then sends the result whole. The stream's claims of the slot are refused in
cycles 1 to 3, and in cycle 4 after a drop, so a result is never both sent and counted
as dropped. No row write of the same slot can fall into these cycles, because the
slot's previous record was written long before this record's pass began. The row read
goes out in cycle 2, ahead of the decision, for every valid record without the
first-pass flag. The add ignores the row of a record that starts afresh, and a stale
record never reaches the add. Such reads are rare and only hold a claim back by a cycle.

Each 20-bit add is a carry select over bits 6:0, 13:7 and 19:14, in a module of its own
that synthesis keeps as a level of hierarchy. ABC maps the flattened top in one run and
trades every path up to the slowest one it sees for area, which made the add a ripple
chain of about 600 ps at SS whatever its form in the RTL. Mapped on its own, the add
takes about 400 ps at SS before wiring.

The result stream sends each pending row as one result of ``1 + ceil(20 (4 TAPS + 4) / 64)``
beats (13 with eight taps), with the header first. The row stops being pending when the
stream reads it. Results of different slots leave in any order. The result stream
never holds up the samples: a stalled ``m_axis_tready`` only leads to overruns. With
``m_axis_tready`` high, a chunk period carries about 270 results (about 209 with the
input saturated). Where more slots than that have their epochs within one chunk period,
the rows still pending at their slots' next records are dropped as overruns. One row a
slot, 13-beat results on a 64-bit stream and the next record one chunk period later set
this limit, and every such drop is counted and flagged in the next result.

A register slice stands at the port: a port register and a skid register of one beat
each. ``m_axis_tready`` reaches only the port registers' clock gate and the skid flag at
the east edge, and the output buffer moves on the registered skid-empty flag, so no path
from the port crosses the east column. The slice adds one cycle of latency and keeps one
beat a cycle.

APB handshake
~~~~~~~~~~~~~

``tcb_apb`` runs on ``pclk`` and passes each access to the core over a four-phase
handshake: the APB side raises a request with the address and data held, the core side
performs the access and raises an acknowledge with the read data held, the APB side
completes the transfer and drops the request, and the core side then drops the
acknowledge. The APB side starts a request only while the acknowledge is low and the
core reports itself ready. The core is ready when it is out of reset and has seen the
request low, so a request left high by a reset is never taken as a new one. A core
reset cancels a waiting access with ``pslverr``. The rules for each reset are in
``interface.rst``.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronized in its own domain
and then used as a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. ``rst_n`` is also synchronized into the ``pclk`` domain, where it
marks the core as not ready.

The core reset synchronizer sits at the clock entry. The sample input and the register
block beside it take its output directly, so the port timing after a reset is set by the
synchronizer alone. Every other unit takes its own registered copy, and no reset net
crosses the die in one cycle:

=================================  ===================================  ==============
Units                              Reset                                Stages after
                                                                        synchronizer
=================================  ===================================  ==============
``tcb_ingest``, ``tcb_regs``       synchronizer output                  0
scheduler, code fetch, broadcast   one copy each                        1
tiles                              one copy per tile row                1
accumulator, result stream         one copy each, behind a stage at     2
                                   the tile array
=================================  ===================================  ==============

The copies carry a keep attribute, because synthesis would otherwise merge registers
with the same input. Units leave reset up to two cycles apart. That is harmless, because
no unit acts on another's output within a few cycles of a reset: a round needs a whole
chunk, and an APB access needs its handshake.

Clocks, modes and names
-----------------------

============  ============================================================
Name          Value
============  ============================================================
Levels        ``tcb_tile``, ``tcb_top``
Clocks        ``clk`` (888.9 ps in ``func``, 5 ns in ``shift``), ``pclk`` (5 ns)
Modes         ``func``, ``shift`` (scan shift, both clocks at 200 MHz)
Resets        ``rst_n`` (core), ``presetn`` (APB), both active low
Uncertainty   setup 30 ps, hold 8 ps, in both modes
Scan          ``scan_en``, ``scan_in``, ``scan_out``; one clock domain a chain
============  ============================================================

``pclk`` is asynchronous to ``clk``. Every crossing goes through a two-flop synchronizer
or is data held stable under a synchronized handshake, and each is bounded in the SDC
by ``set_max_delay`` of one ``clk`` period.

Clock gates take ``scan_en`` on their test enable. The tile has four scan chains and the
top eight: chains 0 to 3 run through the twelve tiles in order, chains 4 to 6 through
the top's ``clk`` flip-flops and chain 7 through its ``pclk`` flip-flops.

Clocking
~~~~~~~~

The core clock enters at the south-west corner from the PLL beside it. The insertion
delay is at most 595 ps to any flip-flop in any tile, and the skew at most 100 ps over
all flip-flops of the bank. The tile's own tree is part of that latency. The ``clk``
port registers at the west and east edges are kept within 25 ps of their mean at SS
and FF, and within 5% of the period of the clock's reference arrival (see the repair
stage below).

Budget
^^^^^^

The latest register of the block is a register of the east tile column's row 2,
whose clock pin lies 459 um east and 217 um north of the clock port, so its trunk is
at least 676 um long. At SS the budget for it is:

=====================================  ==========  =========================================
Part                                   Budget      Basis (runs/16)
=====================================  ==========  =========================================
Tile tree, pin to registers            280 ps      255 to 278 ps in the rebuilt tile, routed
Clock port to the last tile pin        290 ps      676 um at 36 ps per 100 um, and a pin buffer
Latest tile register                   570 ps      595 ps less 25 ps for extraction
=====================================  ==========  =========================================

A trunk on M6 and M7 at twice the width, with a BUFx24 every 150 to 200 um, reaches
about 36 ps per 100 um at SS (220 to 230 ps to the last pin in an unloaded model of
the design review). The top's tree of this plan does not reach that yet: with the
tile trunk (see Structure) its last tile pin comes at 347 ps on the placement
estimate of a tree-stage trial, so the latest tile register is about 611 ps there.
The gap is in the trunk, whose estimate is 37 to 40 ps per 100 um on its own line on
M5 to M7, and in the tile tree, which has two levels of clock gates below its pin.
Both stay open items.

The window of 100 ps is anchored on the latest leaf that no delay can move, the
later of the last tile column and the top's own late end (its registers' 98th
percentile). Every other leaf is brought to 50 ps before it (the target) with delay
buffers, to within half a step of 18 ps, so the block's registers span about 50 ps
plus the tile's own spread of 23 ps. For example, with the last tile column's
registers at 690 ps the target is 640 ps, and the west column's registers, which
arrive at about 230 ps unbalanced, take about 410 ps of delay.

The window is set at SS. At FF the cells shrink to 0.45 to 0.68 of their SS delay and
the wires not at all, so a leaf padded with delay buffers comes earlier than one
delayed by wire. The delay cells are SLVT, which shrink to 0.5 to 0.6 (RVT 0.45), the
tile columns are matched by wire, and the port registers of both edges hang on one
matched pair of branches, so that the groups that exchange data in one cycle see the
same mix of wire and cells. The balance on the global routes is read at SS, and the
flat timing of the routed block in both modes at both corners
(``scripts/flat_timing.py``).

Delay cells and the tree's power
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cells above the clock gates toggle on every cycle whatever the load. On runs/20
they took most of the block's idle power: at TT in the idle run, 9.1 mW in 4,194
BUFx2 delay buffers of the tree stage and 0.7 mW in 277 of the global route's,
6.4 mW in the 288 BUFx24 of the region trees and 4.5 mW in the 181 BUFx24 feeders,
against 33.6 mW of standard cells in all (``power/idle/tcb_top/power/instances.tsv``
of ``scripts/power_ratio.py``). The idle and quarter-load ratios need about 10.5 mW
less of it. Since runs/21:

- a delay of n steps is HB4xp67 (SLVT) cells counted as three steps each, then
  HB1xp67 cells of one step each, and one BUFx2 next to the leaf. In chains of their own kind
  (``scripts/delay_cells.tcl``) the HB4xp67 gives 61.3 ps at SS for 0.76 of a
  BUFx2's power at TT (16.0 ps), and keeps 0.54 of its SS delay at FF (BUFx2 0.56);
  in the tree it gave 54.7 ps at SS and 0.52 of that at FF (BUFx2 21.1 ps and 0.49);
- the region trees are built of BUFx8 and BUFx6f (``clock_spine.tcl``), and the
  feeders are BUFx8, whose smaller load on the spine also brings the tile pins
  12 ps earlier;
- the SRAM clocks may also be taken from the feeders and ribs
  (``memory_clocks.tcl``): with smaller region buffers the region nets near the code
  memories came later, and those memories were fed from nets 186 to 226 um away in
  one trial (36 to 49 um with the feeders).

The tree stage of runs/18's placement, with and without these changes, measured by
``scripts/clock_power.tcl`` (placement estimates, SS; runs/21, sixth trial):

============================  ==============  ==============
Clock cells above the gates   runs/18 tree    runs/21 trial
============================  ==============  ==============
delay cells                   4,195, 8.53 mW  2,243, 5.11 mW
region trees                  288, 6.52 mW    288, 2.44 mW
feeders                       181, 4.84 mW    181, 1.82 mW
all                           4,782, 22.0 mW  2,830, 11.5 mW
============================  ==============  ==============

After the tree stage's balance the last tile column came at 669.3 ps (681.2 ps
before) and the other leaves at 539.8 to 666.6 ps, median 607.2 ps, against 558.6 to
665.1 ps, median 625.5 ps: the new chains come shorter, which the balance on the
global routes makes up. The leaves' input slew stays within 39.3 ps at SS. The tree
stage's hold repair (5 ps margin at FF) put in 3,620 buffers against 2,827.

On the global routes of the clean-checkout build (runs/23, the same placement) the
last tile column comes at 703.4 ps, 34 ps later than at the tree stage, while the
other leaves move less, so the rebalance adds 1,308 delay cells (runs/18: 277). After
it the clock cells above the gates read 13.64 mW against runs/18's 22.45 mW (SS,
placement estimates), a saving of 8.8 mW, against the 10.5 mW that the ratios need.
Inside a chain a delay cell drives only the next one, and there an HB1xp67 gives a
BUFx2's delay (16.2 against 16.0 ps at SS) for 0.44 of its power at TT, so the chains
now take HB1xp67 cells between the HB4xp67 cells and the BUFx2 at the leaf. At the
tree stage of the same placement this gave 2,178 delay cells (187 HB4xp67, 780
HB1xp67, 1,211 BUFx2), leaves at 542.1 to 666.6 ps (median 607.8 ps), 3,800 hold
buffers against 3,620, and 10.61 mW above the gates against 11.47 mW (runs/23). On the
global routes of runs/23, after the rebalance, a swap of 2,250 such BUFx2 cells gave
about 2 mW less, with the leaves up to 19 ps later (median 7 ps).

On the routes of runs/24 (the present RTL and tree, before the repair stage) the
clock trees of both levels take 21.4 mW in the idle run against runs/20's 30.3 mW,
and the ratios read 15.5% idle and 40.6% at quarter load, about 0.8 and 1.0 mW over
their limits. The tile column comes at 714.8 ps on the global routes there, against
703.4 ps in runs/23 with the earlier placement and chains; how much of that the
HB1xp67 cells cause has not been measured apart from the placement's change.

Structure
^^^^^^^^^

The top's tree is placed by script ahead of the builder (``flow/tcb_top/clock_spine.tcl``).
A spine of BUFx24 (SLVT) buffers, one every 150 um, runs from the clock pin north to
the channel between tile rows 0 and 1 and then east along that channel to the end of
the array. Every clock net routes on M5 to M7. The spine, the tile tree, the ribs, the
feeders and the port branches get a rule of twice the width and spacing at the tree,
but it is taken off before global routing: kept, it overflowed after 29 rounds, and the
router took it off one net and started its 30 rounds again (runs/16).

======================  =====================================  ================
Spine step, wire model  Last tile pin, placement estimate      Run
======================  =====================================  ================
100 um, M5              446 ps (columns tapped off the spine)  runs/16, trial a
150 um, M5              432 ps (same)                          runs/16, trial b
150 um, M6 and M7       357 ps (same)                          runs/16, trial c
200 um, M6 and M7       377 ps (same)                          runs/16, trial d
150 um, M5 to M7        427 ps (symmetric tile tree)           runs/16, trial g
======================  =====================================  ================

The tile pins hang on a trunk of their own: a second line of BUFx24, one every 150
um, from the clock pin beside the spine to the point where the channel between tile
rows 0 and 1 crosses the channel between the middle columns (the hub). On runs/25's
routes, where the tile tree hung on the spine, the spine buffer ahead of its root
drove 21 loads (the delay chains of the ribs, feeders and port branches) and took
89 ps, and the root's input came at 269 ps at SS; on its own trunk the root's input
comes at 181 ps on the placement estimate of a tree-stage trial. From the hub a
symmetric tree of three levels feeds the twelve tile pins: one root, a node in each
half of the array and a node at each column. Each column node drives one buffer for the two lower pins beside the
channel and one at the upper pin over row 1. The chains link neighbouring tiles of a
row, so the columns must arrive together, and the symmetry gives that at every corner
without padding. Columns tapped off the spine directly and matched by delay buffers
would come apart by up to 30 ps at FF.

The stream port registers (140 of them) are found by tracing from the stream ports,
and the clock gates and cluster buffers that drive them, through a further clock gate
too, hang on one matched pair of branches from a node on the spine at the middle of
the die, with a buffer every spine step on each branch. The ungated port registers
are clustered apart from the other registers, so that their cluster buffers carry
nothing else and the balance can move them alone. A gate with a gate between it and
its port registers (the ingest's beat gate, ahead of the sample capture gates) hangs
on its branch two buffers before the end, because through two gates its registers
came 89 ps after a cluster's on the branch's end (tree-stage trial).

The top's other registers hang on the spine through regions. Every clock gate is first
split into copies of at most 24 registers within 30 um, each an ICGx8DC when it drives
more than 12, and the ungated registers are gathered in clusters of the same size
behind a buffer. The gates and cluster buffers are then cut into regions of at most 16
within 40 um, each with a root at its centre. The two macro columns are fed by ribs, a
line of buffers north and one south along the channel between the column and the
array, and each region there from the nearest rib buffer. Regions in the array's
channels are fed from the nearest spine buffer. The builder grows only the region
trees.

After the builder, ``clock_balance.tcl`` lines up the leaves. A leaf is the cell that
drives register clock pins, and a tile column counts with its pins plus the tile's own
insertion delay (264 ps on average). Every leaf earlier than the target takes delay
buffers, first at the highest node of the tree that all leaves below it share, then at
each leaf for what remains, in up to three rounds on fresh arrivals: a chain ahead of
a gate copy takes the copy's clock-pin load off the gate above, and sixteen chains
under one gate made it faster by about what they gave, so its copies stayed 60 ps
before the target after one round (tree-stage trial). The tile tree takes its delay
at its root only, and the tiles are brought to the window's late end, 50 ps after the
target, where the paths between them and the top were timed when their own late
column set the window. A region feeder takes no delay where another feeder follows
it, so a region's delay stands at its feeder's far end, by the region, and not at
the rib (runs/25's highest ``VSS`` drop was at a rib buffer with ten feeders and
their chains in the 12 um channel beside the tile array). The port registers'
leaves then take delay up to 10 ps before the mean arrival of the top's registers
(review finding R9): their branches are mostly wire and BUFx24, which keep more of
their delay at FF than the chains of the other leaves, and in runs/25 the
branch-fed port registers came 37 ps after the mean at SS and 58 ps after it at FF.
Padding them to the latest port leaf, as before, had put them 39.1, 52.2 and
60.5 ps after the reference at SS, TT and FF (runs/25). The
SRAM clock pins, which were taken off the net before the builder, get a buffer each,
40 ps ahead of the mean arrival of their unit's registers. Each scan chain of the top's
own flops is then reordered leaf by leaf (``scan_reorder.tcl``).

On the global routes (``clock_rebalance.tcl``) the leaves are balanced again in the same
way. Each SRAM is then given a lead from its own setup slacks: a clock earlier by d
takes d from its input side and gives it to its output side, so the lead moves by half
the difference, between 30 and 90 ps. A lead of 150 ps for all SRAMs had cost the bank
SRAMs' inputs up to 171 ps of setup (runs/15), and the earliest SRAM sets the early
end of the block's skew: in runs/25 a context memory's lead of 106 ps put it 74 ps
before the mean of the top's registers. The leaf round runs twice here. The fakeram views ask for 50 ps of hold
at every input at every corner, which the least lead meets only in part at FF, so hold
repair takes the rest at the pins.

After detailed routing the repair stage (``flow/tcb_top/eco.tcl``, make stage ``eco``)
reads the extracted routes: the port registers' leaves are balanced again, on the
arrivals of both corners, each read in a session with only its corner loaded, since
their east branch is mostly wire and comes later at FF than at SS (runs/17). The
balance holds each port register, taken at the middle of its early and late arrival,
near the clock's reference arrival: the mean of that over every register and gate
clock pin of ``clk``, from which the SDC's port budgets count and against which
sign-off allows 5% of the period (44.4 ps). It adds delay buffers at early leaves and
may take out a tree delay buffer that has only port registers behind it (runs/20).
Balancing the port registers to their own mean had put the ingest registers 49.5 ps
after the reference (runs/19). Slew, capacitance, setup and hold are then repaired on
the same parasitics, with the new nets estimated from their placement, and an
endpoint still short of hold takes a delay cell at its data pin where its setup
slack allows, and slew and capacitance are repaired once more after the timing
repairs, whose resizing and hold cells change loads after the first pass. Only the nets that the repair touched get new global routes, routed
against the wires of every other net while those are still in place, and every other
net keeps its first guide (a global route of the whole block gave every net a new
guide, runs/21; the incremental router, which saw none of the other nets, put the
touched nets' guides into the crowded channel east of the array, and the detailed
route did not converge, runs/24); the block is then routed again in detail.

A gate copy at its largest drives 24 registers (about 14 fF of pins) and up to about
25 fF of wire within 30 um. An ICGx8DC gives about 46 ps of clock slew at TT on that
load, within the limit of 60 ps, where an ICGx5 gives about 75 ps. The accumulator's flag
gates are SLVT cells: their enables come from the carry registers through the group
decode, the gate's clock comes about 130 ps before the carry register's, and the RVT
ICGx8DC asks 98.5 ps of setup at SS on its enable where the SLVT one asks 58 to 73 ps
(runs/20 and runs/24 missed these checks by 52.3 and 42.2 ps).

Scan shift at 200 MHz uses the same tree, with the clock gates open on ``scan_en``. A
shift path is a bare link from one flop's output to the next one's scan input, and the
flow times it for hold in the functional mode, so hold repair covers the links between
leaves and across the tile boundary. There are no lock-up latches.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered inside the tile, and its budget counts from the mean
clock arrival at the tile's registers. Broadcast, reset and scan come across the die
from the top, so the tile keeps 30% of the period (267 ps) between the pin and its
register and leaves 70% outside. A chain link joins the port registers of two
neighbouring tiles across a channel of at most 12 um. There each tile keeps 40% of the
period (356 ps), and the channel has the remaining 177 ps less the uncertainty. With
30% on the chains too, the tile's first routed trial missed by 36 ps on ``ctx_out``,
where hold buffers that the fast corner asked for cost 130 ps at SS.

Floorplan
---------

The die is about 2:1, and the data run from west to east.

=================================  ============================================================
Region                             Contents
=================================  ============================================================
West column, about 120 um wide     ingest and sample buffer at the south-west beside the clock
                                   entry, scheduler with the context macros, code fetch with the
                                   code macros, APB block at the north-west
Centre                             tiles in 3 rows of 4, about 62 um square at 58% utilization,
                                   10 um between columns and 25.92 and 23.76 um between rows, rows mirrored
                                   so that broadcast and clock pins face the shared channel
East column, about 170 um wide     accumulator store as two banks of four macros, add pipeline
                                   between their pin edges, result stream at the east edge
=================================  ============================================================

That gave about 570 x 285 um as a first estimate. The placed tiles came out 79.9 um
square, and the die is 691.2 x 313.2 um. The channels between tile rows were first
10.8 um. The one between rows 0 and 1 carries the clock spine and the broadcast, clock
and context pins of eight tiles, and the global router had to detour through it: the
spine nets came out two to three times their length and the worst setup path read
-1,033.7 ps at global route, with an overflow of 1,291 (runs/14). At 21.6 um the same
netlist read -340.6 ps and an overflow of 710, so the die grew by 21.6 um in height. The
rows' heights also set where the top's M6 tracks cross the tiles' M5 pins: at a row pitch
of 101.52 um the mirrored row 0 and row 2 left 623 end-of-line and spacing marks at the
tile pins. The rows now stand at 2.16 um times k, with k chosen for each row's track
phase, 105.84 and 103.68 um apart (channels of 25.92 and 23.76 um), and detailed routing
ends clean (runs/15). The row channels hold the clock spine, its buffers and logic, so
they are not plain channels; the 12 um bound holds between the tile columns. In the
placement of runs/16 the channel between rows 0 and 1 (25.90 um over the array's
349.9 um) holds 12,452 standard cells, 2,001 um2 or 22% of its area: 2,518 registers
of the accumulator, 77 of the result stream, 16 of the broadcast, 1,448 buffers of the
placement's repair and 8,388 logic cells that synthesis left without a unit's name.
The channel between rows 1 and 2 (23.76 um) holds 436 cells, 48 um2 or 1%: 323
repair buffers and 113 logic cells. Every
fakeram has its pins on one edge (M4), so each macro faces a logic channel. Tiles route
on M1 to M6. The top adds M7, which is the only signal layer over the tiles, so chain
and broadcast wiring stays in the channels. M8 and M9 carry power.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 1% inside the tile and 2% at
the top, because the drops add. For analysis the macros take 5 mW (256x256), 3 mW
(256x128) and 1.5 mW (256x64 and 64x64).

The bank is fed from a flip-chip bump array above it, at 50 um pitch with VDD and VSS
bumps in a checkerboard, which gives 42 VDD and 42 VSS bumps over the die. The first
plan's 100 um pitch (11 and 10 bumps) dropped 20.9% on VSS and 10.9% on VDD in the
first routed top's sign-off, 8.7% and 6.5% on average (runs/12); the same layout fed
at 50 um pitch averaged 1.2% and 1.1%, and its worst drop, 6.8%, sits at the sample
buffer's register file in the south-west corner, whose grid connection is open. Each bump's
16 um pad lands on the M9 straps of its net below it, so the analysis feeds each rail at
those strap points under the pad and nowhere else. The tile is fed through its M6 strap
pins from the top's grid, so its own analysis feeds it at those pins.

The standard-cell power targets compare three bench runs at 81.84 Msps: full load
(480 slots), quarter load (10 slots a tile) and idle (samples running, no slot
enabled). Idle must be at most 15% and quarter load at most 40% of full load. The two
clock gates of each tile and the skipped passes serve these targets. At least 90% of
all flip-flops sit behind clock gates, and SLVT cells are at most 32% of all cells.

RTL freeze
----------

The RTL is frozen at commit 87d69f6, the RTL that the tile's signed-off layout and the
top's third placement and first routed layout are built from. A later RTL change needs a
reason from a report, a review finding or a failing test, and names it in its commit.

Changes after the freeze:

=========  ==============================  ================================================
Commit     Change                          Reason
=========  ==============================  ================================================
b44588e    ``u_regs.core_busy`` is a       sign-off's crossings check on the first routed
           register, set and cleared with  top (runs/12): the busy flag's synchronizer in
           the handshake state             ``u_apb`` took logic on two state bits, which
                                           can glitch. Same value in every cycle as
                                           ``state != IDLE`` before.
c7ad324    Register slice at the result    sign-off of the third routed top (runs/14):
           stream's port (a port and a     ``m_axis_tready`` drove the enables of the
           skid register of one beat)      output buffer's 40 clock-gate copies across the
                                           east column, which failed hold at FF (-67.8 ps)
                                           and setup at SS (-22 ps) on the same endpoints.
                                           One cycle more latency, same throughput; the
                                           top bench passes.
06a251b    An ``ENABLE`` write that sets   a failing case: a disable, an enable and a
           the bit of a busy slot waits    second disable of one slot while its pass was
           in the scheduler until the      in flight toggled the one-bit generation back,
           busy bit clears                 and the pass read before the first disable was
                                           kept and written back. The new bench case
                                           ``redisable`` fails without the change.
=========  ==============================  ================================================
