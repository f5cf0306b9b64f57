Design review
=============

The plan was reviewed twice against the requirements by engineers outside its
writing, each finding with a failing case worked through the plan. The table keeps
each finding, its severity, what the design does about it and the test or run that
covers it. Bench runs are named by their plusargs (``tile:`` for the tile bench,
``top:`` for the top bench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile gated at its clock root for a disabled pass freezes the chains through
       it, so with only slot 0 enabled its record never leaves the row.
     - high
     - Two gates in each tile: a datapath gate for a pass with a valid context, and a
       chain gate opened by the row's strobes and the record load. Both open in reset
       and scan shift.
     - ``top: single`` (slot 0 alone, slot 7 alone, scattered slots), ``top:
       quarter`` (a different pass window in each tile); gating share of the tile in
       the tile's record of runs.
   * - R2
     - A pass with no enabled tile sends no ``bc_start``, so a record that waits for
       the next pass is written back after the slot's next context read.
     - high
     - The tile loads its record exactly 80 cycles after ``bc_start``, independent of
       the next pass, and the scheduler waits on the busy bits.
     - ``top: single`` over three chunks, ``top: backlog``.
   * - R3
     - Records leave the rows faster than the single-port accumulator banks can take
       them, and contexts must enter faster than the macros give them.
     - high
     - Per-row strobes through the broadcast tree, record shifts every second cycle,
       contexts staged during the previous pass.
     - ``top: full`` (480 slots at 81.84 Msps, every result), ``top: saturated``.
   * - R4
     - One data prompt cannot give the E1-B CBOC prompt.
     - high
     - A data prompt pair, BOC(1,1) and BOC(6,1): ``2 TAPS + 2`` complex correlators.
     - ``tile: e1``, ``tile: l1c`` (both data sums of every pass).
   * - R5
     - A stalled result stream holds up the scheduler and then the sample input.
     - high
     - The stream never holds up the samples. A record for a pending row drops the
       unsent result, ``OVERRUN`` counts it and the next result carries the overrun
       flag.
     - ``top: overrun`` (``m_axis_tready`` low for 20 us over 100 epochs, no input
       stall), ``top: contention`` (paced ``m_axis_tready``, so that the stream's claims
       of a row meet the same slot's next record in every cycle of a pass).
   * - R6
     - No path from the east end of the chains back to the context macros.
     - medium
     - A pipelined 64-bit state return bus from the accumulator to the scheduler.
     - ``top: full`` (every written-back state read over APB after five chunks).
   * - R7
     - A pass in flight writes back over a state that software wrote after a
       disable.
     - medium
     - A generation bit toggled by each disable and carried by the pass. Stale
       records are dropped, and a state write to an enabled or busy slot fails with
       ``pslverr``.
     - ``top: restart`` (disables swept from -150 to +340 cycles around the pass).
   * - R8
     - The first chunk of a new slot depends on the crossing latency, and results
       carry no time.
     - medium
     - A free-running chunk counter, a start chunk in the state word and a result
       header with the chunk number and the epoch offset.
     - ``top: start``.
   * - R9
     - West and east ``clk`` port registers can lie 100 ps apart, beyond sign-off's
       port-register window.
     - medium
     - The port registers hang on one matched pair of branches, within 25 ps of their
       mean at SS and FF.
     - Sign-off ``clocks`` at the top and the port-register spread of the flat timing
       script, both after the clock tree. Not run yet: the top has no routed layout
       (runs/09). The tree of runs/09 has no matched branch pair for the port registers,
       so the fix is not in the layout yet.
   * - R10
     - A core reset in the middle of a result cuts it short without ``m_axis_tlast``.
     - low
     - Specified. The integration notes ask for the DMA channel to be reset with the
       core.
     - ``top: resets`` (cut result, then the next result whole).

Second review
-------------

Each case was turned into a test and run on the design as it stands. All three hold
on the design, because the specification settled them before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With passes skipped and a backlog at the input, rounds last 68 cycles, so a
       slot's next context could be read before its state is written back.
     - high
     - A pass's contexts are read only once none of its slots is busy. With all 40
       passes in use the wait never happens.
     - ``top: backlog`` (slot 0 alone, input saturated, 84 chunks, against the model),
       ``top: saturated`` (``slot_cycles`` 68).
   * - S2
     - A reset of one domain alone repeats an APB write or returns old read data.
     - high
     - A four-phase handshake. The core reports itself ready only once it has seen the
       request low, a core reset ends a waiting access with ``pslverr``, and each reset
       has a minimum length.
     - ``top: resets`` (each reset swept over every cycle of a transfer).
   * - S3
     - Two 32-bit writes to a running slot's state word are split by a pass, and both
       complete without an error.
     - medium
     - A state-word write to an enabled or busy slot completes with ``pslverr``.
       Software disables the slot, rewrites it and enables it again.
     - ``top: restart`` (refused writes while enabled and busy, accepted configuration
       writes).
