Clean-checkout build with the cheaper top tree
==============================================

A ``make signoff`` from a clone of 7ce6fee on an empty build folder, outside the
working build (a folder under /var/cache), started at 22:07 on 2026-12-26. Its stage
stamps carried it over a session end: the tile's synthesis, floorplan, placement and
tree ran first; the tile's route, finish and views, and the top's stages up to global
route, ran from the stamps with ``make flow-tcb_top-groute`` on the same clone moved
to 9b43cb5 (the later commits change only the repair stage, which runs after the
detailed route, and documents), on the pinned thread counts (tile 8, top 14). The
top's tree is that of 8d73c96 (HB4xp67 delay chains, BUFx8 region trees and feeders).
The top's detailed route was started on the same build at 04:50, once the global
route stage had ended, and its make stage ended at 07:11 (2 h 20 min, 15 passes, 30,075
violations after the first and 1 after the last; runs/18: 30,004 and 1). The repair
stage, finish and sign-off are not in this record.

Tile
----

The tile repeats runs/18 exactly: its detailed route ends with the same wire length
(183,281 um), and its LEF and its Liberty at SS and FF are byte for byte those of the
working build, which runs/18 made and runs/19 signed off with ``--release``.

======================  ==============  ==============
Tile stage              Ended           Minutes
======================  ==============  ==============
route (from the stamp)  01:10           77
finish and views        01:16           6
======================  ==============  ==============

Top, up to the tree
-------------------

Synthesis ended at 01:19, floorplan at 01:21, placement at 01:55 and the tree at
02:12. The placed database is runs/18's (``3_4_place_resized`` has the same hash), so
the tree stage is the sixth trial of runs/21 on the same placement, and gives its
figures again:

- leaves before balance 197.4 to 669.3 ps (last tile column 669.3 ps, top's late end
  593.8 ps), target 619.3 ps; after 2,243 delay cells (191 HB4xp67 and 2,052 BUFx2)
  539.8 to 666.6 ps, median 607.2 ps; port leaves take 14 delay cells (latest
  629.2 ps);
- hold repair at the tree stage: 3,620 buffers (runs/18: 2,827);
- clock cells above the gates (``scripts/clock_power.tcl``, placement estimates, SS):
  11.47 mW in 2,830 cells, against 22.0 mW in runs/18's tree.

Top, global route
-----------------

The global route (63 minutes) ends with no overflow (runs/18: none), 14.76% of the
resources used. The flow's figures (func constraints, placement-free global-route
parasitics, both corners; scan ports timed, which sign-off does not):

===========================  ======================  ======================
At global route              runs/18 (old tree)      this run (8d73c96)
===========================  ======================  ======================
setup before repair          -88.4 ps, TNS -1,583    -101.1 ps, TNS -1,529
hold before repair           -17.5 ps                -27.4 ps
leaves before rebalance      585.6 to 716.3 ps       580.2 to 703.4 ps
last tile column             703.5 ps                703.4 ps
rebalance delay cells        277 (58 shared)         1,308 (238 shared, 2 port)
leaves after rebalance       644.4 to 716.3 ps       641.3 to 701.9 ps
                             (median 655.2)          (median 652.6)
setup after setup repair     -163.7 ps (scan_out)    -171.4 ps (scan_out),
                                                     TNS -320
hold endpoints before hold   14,884                  14,381
repair (25 ps margin)
hold buffers at global route 14,558                  13,138
after hold repair            setup -165.5 ps, TNS    setup -171.3 ps, TNS
                             -501, hold +6.8 ps      -995, hold +3.2 ps
stage ended                  1 h 4 min of hold       1 h 14 min of hold
                             repair                  repair, 04:50
===========================  ======================  ======================

At the tree stage the tile column sat 50 ps after the target; on the global routes it
comes 34 ps later (669.3 to 703.4 ps) while the other leaves move less, since the
new delay chains are cells rather than wire. The rebalance then pads most leaves by
one or two steps, with BUFx2 cells (1,068 in the leaf round).

Clock cells above the gates after the rebalance (``scripts/clock_power.tcl`` on
``5_1_grt_balanced.odb``, placement estimates, SS):

===========================  ======================  ======================
Kind                         runs/18                 this run
===========================  ======================  ======================
tree-stage delay cells       4,195 BUFx2, 8.33 mW    2,243, 3.98 mW
rebalance delay cells        277 BUFx2, 0.66 mW      1,308 BUFx2, 3.30 mW
region trees                 288 BUFx24, 6.52 mW     288 BUFx8, 2.44 mW
feeders                      181 BUFx24, 4.84 mW     181 BUFx8, 1.82 mW
all                          5,059, 22.45 mW         4,138, 13.64 mW
===========================  ======================  ======================

The tree saves 8.8 mW at SS on these estimates, against the 10.5 mW that runs/20's
ratios need (measured at TT on extracted routes, where the same cells draw more).
Whether the ratios pass is for the power reports of the routed block.

A thinner chain, tried and not adopted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BUFx2 cells inside a chain drive only the next delay cell. HB1xp67 (SLVT) gives
the same delay in a chain of its own kind (16.2 against 16.0 ps at SS) for 0.44 of a
BUFx2's power at TT (runs/21). Two measurements, in scratch sessions and a build
folder of their own, with one thread beside the global route:

- on this run's ``5_1_grt_balanced.odb``, every BUFx2 delay cell whose only load is
  another delay cell (2,250 cells) swapped to HB1xp67: the clock group of
  ``report_power`` (SS, placement estimates) falls from 18.6 to 16.5 mW, and the
  leaves come -2.7 to +19.1 ps later (median +7.0 ps), so HB1xp67 is slower than a
  BUFx2 in the tree;
- the tree stage on the same placement with chains of HB4xp67, then HB1xp67, then one
  BUFx2 at the leaf (a change to ``balance_chain_masters``, not committed): 2,178
  delay cells (187 HB4xp67, 780 HB1xp67, 1,211 BUFx2), leaves 542.1 to 666.6 ps
  (median 607.8 ps), 3,800 hold buffers (3,620), clock cells above the gates
  10.61 mW against 11.47 mW.

The change saves about 1 mW at the tree stage and up to 2 mW after the global route's
rebalance. It would send this build back to its tree stage, so it waits for the power
reports of the routed block with the tree of 8d73c96: it is the next step if the
ratios still miss there.
