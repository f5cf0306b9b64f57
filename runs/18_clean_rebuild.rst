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
