Top global route: clock balance on the routes, wider tile-row channels
======================================================================

Clock balance on the global routes
----------------------------------

The second top run (b44588e, runs/13) had its tree balanced on placement estimates.
On its global routes the leaves spread from 610.4 to 1,127.8 ps at SS. The tile pins
came at 631 to 691 ps against 493 to 536 ps estimated, because the spine and tile-tree
nets were routed at two to three times their length:

===========================  ==========  ===================
Net                          Fanout      Global-route length
===========================  ==========  ===================
``clk_spine_net_4``          2           313.5 um (100 um step)
``clk_spine_net_5``          3           346.0 um
``clk_tile_root_net_8``      2           444.6 um
===========================  ==========  ===================

The scheduler's context registers, which feed the tiles' ``ctx_in``, were clocked at
340 ps at FF while the tile pin came at 558 ps, so hold there read -256 ps, and setup
from the east column to the west lost up to 320 ps to skew.

``flow/tcb_top/clock_rebalance.tcl`` now balances the leaves again on the global
routes, in the same way as ``clock_balance.tcl`` does after the tree: delay buffers
(BUFx2) are added above every leaf that arrives early, shared as high in the tree as
they can sit, and the tile tree takes its delay at its root. Each round is routed
incrementally and measured afresh, since the routes that a change touches are routed
again, and a detoured spine net came back shorter. On the b44588e database it added
3,615 buffers, and the leaves then spread from 1,084.9 to 1,142.1 ps. Hold before
repair went from -256.2 to -106.4 ps and the setup TNS from -1,076,551 to -1,038,840 ps,
while the worst setup path, a wire-bound clock-gate enable in ``u_accumulator.g_flags``,
stayed at -1,045.6 ps. Setup repair then reached -698.1 ps (TNS -441,464 ps).

Two faults showed on the way:

- 6,613 endpoints failed hold, 1,900 of them SRAM inputs at FF (worst -106.4 ps at
  ``u_accumulator.g_bank[1].g_macro[2]`` ``wd_in[206]``). The rebalance had given the SRAM
  clocks up to ten delay buffers, and those shrink more at FF than the wires above the
  registers that write the SRAMs. SRAMs are now balanced 150 ps early
  (``memory_lead``), which their read paths gain.
- ``repair_timing`` in the same session as the rebalance stopped with
  ``EST-0104 inconsistent parasitics state``, and hold repair after setup repair
  stopped with ``GRT-0183`` (heap underflow in 3D maze routing on ``net28113``). The
  stage now runs in three sessions, each reading the database of the one before:
  ``global_route.tcl`` (route, rebalance, ``5_1_grt_balanced.odb``),
  ``global_route_repair.tcl`` (setup, ``5_1_grt_setup.odb``) and
  ``global_route_hold.tcl`` (hold, ``5_1_grt.odb``). A final incremental route with
  overflow also needs ``-allow_congestion``, or it stops with ``GRT-0232``.

Channels between tile rows
--------------------------

The rebalance mends skew, not wires, and the worst paths of the b44588e route were
wire-bound. The global router's overflow sat in the channel between tile rows 0 and
1 (y 75 to 125 um, x 225 to 325 um in the congestion report), which was 10.8 um wide
and carries the clock spine and the broadcast, clock and context pins of the eight
tiles of rows 0 and 1. Two trial floorplans were run from synthesis with 4 threads:

=====================================  ============  =================================
Trial                                  After tree    At global route, before repair
=====================================  ============  =================================
b44588e, channels 10.8 um (runs/13)    -263.9 ps     -1,033.7 ps, TNS -1,076,551 ps,
                                                     hold -256.2 ps, overflow 1,291,
                                                     1 h 42 min
Rows 21.6 um apart, die 313.2 um high  -245.1 ps     -340.6 ps, TNS -27,981 ps,
                                                     hold -123.4 ps, overflow 710,
                                                     32 min
Same, soft blockage over the array     -1,083.0 ps   stopped after the tree
=====================================  ============  =================================

The soft blockage was meant to keep the accumulator's flag groups out of the array
channels, where the placer had put them (x 120 to 320 um, between the scheduler and
the accumulator), but the paths into the tiles then became long and the trial was
stopped. The wider channels are taken (8d5a785): the die grows by 21.6 um in height,
to about 2.2:1, and the bump pattern is unchanged (42 VDD and 42 VSS bumps).

Third top run
-------------

The flow of 8d5a785 ran from the trial's global route (the same netlist, floorplan,
placement and tree as the trial, whose stage inputs differ from 8d5a785 in comments
only), with 8 threads. The trial's stages up to global route ran with 4 threads, so a
rebuild by make at its default of 8 can differ from this run in detail.

=================================  ==============  =============  ==========  ========
Step                               Setup (ps)      TNS (ps)       Hold (ps)   Overflow
=================================  ==============  =============  ==========  ========
Global route                       -340.6          -27,981        -123.4      710
Rebalance (950 buffers)            -324.6          --             --          --
Setup repair                       -199.2          -8,160         -71.1       --
Hold repair (414 buffers)          -198.4          -8,852         -37.6       --
=================================  ==============  =============  ==========  ========

The leaves came at 607.7 to 876.2 ps on the routes and at 749.8 to 869.9 ps after the
rebalance (target 767.5 ps). After repair, at global route, the failing setup
endpoints are SRAM inputs written from the result stream (67, worst -198.4 ps), which
lost time to the SRAMs' early clock, the clock-gate enables behind ``m_axis_tready``
(up to -47.5 ps) and four ``scan_out`` ports in the flow's constraints. About 50 hold
endpoints remain, up to -37.6 ps, most in ``u_result_stream.output_rest``.

Detailed route and sign-off
---------------------------

Detailed routing of 8d5a785 took 2 h 10 min with 8 threads, on a machine shared with
the trials, and ended after 15 passes with 624 violations (``5_route_drc.rpt``):

- 456 ``Lef58EolKeepOut`` on M5 at tile pins, 420 of them at the mirrored row-0 tiles,
  as in runs/12 (422, all there);
- 167 ``Metal Spacing`` on M6 between top wires and the tile's VDD strap at row 2's
  south edge. Row 2 now sits at y = 218.16 um, a quarter of an M6 track off the phase
  of rows 0 and 1 (the row pitch of 101.52 um is 1,586.25 tracks); a channel of
  19.44 um, a row pitch of 99.36 um, keeps the half-track phase of the earlier rows;
- 1 M2 spacing mark.

``signoff run signoff/tcb_top.toml`` on this layout (the flow of 8d5a785 with
``scripts/power_sources.tcl`` of 9344da8, whose sources are unchanged):

===============  ============================================  =================================
Check            runs/12 (f2f3a30)                             runs/14 (8d5a785)
===============  ============================================  =================================
slack, setup SS  -1,657.2 ps, 3,226 endpoints                  -189.8 ps, 221 endpoints
slack, hold      -458.7 ps SS, -386.5 ps FF                    -9.8 ps SS, -67.8 ps FF (1,200)
clocks           port spread 247.5 ps, slew 272 ps (1,653)     54.4 ps, 113.2 ps (1,191)
electrical       2,772 slew pins, 77 capacitance pins          1,208 and 14
crossings        busy flag                                     pass (its pending row removed)
size             54,362 cells                                  54,248 cells
ir               6.84% (50 um bumps)                           6.87% VSS, 6.40% VDD
===============  ============================================  =================================

Setup at FF now passes. The worst setup path runs from ``u_tile_11/res_out[5]`` to
``u_accumulator.read_row[5]``, and the worst hold paths from ``m_axis_tready`` to the
result stream's clock-gate enables. The other checks that finished pass (design,
bench, structure, placement, equivalence, coverage, grid, parasitics, corners,
exceptions, constraints, SDC, LVS, power, gate-level simulation, macros, RTL), and so
do mutants and drc. Routing fails on the 456 end-of-line and 169 spacing marks above
(the check counts 168 on M6). The run took 1 h 35 min with 7 jobs and ended in
``SIGNOFF FAIL`` with 22 checks passed; crossings failed only because its pending row
was still listed, and the row is removed.

Repair on the extracted routes (first trial)
--------------------------------------------

``flow/tcb_top/eco.tcl`` reads the routed database, extracts it with the flow's RC
rules at both corners, repairs slew, capacitance, setup and hold, and routes the
touched nets again. Its first trial on this layout read -179.7 ps setup, -66.0 ps
hold, 1,216 slew and 14 capacitance violations before repair; ``repair_design``
repaired 981 slew pins with 435 buffers, setup repair reached -168.1 ps, and hold
repair inserted 3,303 buffers (to -50.9 ps). That left 7,541 nets to route again, and
its detailed route had not finished its first pass after 40 minutes when it was
stopped at the session's end. The script is kept, not yet part of the make flow.

Power grid trial
----------------

A denser grid for the IR drop (M8 and M9 straps of 2.0 um at a 6 um pitch, M5 straps
every 2.7 um, 21-cut M6-M7 vias, a grid of the register file's own) read 13.0 mV
(1.86%) on VSS and 8.6 mV (1.23%) on VDD, when rebuilt on the routed database of
runs/12 and analysed with sign-off's own PSM settings, against 47.9 and 44.7 mV. Run
from the floorplan of 8d5a785 to global route, it read -676.6 ps setup before repair
(TNS -83,066 ps, hold -187.2 ps, overflow 735), against -340.6 ps without it: the M5
straps take about 18% of M5 tracks in the logic areas, twice as many as before. The
grid is not taken yet; the next trial keeps M5 at 5.4 um.
