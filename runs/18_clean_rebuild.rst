Both levels rebuilt from an empty build folder
==============================================

The machine that held runs/16's and runs/17's databases was replaced, and its build
folder was lost with it. This run rebuilds both levels from the committed files alone,
with an empty build folder, in the order of ``make signoff``: the tile to GDS and its
views, then the tile's sign-off beside the top's flow, then the top's sign-off, the
project's checks and the hand-off views. The targets were started one by one
(``make flow-tcb_tile-views``, ``make signoff-tcb_tile``, ``make flow-tcb_top-finish``),
so that the tile's sign-off could run beside the top's flow. The thread count is now
fixed for each level in ``Makefile.flow`` (a867c83): the tile with 8 threads, as its
signed-off run, and the top with 14, as runs/16's detailed route.

Tile
----

Flow of 7b5d636 (the tile's flow and RTL are those of aa844cb), 8 threads. It took
2 h 07 min to its views, 1 h 24 min of it in detailed routing; the CI run (below) shared
the machine for about half an hour of that.

``make signoff-tcb_tile`` (``signoff run signoff/tcb_tile.toml -j 4 --record``) gives
``SIGNOFF PASS tcb_tile: 27 passed`` in 25 minutes, with setup +2.632 ps and hold
+4.456 ps, 25,429 synthesized cells, 6,387.2 um2 of die and 11.126 mW. Every figure that
``--record`` writes to ``runs/signoff.csv`` equals the one of runs/16 (aa844cb), so the
tile repeats exactly from a clean checkout on a new machine.

CI
--

``.ci/run`` on a fresh clone of 7b5d636, with an empty ``HOME`` and 8 jobs, ran the
README's test command to its end (the tile's floorplan check) with no failed target.

Top
---

Flow of 7b5d636, 14 threads, started at 20:24 from synthesis.
Every stage so far repeated runs/16's figures (flow of 73d0610 then; the flow's
stages to detailed routing have not changed since), although runs/16 ran its stages
before detailed routing with 8 threads:

==========================================  ==========================  ==========================
Figure                                      runs/16                     this run
==========================================  ==========================  ==========================
global placement                            --                          28 min 47 s
clock-tree stage                            --                          21 min 25 s
leaves before balance                       987, 195.3 to 681.6 ps      987, 195.3 to 681.6 ps
hold buffers at the tree (5 ps margin)      2,827                       2,827
global route, before repair                 -88.4 ps, hold -17.5 ps     -88.42 ps, hold -17.52 ps
leaves on the global routes                 644 to 716 ps after 277     644.4 to 716.3 ps after 277
                                            delay buffers               delay buffers
after setup repair                          -163.7 ps                   -163.66 ps
hold repair at 25 ps margin                 14,558 buffers in 54 min,   14,558 buffers in 62 min,
                                            -165.5 ps, hold +6.8 ps     -165.45 ps, hold +6.84 ps
==========================================  ==========================  ==========================

The flow's worst path at placement, -516.7 ps, runs from ``scan_en`` to a result
stream register: the flow leaves ``scan_en`` free so that shift paths get hold
repair, and sign-off holds it by case analysis in ``func``.

Detailed routing started at the end of the global-route stage, 3 h 36 min after
synthesis began, with 14 threads.
Its first two passes ended with 30,004 and 3,918 violations, as runs/16's did (the first after about 50 minutes
with pin access, the second after 47 more); the third pass was running when this record
was last written. The session's time ran out before detailed routing and the repair
stage could end, so this run has no routed figures, no sign-off of the top, no views
and no power reports. The stage stamps let ``make flow-tcb_top-finish`` go on from the
last stage that ended, if the build folder is kept.
