Top clock tree with a tile trunk, port registers at the mean, and repeated leaf rounds
====================================================================================

The layout of runs/25 ended worse than runs/20 on the port registers' window at TT
and FF, the static ``VSS`` drop, hold at FF, the flat insertion delay and skew, the
port spread at FF and one capacitance pin. This run changes the top's tree and its
balance (a004f8a) and lays the top out again from its tree stage, on runs/25's
placement (RTL of 06a251b; the tile and the stages up to placement are unchanged and
were not run again).

Diagnosis on runs/25's routed top
---------------------------------

Arrivals were read in an ORFS session of the top on ``6_final.odb`` with its SPEF
(late arrival at SS with the SDC's 5% derate; early arrival, which is the FF corner's),
stage by stage up the tree (scratch scripts, not kept).

Tile pins. The tile root hung on the spine buffer nearest the hub, ``clk_spine_4``:

==========================  =============  ====================================
Stage, input at SS          Arrival        Load of the stage
==========================  =============  ====================================
``clk_spine_3``             122.4 ps       3 loads, 152 um
``clk_spine_4``             211.0 ps       21 loads (delay chains), 168 um
``clk_tile_root_6``         269.3 ps       17 loads, 190 um
``clk_tiles_half_*``        320 to 323 ps
``clk_tiles_column_*``      363 to 366 ps
upper pin buffers           426 to 430 ps  114 um from the column node
tile pins                   426 to 481 ps  lower 426 to 431, upper 464 to 481
==========================  =============  ====================================

A spine step with one load takes 57 ps; the step ahead of the root took 89 ps for
the delay chains of the ribs, feeders and port branches that hang on it. The latest
tile register (flat, SS) is the upper pin plus the tile's own tree, 717.7 ps.

Port registers. Against the mean late arrival of the top's registers (667.3 ps in
this session), the port registers' leaves read:

================================================  ==========  ==========
Leaves                                            SS          FF
================================================  ==========  ==========
``_90944_``, ``_90945_`` and copies (sample       +19 to +24  +3 to +5
capture gates below ``u_ingest.u_beat_gate``)
cluster buffers and ``u_port_gate`` copies on     +23 to +38  +46 to +58
the port branches
================================================  ==========  ==========

``u_ingest.u_beat_gate`` drives the capture gates of 64 port registers but was not
taken for a port head, since only its gates' registers are port registers; it hung
on a west region tree with 3 to 5 delay cells above it (which shrink at FF), while
the other port leaves hang on the branches, which are mostly wire and BUFx24. The
branch-fed leaves came 37 ps after the mean at SS and 58 ps after it at FF, and the
port round had padded every port leaf to the latest one.

``VSS`` drop. The worst nodes (sign-off's ``VSS.voltage.csv``) lie on one M1 row at
(145, 174.4) in the 12 um channel between the west macro column and tile 4:
``clk_feed_82`` 15.3 mV, ``clk_rib_56`` 15.2 mV, ``clk_feed_70`` 14.2 mV,
``clk_feed_80`` and ``clk_feed_74`` 12.4 mV. Ten feeders hang on ``clk_rib_56`` there,
each with its delay chain at its own input; the next spot is ``clk_rib_30`` (12.1 mV)
in the same channel.

Skew. The block's earliest clock pin was the context memory
``u_scheduler.g_memory[3]`` (lead 105.9 ps from its slacks on the global routes, 583.4
ps late arrival against 624.2 ps for the earliest register), and the latest the
upper tile registers. Some leaves also stayed well before the balance target: see
the second trial.

Tree-stage trials
-----------------

Each trial ran the tree stage (``do-cts``, 14 threads) on runs/25's ``3_place.odb`` in a
scratch build folder; the figures are the stage's log and a scratch read of
``4_cts.odb`` (placement estimates, SS late and FF early arrivals; tile registers as
pin plus 264 ps at SS).

1. Tile trunk, port clusters and heads through gates, port round to the mean, each
   feeder's first buffer 15 um along its path: the top's late end (98th percentile)
   came 30 ps later, at 627.2 ps, because the east rib, which feeds up to 19 feeders,
   drove 15 um more wire for each. The feeders' offset was dropped. The run also
   stopped on a Tcl variable that the flow's sourcing kept local.
2. As 1 without the offset, with a region's delay moved to its feeder's far end:
   the first form of that rule was read while delay cells went in, so a feeder hidden
   behind a new chain took the delay again (leaves up to 864 ps); it was stopped. With
   the set of feeders taken before any insertion: target 562.6 ps (runs/25: 630.9 ps),
   last tile column 611.3 ps. The sample capture gates, now on the west branch's end
   through the beat gate, came 57 ps after the mean. And 96 leaves stayed 40 to 60 ps
   before the target: the 16 gate copies below ``u_scheduler.u_return.u_entry_gate``
   each took a chain of 3 steps, whose small input took the copies' clock-pin load
   off the gate above, which then came about as much earlier as the chains gave.
3. As 2 with the leaf round repeated on fresh arrivals (780, 378 and 12 early leaves
   in its three passes), the beat gate one buffer before the branch's end and the
   SRAM lead at most 90 ps (which acts on the global routes only):

=========================================  ================  ================
Tree stage (placement estimates)           runs/25           trial 3
=========================================  ================  ================
balance target                             630.9 ps          561.3 ps
tile registers (pins plus 264 ps)          660.8 to 678.1    594.0 to 611.3
top registers, SS late: first, median,     566.2, 635.6,     547.1, 568.8,
98th percentile, last                      661.5, 692.7      602.8, 638.8
skew over every clk pin, SS / FF           126.5 / 128.3     122.7 / 106.7
port registers from the mean, SS           +13.2 to +34.9    -23.9 to +26.2
port registers from the mean, FF           +3.5 to +48.6     +12.8 to +27.5
delay cells                                2,309             2,231
hold buffers (5 ps margin at FF)           4,398             3,320
=========================================  ================  ================

In trial 3 the capture gates' registers, one buffer before the branch's end, still
came at +24 to +26 ps at both corners against -12 to -24 ps at SS for the other port
leaves, so the run hangs the beat gate two buffers before the end; an earlier head
only takes more delay in the port round. The FF figures of tile registers take the
tile's own tree at 0.6 of its SS delay, which is a guess; flat timing reads them
from the tile's extracted routes.

Run
---

``make flow-tcb_top-route`` started at 08:07 with a004f8a (14 threads), on runs/25's
placement (its stamps were kept). The tree stage ended at 08:19, the global route
stage at 10:29.

Tree stage (log of ``4_1_cts``, ``scripts/clock_power.tcl`` and a scratch read of
``4_cts.odb``, placement estimates):

======================================  ======================  ======================
Tree stage                              runs/25                 this run
======================================  ======================  ======================
last tile column, top's late end        680.9, 597.5 ps         611.3, 605.4 ps
balance target                          630.9 ps                561.3 ps
leaves after balance                    554.9 to 677.5 ps       546.2 to 638.8 ps
                                        (median 622.8)          (median 561.8)
port leaves                             15, latest 646.9 ps     15, 545.6 to 600.9 ps;
                                                                mean 564.9, target
                                                                554.9 ps
port registers from the mean, SS / FF   +13 to +35 / +4 to +49  -24 to +30 / +13 to +32
skew over every clk pin, SS / FF        126.5 / 128.3 ps        122.7 / 105.0 ps
delay cells                             2,309                   2,228
hold buffers (5 ps margin at FF)        4,398                   3,318
clock cells above the gates             11.08 mW                11.13 mW
======================================  ======================  ======================

The beat gate, two buffers before the west branch's end, hangs on a net that runs
150 um on to the next branch buffer and so gains little: its capture gates' registers
still come 27 to 29 ps after the mean at SS and 24 to 26 ps at FF, against -24 to
-4 ps (SS) and +13 to +32 ps (FF) for the other port registers. The repair stage's
port balance, which adds delay at early port leaves on both corners' arrivals, is
what is left to close that gap. The repeated leaf rounds took the early leaves up
(first register 547 ps against 501 ps in trial 2), and their chains spent what the
lower target saved, so the clock cells' power is unchanged.

Global route stage (logs of ``5_1_grt``, ``5_1_grt_repair``, ``5_1_grt_hold``):

======================================  ======================  ======================
Global route stage                      runs/25                 this run
======================================  ======================  ======================
last tile column on the global routes   716.2 ps                644.5 ps
rebalance target                        666.2 ps                594.5 ps
leaves after the rebalance              653.3 to 716.2 ps       576.5 to 647.7 ps
rebalance delay cells                   928                     719 (53 shared, 620
                                                                and 43 in the two
                                                                leaf rounds, 3 ports)
SRAM leads                              30 to 105.9 ps          30 to 90 ps
                                                                (``g_memory[3]`` at
                                                                the most)
overflow                                0                       0
setup (flow's constraints, SS)          -141.3 ps               -149.3 ps
hold (FF), hold buffers                 -1.0 ps, 14,109         +5.9 ps, 13,716
======================================  ======================  ======================

The stage's logs give slack figures only, and this run's worst setup path was not
read; runs/25's was at ``scan_out``, which the flow's constraints leave free of the
shift mode's bounds and sign-off times in that mode only. The second leaf round of the
rebalance found leaves that the first had left early and put in 43 cells (the
counts in the log are running totals).

The detailed route (``5_2_route``, 14 threads) started at 10:29 and the route stage
ended at 11:50: 29,776 and 4,107 violations after the first two passes and one mark
at the end (runs/25: 30,832, 4,107 and one mark). The repair stage, finish and
sign-off have not run on this layout yet.

Rebuilt from an empty build folder
----------------------------------

The build folder that held this run's databases was lost with its machine. Both
levels were built again from the committed files of bf45a9a (flow of a004f8a for the
top, RTL of 06a251b), the tile with 8 threads and the top with 14, as before:

==============================  ==============================================
Stage                           Ended
==============================  ==============================================
tile, synthesis to its views    23:12 (52 minutes)
tile sign-off (``-j 4``)        ``SIGNOFF PASS tcb_tile: 28 passed`` (setup
                                +2.632 ps, hold +4.456 ps, 11.126 mW, 25,429
                                synthesized cells), the figures of runs/16 to
                                runs/25
top synthesis, floorplan        23:14, 23:16
top placement                   23:33
top tree stage                  23:42
top global route stage          01:07 (hold repair 41 minutes)
top detailed route              02:04
==============================  ==============================================

Every figure of the tree and global route stages given above came out the same:
target 561.3 ps, leaves 546.2 to 638.8 ps (median 561.8), port leaves 545.6 to 600.9
ps, 2,228 delay cells; on the global routes tile column 644.5 ps, rebalance target
594.5 ps, 1,684,719 um of wire, 13,716 hold buffers, setup -149.31 ps and hold +5.94
ps in the flow's view. The detailed route again went 29,776 violations after its
first pass to one mark. The top's stages up to detailed routing took 2 h 52 min here,
against about 3 h 10 min on the earlier machine.

Port registers, tree stage against detailed routes
--------------------------------------------------

The repair stage measures the port registers against the reference of the SDC's port
budgets (``eco_port_arrivals.tcl``: the middle of the early and late arrival, one
corner a session, against the mean over the 11,533 register and gate clock pins of
``clk``). The same measure was taken on ``4_cts.odb`` with placement estimates (a
scratch script of the same rules):

=========================================  ==================  ==================
Port registers from the reference          tree stage          detailed routes
=========================================  ==================  ==================
SS: first to last (reference)              -18.1 to +22.4      +10.6 to +38.3
                                           (531.9 ps)          (566.9 ps)
FF: first to last (reference)              +13.4 to +31.8      +39.3 to +63.3
                                           (355.3 ps)          (386.3 ps)
=========================================  ==================  ==================

By leaf on the detailed routes (SS / FF, ps from the reference):

===================================================  =====  ==================  ==================
Leaf                                                 Regs   SS                  FF
===================================================  =====  ==================  ==================
``u_result_stream.u_port_gate.u_icg_copy1`` to 3     50     +10.6 to +14.2      +39.3 to +43.2
``u_result_stream.u_port_gate.u_icg``                16     +34.3 to +35.3      +52.0 to +53.1
cluster buffers ``clk_cluster_1`` to 5               10     +25.8 to +35.5      +50.5 to +63.3
sample capture gates below ``u_ingest.u_beat_gate``  64     +30.5 to +38.3      +40.8 to +50.0
===================================================  =====  ==================  ==================

So on the routes every port leaf came 25 to 30 ps later against the reference than
the tree stage had estimated, and the branch-fed leaves (clusters, port gates) gain
another 25 to 28 ps from SS to FF, against about 10 ps for the capture gates below the
beat gate: the port branches are BUFx24 every 150 um on M5 to M7, whose wire delay
does not shrink at FF, while the reference is mostly delay chains, which do. At SS
the port registers stay within 44.4 ps of the reference; at FF none of them is within
39 ps of it. The beat gate's registers, which the tree-stage estimate had put last,
are no longer the latest at FF.

A tree-stage trial that hung the beat gate on the west branch's first buffer instead
of two before its end (scratch, 6 threads, on this placement) moved its capture
gates' registers by 1 to 2 ps: the branch's early buffers are spaced by wire, and
the gates' own two levels are what keeps those registers late.

Two more tree-stage trials on this placement (scratch copies of the flow, 2 threads,
same measure as above; not part of the flow at this commit):

========================================  ===================  ===================  ===================
Port registers from the reference         this run             A: port branches     B: a port trunk of
(placement estimates)                                          buffered every       its own from the
                                                               100 um (150)         clock port
========================================  ===================  ===================  ===================
SS, first to last                         -18.1 to +22.4       -13.2 to +30.2       -7.6 to +3.3
FF, first to last                         +13.4 to +31.8       +18.3 to +35.2       +9.6 to +31.8
FF less SS, branch-fed leaves             +30 to +39           +22 to +36           +20 to +31
FF less SS, capture gates                 +7 to +8             +4 to +5             +16 to +17
port leaves before the port round (SS,    545.6 to 600.9 ps    532.9 to 609.2 ps    539.6 to 576.7 ps
balance's own measure)
========================================  ===================  ===================  ===================

A shorter step made the branches slower (more BUFx24 stages) and was dropped. A
trunk of its own for the port node, beside the tile trunk, took 24 ps off the latest
port leaf and brought every port leaf within 11 ps at SS, but left the FF end where
it was: the branch-fed leaves still gain 20 to 31 ps from SS to FF. On the routes
every leaf came another 25 to 30 ps late at both corners, so trial B would still
miss 44.4 ps at FF by about 15 ps. What is left for the port registers is either to
stand them well before the reference at SS, which needs the port leaves' own
arrival some 30 ps earlier than trial B gives (a faster port trunk and branches:
wider clock wires there would cut both their delay and their FF gain), or to make
their clock path of the same mix of cells and wire as the rest of the block.

Repair stage, finish and sign-off
---------------------------------

The repair stage ran from 02:04 to 03:13 (``make flow-tcb_top-finish``, 14 threads)
and the finish stage ended at 03:26. Its port balance found 11 tree delay buffers
with only port registers behind them and took one out (``clk_balance_364``, ahead of
4 port leaves), for 53.2 ps from the reference at the worst corner in its own view
(63.3 ps before); no port leaf was early enough to take delay. Its hold round found
no endpoint under 5 ps. Slew repair inserted 826 buffers and the timing repair 424
hold buffers; the 2,903 touched nets were routed again with no overflow (217,183 um
on their global routes), and the detailed route (52 minutes) ended with one router
mark, 1,045,789 vias.

.. image:: 26_top_routed.png

``signoff run signoff/tcb_top.toml -j 6 --only`` every group but DRC and routing
(03:27 to 04:06) ends ``SIGNOFF FAIL tcb_top (not signed off): 17 passed; failed: ir;
open: slack, clocks, electrical``. ``ir`` fails only on its pending row, since both
drops now pass, so the row is removed. ``scripts/flat_timing.py`` and
``scripts/power_ratio.py`` ran on its outputs after it.

=========================================  ================  ================  ================
Item                                       runs/20           runs/25           this run
=========================================  ================  ================  ================
setup at SS (sign-off)                     -52.3 ps          -41.8 ps          -28.6 ps, 34
                                                                               endpoints, TNS
                                                                               -405.9 ps
hold at FF (sign-off, tiles as views)      +3.0 ps           -8.8 ps, 3        -5.4 ps, 1
                                                             endpoints         endpoint
port registers from the reference,         17.5 / 31.6 /     39.1 / 52.2 /     39.2 / 47.3 /
SS / TT / FF (at most 44.4)                40.5 ps           60.5 ps           55.6 ps
static drop, VSS / VDD (at most 2%)        1.93% / 1.71%     2.187% / 1.60%    1.871% / 1.641%
slew pins at SS                            745               501               495
capacitance pins                           0                 1                 0
flat hold at FF                            -1.4 ps           -4.5 ps           -0.7 ps
flat insertion to tile registers, SS       678.5 ps          717.7 ps          642.8 ps
flat block skew, SS / FF                   138.2 / 166.5 ps  170.8 / 195.9 ps  142.8 / 163.5 ps
flat port spread from own mean, SS / FF    13.8 / 26.4 ps    10.9 / 30.8 ps    17.2 / 10.6 ps
=========================================  ================  ================  ================

The worst setup path runs from ``u_regs.register_write_data[25]`` to the enable of
``u_scheduler.u_slot_bits.u_enable_gate.u_icg_copy62``; the SRAM write-data paths of
runs/25 no longer lead. The hold miss is the one of runs/25 at a smaller figure:
``m_axis_tready`` to ``u_result_stream.skid_valid``, whose clock comes about 50 ps
after the reference at FF while the port's input budget counts from the reference.
The drop's worst VSS node is now at the ingest buffer's SRAM in the south-west
corner (13.1 mV), and the worst VDD node at a balance delay buffer,
``clk_balance_297`` (11.5 mV); the clock feeders in the west channel, which held the
worst node of runs/25, no longer do.

Against runs/20, this layout is better on setup, slew, capacitance, the static drop,
flat hold, insertion and the FF skew and port spread. It is still worse on hold at
FF in sign-off (-5.4 against +3.0 ps), on the port registers' window at TT and FF
(47.3 and 55.6 against 31.6 and 40.5 ps), on the flat block skew at SS (142.8 against
138.2 ps) and on the flat port spread at SS (17.2 against 13.8 ps, within its bound of
25 ps). The first two have one cause, the port registers' lateness at FF (above).

DRC
---

``signoff run signoff/tcb_top.toml --only drc -j 8`` (about 04:55 to 05:43, own output
folder) ran the kit's deck on 448 of the die's 2,240 windows (sign-off's own draw)
in 49 minutes, about a minute a window, where windows of runs/25's layout had taken
13 to 20 minutes each with other runs beside them. It ends ``OPEN drc`` with one
marker, V1.S.2 (corner-to-corner spacing of two V1 cuts with M2 end-caps, 23 nm) at
(79.16, 127.61); 446,754 markers of 18 rules that stock blocks also break are not
judged. The detailed router's one mark on this layout is another one (M4 spacing at
(318.7, 288.2), beside ``u_tile_9``). ``signoff/pending`` now lists DRC as an open
item rather than a tool row.

Routing check
-------------

``make signoff`` on a clean checkout of ea8efdd (this layout) fails sign-off's
routing check on one item that ``signoff/pending`` did not list:
``rules/Metal_Spacing/M4``, one marker between the obstruction of ``u_tile_9`` and
the net ``tile_record[6857]`` at (318.745, 288.252). The repair stage's detailed
route ends with its one mark at the same place (M4 spacing at (318.7, 288.2), above).

The net is the tile chain's record bit 593 from ``u_tile_9`` (``res_out[593]``) to
``u_tile_10`` (``res_in[593]``), across the 10 um channel between columns 1 and 2 of
the top tile row. The geometry round it was read from the floorplan database of the
same committed files, rebuilt on 2026-12-30 (``2_floorplan.odb``, with the supply
grid), with a scratch script that lists the shapes in a box:

- The tile's M4 pins on its east edge are 0.096 um long (318.720 to 318.816) and
  stand on every second M4 track; ``res_out[593]`` spans 287.856 to 287.880. The
  tile's abstract (``write_abstract_lef -bloat_occupied_layers``) obstructs M4 from
  318.697 to 318.732 along the whole edge, and from 318.732 to 318.737 inside four
  of the pins in the 1.6 um box read (``res_out[587]``, ``[590]``, ``[593]`` and
  ``[598]``), where the tile's own wires reach into them.
- The marker's y, 288.252, is the free M4 track between ``res_out[596]`` and
  ``res_out[597]``, 0.38 um north of the net's own pin track, and its x lies on the
  pins' strip inside the tile's outline.
- In the channel, the standard-cell rows run from 320.868 to 326.700, and the top's
  M5 supply pair at 325.32 to 325.63 meets every rail with an M2-to-M5 via stack;
  the stack of the VSS rail at y 287.82 spans 325.320 to 325.440 and 287.797 to
  287.843, the box of its VIA45's M5 enclosure, and its M4 pads are 24 nm tall
  (runs/27_pin_tracks.rst). The M5 pair at 319.92 to 320.23 has no stack here,
  since the rails begin at 320.868.

The detailed routes of runs/16, runs/19, runs/20 and runs/21 ended with a mark of
this net at this pin as well (runs/22 to runs/25 record one mark without its place).
No repair of the mark is in the flow, and the item stands in ``signoff/pending``
with its figure. runs/27_pin_tracks.rst tries four repairs on the tile-to-tile nets
alone; none removes it.
