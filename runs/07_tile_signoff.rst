Tile to GDS and sign-off
========================

The tile went from the trial netlist to GDS twice in this run, and the second
database passes every sign-off check.

First pass
----------

Two changes came before routing, both from the routed trial of runs/05, where the
output ports ``ctx_out`` missed by 36.6 ps. The report showed four or five hold buffers
on each output path, added at FF, that cost 130 ps at SS, and clock gates (ICGx1 from
synthesis) that drove the tile's tree with 120 to 160 ps of slew. The chains now keep
40% of the period inside the tile instead of 30% (doc/plan.rst, "Tile port budgets"),
the flow sizes every clock gate by its sinks before the tree (ICGx5 above 32 sinks or
with gates below it, ICGx2 above 8), and the hold margin is 8 ps instead of 15.

=========================  ===========  ===========
After the tree, SS         before       after
=========================  ===========  ===========
Worst setup slack          -26.3 ps     +14.9 ps
Total negative slack       -279.8 ps    0
Worst path                 ``ctx_out``  met
=========================  ===========  ===========

The first GDS (0 router violations, +27.8 ps) failed sign-off on three items:

- ``port_buffers``: the scan ports had no buffer, since they are connected by the
  stitching script after the flow has buffered the other ports.
- ``hold/shift``: four paths from ``scan_in`` to the first flop of a chain missed by up
  to 40 ps, because the functional SDC takes the scan ports out of timing and the flow
  never repaired them.
- ``sdc/shift``: the chain ports kept the 70% budget in the shift-mode limits.

Second pass
-----------

The stitching script now puts a buffer at each scan port, the flow times the scan
ports after the tree, and the shift-mode budgets follow the functional split. The
second GDS::

    finish report_worst_slack   worst slack max 25.76
    finish setup_violation_count 0
    finish hold_violation_count  0
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/tcb_tile.toml --record`` then passed every check except one
stale pending row, which it asked to remove::

    FAIL  slack  30 of 31 items passed
          fail pending/*: nothing fails under the pending row tcb_tile:slack: remove the row
    figures: synth_cells=25429 cell_area_um2=3791.7 power_mw=9.9613 period_ns=0.8889
             setup_slack_ns=0.025764 hold_slack_ns=0.005226

==========================  =========================================
Figure                      Value
==========================  =========================================
Setup slack, SS             +25.8 ps
Hold slack, all corners     +5.2 ps
Router and DRC violations   0 and 0
Static IR drop              0.38% (limit 1%)
Power, ``full`` workload    9.96 mW
Clock latency, skew          284 ps, 31 ps; views 244 to 289 ps at SS
Cells, utilization          25,429 synthesized, 63.2% of the core placed
==========================  =========================================

.. image:: tile_routed.png

With the stale row removed, the full run on commit e5b4a3f gives::

    SIGNOFF PASS tcb_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

The project's own checks on the same database: the scan shift simulation passes on
all four chains (823 and 824 flops), the SLVT share is 12.5% and 98.2% of the flops
sit behind clock gates, and the start utilization is 57.3% (58% planned).
