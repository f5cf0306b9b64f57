Design review
=============

The plan was reviewed twice against the requirements by engineers outside its
writing, each finding with a failing case worked through the plan, and its new
clocking section once more before the tree's first full run. The table keeps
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
       script. Without the pair (runs/15) they read 45.9 ps at SS and 82.7 ps at FF
       (sign-off) and 50.0 and 84.9 ps (flat). The pair is in the fifth top run
       (runs/16, 73d0610), where the 140 port registers lie within 4.8 ps of their mean
       on the tree's placement estimate and within 19.4 ps at SS on the flow's
       extraction of the routes. Sign-off's ``clocks`` check on that layout (partial
       run, runs/16) passes at SS and TT and misses at FF: ``skid_valid`` 48.3 ps from
       the mean, against 44.4 ps, with 4 of 140 over. The east branch is mostly wire
       and comes later at FF than at SS, so the repair stage on the routes
       (``flow/tcb_top/eco.tcl``) now balances the port leaves on both corners'
       extracted arrivals (runs/17: 30.3 ps predicted down to 17.6 ps on runs/16's
       routes). Its first full run (runs/19, flow of 7b5d636) misses at both corners:
       49.5 ps at SS (54 of 140 over) and 47.5 ps at FF (3 over), with the ingest
       registers now last. Sign-off measures each port register against the clock's
       reference arrival (the mean over all register and gate clock pins, from which
       the port budgets count), not against the port registers' own mean, and the
       balance had made the ingest registers later still. The repair stage of b788716
       balances against that reference and took one delay buffer out of the east
       branch (runs/20): sign-off's ``clocks`` passes at SS, TT and FF on that layout,
       and hold on the stream ports passes. The 25 ps spread about their own mean,
       which the flat timing script measures, reads 13.8 ps at SS and 26.4 ps at FF
       there, since the east registers moved one step earlier: the balance does not
       yet hold both bounds, and the finding stays open.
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

Clock review
------------

The clocking section of the plan (tile tree, trunk, port branches, regions, window and
SRAM leads) was reviewed against the requirements before its first full run. Each
case was worked with OpenSTA on the kit's Liberty and wire figures: BUFx24 (SLVT)
stages shrink to 0.65 of their SS delay at FF, an ICGx5 to 0.51, RVT delay buffers to
0.45, SLVT delay buffers to 0.55, and wire not at all.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The budget's trunk of 661 um is shorter than the 676 um from the clock port to
       the last tile pin, and on the trials' own figures (last pin 357 to 391 ps, tile
       279 ps) the latest tile register comes at 636 to 670 ps, against 595.
     - high
     - Budget rewritten on 676 um and SS buffer delays. No structure of this plan
       closes it: the trunk and the tile tree both need to be faster. Open.
     - Flat timing of the routed block (runs/16): insertion to tile registers.
   * - C2
     - West port leaves padded by about 300 ps of delay buffers against east port
       leaves delayed by wire spread by 61 to 128 ps at FF, against 25 ps about their
       mean.
     - high
     - The port registers' gates and clusters hang on one matched pair of branches from
       one node, with the same buffers at the same step on each.
     - Sign-off ``clocks`` (port spread at SS, TT and FF) and the flat timing's port
       spread (runs/16).
   * - C3
     - An ICGx5 driving a copy of 24 registers and 25 fF of wire gives about 75 ps of
       clock slew at TT (74 to 78 ps in a model), not the 60 ps claimed.
     - medium
     - Copies with more than 12 sinks are ICGx8DC (about 46 ps on that load).
     - Sign-off ``clocks`` (clock-pin slew at TT, runs/16).
   * - C4
     - Tile columns tapped off the spine and matched by delay buffers in 26 ps steps
       come apart by up to 30 ps at FF, which takes 24 to 30 ps of the 34 to 41 ps of
       hold room on the chain links between neighbouring tiles.
     - medium
     - The symmetric tile tree from the hub, matched by wire, as before; the tile tree
       takes delay at its root only.
     - Sign-off ``slack`` (hold at FF on the tile chain ports, runs/16).
   * - C5
     - With the window set at SS, registers span 94 to 155 ps at FF, and the hold of
       the records from the east tile column into the accumulator fails by up to 50 ps.
     - medium
     - SLVT delay buffers (0.6 of their SS delay at FF, against 0.45 for RVT), the
       window anchored on the latest unmovable leaf with 50 ps before it, and hold
       repair at 25 ps of margin on the global routes.
     - Flat timing at FF (block skew) and sign-off ``slack`` (hold at FF), runs/16.
   * - C6
     - An SRAM lead of 0, which the rebalance allowed, leaves direct SRAM inputs 13 to
       20 ps short of the fakeram's 50 ps hold at FF.
     - medium
     - A least lead of 30 ps, and hold repair at the pins for the rest.
     - Sign-off ``slack`` (hold at FF at the SRAM inputs, runs/16).
   * - C7
     - Shift links between a padded and an unpadded leaf fail hold at FF by 77 to
       111 ps, and tile-to-tile links carry the column offsets; there are no lock-up
       latches.
     - medium
     - The flow times the shift links for hold in the functional mode, so hold repair
       covers them. No lock-up latches were added.
     - Sign-off ``slack`` in the shift mode at FF and the scan shift simulation
       (runs/16).
   * - C8
     - The window row of the budget (mean less 40 ps to mean plus 60 ps) does not
       match its own text: the tile registers sit at mean less 17 to mean plus 23 ps.
     - low
     - The window is stated from its anchor, the latest unmovable leaf, and the
       target 50 ps before it.
     - This document.
   * - C9
     - The plan cites trials in a run record that is not in the checkout.
     - low
     - The record of the trials is committed with the run (runs/16).
     - runs/16.

