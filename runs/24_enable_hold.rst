Both levels from an empty build folder, with the scheduler's ENABLE change
==========================================================================

The machine that held runs/23's build folder was replaced, so this run starts from an
empty one again. The top's RTL has changed since runs/23 (06a251b: an ``ENABLE`` write
that sets the bit of a busy slot waits until the busy bit clears), and the top's tree
takes HB1xp67 cells inside its delay chains (8415c20), so the top is laid out anew from
synthesis. The flow is that of e9eeb3f; the later commits change only the bench, the
documents and ``signoff/pending``. Thread counts are the pinned ones (tile 8, top 14).

Tile
----

``make build/flow/tcb_tile/stamps/views.done`` started at 14:45 and wrote the views at
15:39; the detailed route took about 42 minutes beside lighter work (runs/18: 84
minutes beside a CI run). The routed wire length is 183,281 um, as in runs/18 and
runs/23. ``make signoff-tcb_tile`` (``signoff run signoff/tcb_tile.toml -j 4
--record``) gives ``SIGNOFF PASS tcb_tile: 27 passed`` with setup +2.632 ps, hold
+4.456 ps, 25,429 synthesized cells and 11.126 mW, and ``runs/signoff.csv`` is
unchanged by its record, so the tile repeats runs/16 and runs/18 exactly.

Top, to the tree
----------------

``make flow-tcb_top-route`` started at 15:39. Synthesis gives 61,209 cells (tiles and
macros counted as one cell each) and ended at 15:41, the floorplan at 15:43, placement
at 16:01 and the tree stage at 16:24. The new scheduler logic changes the placement,
so the figures below are not on runs/18's placement as runs/21's and runs/23's were.

======================================  ======================  ======================
Tree stage                              runs/23 (8d73c96)       this run (8415c20)
======================================  ======================  ======================
leaves                                  987                     949
before balance                          197.4 to 669.3 ps       207.6 to 680.9 ps
last tile column, top's late end        669.3, 593.8 ps         680.9, 597.5 ps
balance target                          619.3 ps                630.9 ps
after balance                           539.8 to 666.6 ps       554.9 to 677.5 ps
                                        (median 607.2)          (median 621.4)
delay cells                             2,243 (191 HB4xp67)     2,234 (292 HB4xp67,
                                                                789 HB1xp67, 1,153
                                                                BUFx2)
hold buffers (5 ps margin at FF)        3,620                   4,418
flow's setup after the stage's repair   -281.2 ps, TNS -1,077   -273.3 ps, TNS -1,000
                                        (scan_out)              (scan_out)
clock cells above the gates             11.47 mW                10.98 mW
======================================  ======================  ======================

The clock cells above the gates are read by ``scripts/clock_power.tcl`` on
``4_1_cts.odb`` (placement estimates, SS): 4.31 mW in the delay cells (BUFx2 3.35,
HB1xp67 0.64, HB4xp67 0.32 mW), 2.56 mW in 315 region-tree BUFx8, 2.00 mW in 207
feeders and 2.10 mW in the spine, ribs, clusters and branches.

Top, global route
-----------------

The global route ended at 16:45 with no overflow (14.99% of the resources used,
1,679,665 um). The flow's figures (func constraints, global-route parasitics, both
corners, scan ports timed):

===============================  ======================  ======================
At global route                  runs/23                 this run
===============================  ======================  ======================
setup before repair              -101.1 ps, TNS -1,529   -126.5 ps, TNS -1,499
hold before repair               -27.4 ps                -30.8 ps
leaves on the global routes      580.2 to 703.4 ps       581.4 to 714.8 ps
last tile column                 703.4 ps                714.8 ps
rebalance delay cells            1,308                   964 (12 at the ports)
leaves after rebalance           641.3 to 701.9 ps       650.5 to 714.7 ps
                                 (median 652.6)          (median 665.4)
setup after setup repair         -171.4 ps, TNS -320     -134.8 ps, TNS -294
hold endpoints before hold       14,381                  14,413
repair (25 ps margin)
hold buffers at global route     13,138                  13,866
after hold repair                setup -171.3 ps, TNS    setup -136.5 ps, TNS
                                 -995, hold +3.2 ps      -490, hold -8.1 ps
stage ended                      04:50 (2 h 38 min)      17:40 (1 h 16 min)
===============================  ======================  ======================

The tile column comes 34 ps later on the global routes than at the tree, as in
runs/23. The rebalance adds fewer cells than runs/23's (964 against 1,308); the cause
has not been looked into. Hold repair ended with ``RSZ-0064`` (unable to repair all
hold checks within the margin), leaving one endpoint below zero,
``u_ingest.row_write_address[5]`` at -8.1 ps, for the repair stage on the extracted
routes. The worst setup path of the flow's view ends at a scan output, which sign-off
does not time in ``func``.

Detailed route
--------------

The detailed route ran from 17:40 to 18:27 (47 minutes, 14 threads, 15 passes;
runs/23's took 2 h 20 min beside other runs). It went from 30,023 violations after the
first pass and 3,933 after the second to one mark after the last (runs/23: 30,075 and
one), with 1,511,668 um of wire and 1,044,396 vias.

Two things then ran side by side: the repair stage on these routes in the working
build (``make flow-tcb_top-finish``, from 18:47), and, in a checkout and build folder
of their own holding copies of both levels, the finish stage of the detailed routes
as they are, before the repair, with ``signoff`` (every group but DRC and routing)
and the project's flat timing and power ratios on it, so that the new tree's power
and the shift mode's flat timing are read on routes.

Routed top before the repair stage
----------------------------------

.. image:: 24_top_routed.png

The picture is of the finished database of the routes as they are
(``flow/common/save_image.tcl``).

The finish stage of the routes as they are (18:28 to 18:39) and ``signoff run
signoff/tcb_top.toml -j 6 --only`` every group but DRC and routing (18:39 to 19:05)
give 17 groups passing (lvs, power, gate-level simulation, equivalence, crossings,
constraints, exceptions, sdc, macros, grid and the rest) and four open:

- slack: setup -42.2 ps at SS, 34 of 36,660 endpoints, all clock-gating checks of the
  accumulator's flag gates as in runs/20 (worst ``u_accumulator.carry_slot[5]`` to
  ``g_flags[14].u_flag_gate.u_icg/ENA``); hold -38.9 ps at FF on 67 endpoints and
  -1.3 ps at TT, worst ``m_axis_tready`` to ``u_result_stream.skid_valid``;
- electrical: 924 slew pins at SS (worst 1.321 ns at ``_64594_/C1``, on the record
  bus as before) and 2 capacitance pins;
- clocks: port skew 48.9, 62.3 and 70.0 ps at SS, TT and FF against 44.4 ps, the
  ingest registers latest (``u_ingest.beat_count[5]``);
- ir: VSS 2.172% at ``clk_feed_82`` (at most 2%).

These are the figures that the repair stage starts from. The project's checks on the
same routes (``scripts/flat_timing.py``, both modes, and ``scripts/power_ratio.py``):

==============================  ==========  ==========  ==========  ==========
Flat timing                     func SS     func FF     shift SS    shift FF
==============================  ==========  ==========  ==========  ==========
setup WNS                       -42.2 ps    +188.8 ps   +828.6 ps   +1,300.1 ps
hold WNS                        +3.9 ps     -36.0 ps    +3.9 ps     -36.0 ps
tile insertion (at most 595)    716.4 ps    532.4 ps    --          --
block skew (at most 100)        165.7 ps    191.3 ps    --          --
port spread (at most 25)        14.4 ps     33.4 ps     --          --
==============================  ==========  ==========  ==========  ==========

The shift mode's worst hold is the functional mode's (-36.0 ps at FF, TNS -1,392 in
both), so no scan link across the tile boundary is worse than the functional paths
before the repair. The insertion delay and the skew are worse than runs/20's (678.5 ps
and 138.2 / 166.5 ps): the tile column comes later on these routes.

=========  ===========================  ===========================
Power      runs/20 (old tree)           this run, before the repair
=========  ===========================  ===========================
full       168.15 mW                    159.30 mW
quarter    73.53 mW, 43.7%              64.67 mW, 40.6% (at most 40)
idle       33.57 mW, 20.0%              24.73 mW, 15.5% (at most 15)
clock      30.3 mW idle, 71.1 mW full   21.39 mW idle, 62.17 mW full
=========  ===========================  ===========================

Standard cells of the block (top and twelve tiles), from the bench's activity at TT.
The cheaper tree takes 8.8 mW off the idle run; both ratios still miss, by about
0.8 mW at idle and 1.0 mW at quarter load.

Repair stage
------------

``make flow-tcb_top-finish`` started the repair stage on the working build at 18:47,
with 9c3da27's incremental global route of the touched nets. Its steps, from
``5_5_eco.log``:

===================================  =================================================
Step                                 Result
===================================  =================================================
port-register balance                70.0 ps from the reference and 33.4 ps from their
                                     mean (worst corner), 22 removable tree delay
                                     buffers; no move shrinks the distance, nothing
                                     added or taken out
``repair_design`` (placement         1,016 slew and 15 capacitance violations; 808
estimates for new nets)              buffers in 1,011 nets, 220 cells resized
``repair_timing -setup``             56 endpoints, 54 cells resized, 10 buffers; the
                                     worst left are scan outputs (-280.6 ps in the
                                     flow's view, which times ``scan_en`` free)
``repair_timing -hold``              396 endpoints, 128 buffers; ``RSZ-0064``, worst
                                     left -20.1 ps at ``u_result_stream.skid_valid``
incremental global route             2,797 touched nets, 1,516 cells set aside to mark
                                     them, every net guided, no overflow
detailed route (14 threads)          47,433 violations after the first pass, 33,641
                                     after the second and 29,310 after the third
                                     (the first route of this run: 30,023, 3,933 and
                                     2,758)
===================================  =================================================

The repair stage's detailed route converges far more slowly than the first route of
the same block, with about the same number of guides (1,070,740 against 1,101,186).
Its report after the second pass (``5_5_eco_drc.rpt-2.rpt``) holds 26,993 violations:
10,000 shorts, 9,028 end-of-line keep-outs, 2,840 metal spacings, 2,699 cut spacings
and 1,684 end-of-line spacings. Of them 24,122 (89%) lie in x = 450 to 550 um and
y = 50 to 250 um, the channel east of the tile array through which the record bus
detours to the accumulator (counted in 50 um squares by the corner of each marker's
box). The record bus, whose slew misses ``repair_design`` was repairing, runs there.

To see where the new cells stand, the stage's steps up to its detailed route were run
again in a scratch folder outside the build (a copy of ``eco.tcl`` that stops before
``detailed_route`` and lists the cells that ``5_3_fillcell.odb`` lacks and the touched
nets' guides; two threads; the same 808 design, 10 setup and 128 hold buffers as the
stage's log). Of the 1,247 new cells, 440 stand in the same channel (x = 450 to 550 um,
y = 50 to 250 um) and more just east of it, and most are large: 434 BUFx12f and 264
BUFx16f (RVT), with 429 BUFx2. Of the touched nets' 28,762 guide boxes, 10,494 (36%)
have their centres in that channel. The incremental global route routes the 2,797
touched nets without the usage of the other nets (the stage's comments give why), so
those guides take no account of the crowding there. The route was stopped at 20:24, in its fourth pass, since it was not converging; a
repair that keeps the new buffers and their guides out of that channel, or the
record path's floorplan, is the next fix.

Trials on the repair's placement
--------------------------------

Two more scratch runs of the stage's steps (outside the build, seven threads each)
stopped after the legalization and ran ``global_route`` in a session that still held
the first detailed route's wires, with every guide cleared:

===============================  ======================  ======================
Trial                            repair as in the stage  largest buffers barred
===============================  ======================  ======================
change                           --                      ``set_dont_use`` on
                                                         BUFx12f, BUFx16f and
                                                         BUFx24 before
                                                         ``repair_design``
design buffers                   808 in 1,011 nets       810 in 1,011 nets
largest kinds                    434 BUFx12f, 264        384 BUFx12, 293 BUFx10
                                 BUFx16f
new cells in the east channel    440 of 1,247            436 of 1,249
nets routed globally             1,252 (154,350 um)      1,254 (153,938 um)
overflow                         0                       0
===============================  ======================  ======================

With wires in place the router routes only the nets that have none (the new ones)
and takes the other nets' wires as obstacles (14.9 million resources against the
17.4 million of the empty block), and it finds room for them after 24 extra
iterations, in under five minutes. Barring the largest buffers only changes their
kind, not where they stand. The guides that the stage gives its touched nets come
from a route that sees none of the other nets, so a route that sees the others'
wires, taken before those wires are cleared, is the change to try.

A third scratch run (14 threads) took that form: after the stage's repair and
legalization it cleared the wires of the 1,550 touched nets that had any, ran
``global_route`` with the other 100,020 nets' wires still in place, checked that every
net had a guide (the untouched nets keep the first route's), then cleared every wire
and started the detailed route. The global route of the 2,802 nets took 32 min 39 s
and ended with 13 overflows (2 on M4, 1 on M5, 4 on M6, 6 on M7) and 222,313 um; the
first trial's 1,252 new nets alone had routed without overflow. Its detailed route
started at 21:30.

=======================  ==================  ==================  ==================
Violations after pass    first route         repair stage        third trial
=======================  ==================  ==================  ==================
1                        30,023              47,433              31,311
2                        3,933               33,641              3,920
3                        2,758               29,310              --
=======================  ==================  ==================  ==================

With guides that see the other nets, the repaired block's first two passes come out
as the first route's did. Later passes of the trial are not in this record; it was
still running when the session's time ran out.
