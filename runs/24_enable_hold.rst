Both levels from an empty build folder, with the scheduler's ENABLE change
=========================================================================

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

The detailed route started at 17:40 with 14 threads.
