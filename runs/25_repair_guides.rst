Both levels from an empty build folder, with the repair stage's new global route
================================================================================

The machine was replaced again, so this run starts from an empty build folder. The
RTL is that of runs/24 (06a251b). The flow differs from runs/24's (e9eeb3f) in three
places, all committed before the top's stages started:

- ``flow/tcb_top/cts_pre.tcl`` (b3d3fa3): the accumulator's flag gates take the SLVT
  cell of their strength. Their clock-gating checks were the only setup misses of
  runs/20 and runs/24 at SS, and the RVT ICGx8DC asks 98.5 ps of setup on ``ENA``
  there against 58 to 73 ps for the SLVT one (the kit's SS Liberty);
- ``flow/tcb_top/eco.tcl`` (c5e7293): the repair stage routes its touched nets
  globally against the wires of every other net, which are still in place, before it
  clears every wire and routes in detail. This is the form of runs/24's third scratch
  trial, whose first two detailed-route passes came out as the first route's;
- ``flow/tcb_top/eco.tcl`` (b3d3fa3, 98c9e62, 1de6a5e): hold endpoints that the
  repair's ``repair_timing -hold`` leaves under 5 ps take an HB1xp67 at their data
  pin where their setup slack is 60 ps or more (runs/24 left -20.1 ps at
  ``u_result_stream.skid_valid``), and the port balance may also take out an
  HB1xp67 from a port leaf's delay chain, which since 8415c20 holds them in its
  middle (runs/24's balance found no move).

Thread counts are the pinned ones (tile 8, top 14).

Tile
----

``make flow-tcb_tile-views`` started at 23:03 and wrote the views at about 00:05. The
routed wire length is 183,281 um, as in runs/18, runs/23 and runs/24.
``signoff run signoff/tcb_tile.toml -j 3 --record`` gives ``SIGNOFF PASS tcb_tile: 27
passed`` with setup +2.632 ps, hold +4.456 ps, 25,429 synthesized cells and 11.126 mW,
and ``runs/signoff.csv`` is unchanged by its record: the tile repeats runs/16 exactly
a fourth time.

Top, to the tree
----------------

``make flow-tcb_top-route`` started at about 00:07 and the tree stage ended at 00:52.
Of the 104 flag-gate copies, all took their SLVT cell. The tree stage's log and
``scripts/clock_power.tcl`` on ``4_1_cts.odb``:

======================================  ======================  ======================
Tree stage                              runs/24                 this run
======================================  ======================  ======================
leaves before balance                   207.6 to 680.9 ps       207.6 to 680.9 ps
balance target                          630.9 ps                630.9 ps
after balance                           554.9 to 677.5 ps       554.9 to 677.5 ps
                                        (median 621.4)          (median 622.8)
port leaves                             --                      15, latest 646.9 ps,
                                                                33 delay buffers
delay cells                             2,234                   2,309
hold buffers (5 ps margin at FF)        4,418                   4,398
clock cells above the gates             10.98 mW                11.08 mW
======================================  ======================  ======================

The port round pads the 15 port leaves to the latest of them, 646.9 ps, 16 ps after
the balance target and 24 ps after the median leaf, so the port registers start late
against the clock's reference arrival, which lies near the median.

Top, global route
-----------------

The global route stage ran from 00:52 to 02:18 and its route ended with no overflow
(15.02% of the resources used, 1,683,173 um). The flow's figures (func constraints,
global-route parasitics, both corners, scan ports timed):

===============================  ======================  ======================
At global route                  runs/24                 this run
===============================  ======================  ======================
setup before repair              -126.5 ps, TNS -1,499   -119.8 ps, TNS -1,623
hold before repair               -30.8 ps                -29.6 ps
leaves on the global routes      581.4 to 714.8 ps       581.5 to 716.2 ps
rebalance delay cells            964 (12 at the ports)   928 (13 at the ports)
leaves after rebalance           650.5 to 714.7 ps       653.3 to 716.2 ps
                                 (median 665.4)          (median 666.5)
port leaves after rebalance      --                      latest 686.0 ps
setup after setup repair         -134.8 ps, TNS -294     -143.9 ps, TNS -331
                                 (scan_out)              (4 endpoints, all
                                                         ``scan_out``)
hold buffers at global route     13,866                  14,109
after hold repair                setup -136.5 ps, hold   setup -141.3 ps, hold
                                 -8.1 ps                 -1.0 ps
===============================  ======================  ======================

After the setup repair the flow's view has four failing endpoints, all scan outputs,
which sign-off does not time in ``func``; no flag-gate check is among them. The port
leaves end 19.5 ps after the median leaf.

Detailed route
--------------

The detailed route ran from about 02:18 to 03:17 (59 minutes, 14 threads, 15 passes):
29,554 violations after the first pass, 4,104 after the second and one mark after
the last (runs/24: 30,023, 3,933 and one), with 1,514,916 um of wire and 1,044,774
vias. On its extraction (``5_4_parasitics.log``, the flow's view with scan ports
timed) setup reads -124.2 ps, hold -27.5 ps, with 916 slew and 2 capacitance
violations.

Repair stage
------------

``make flow-tcb_top-finish`` started at 03:17. From ``5_5_eco.log``:

===================================  =================================================
Step                                 Result
===================================  =================================================
port-register balance                62.6 ps from the reference (FF) and 32.6 ps from
                                     their mean; 24 removable delay cells, none ahead
                                     of the latest leaf; nothing added or taken out
``repair_design``                    1,038 slew and 14 capacitance violations; 814
                                     buffers in 1,034 nets, 228 cells resized
``repair_timing -setup``             171 endpoints; 7 buffers, 34 cells resized
                                     (``RSZ-0062``)
``repair_timing -hold``              466 endpoints, 24 buffers (``RSZ-0064``)
hold mend                            one endpoint under 5 ps,
                                     ``u_result_stream.skid_valid`` (-2.8 ps), with
                                     setup slack -3.0 ps, so no delay cell
touched nets                         2,990, of which 1,636 had wires
===================================  =================================================

The port balance's log names the latest port registers at both corners:
``u_ingest.beat_count[0]``, ``[1]`` and ``u_ingest.row_write``, +39.9 ps from the
reference at SS and +62.6 ps at FF (sign-off allows 44.4 ps). Their leaf,
``clk_cluster_1``, clocks six port registers and two other registers, so the three
BUFx2 delay cells ahead of it are not port-only and may not come out; the earliest
port registers (``u_ingest.row_write_data``, leaf ``_90945__copy1``, 13 port
registers of 18 sinks) lie at +14.9 ps (SS) and -0.6 ps (FF). So the port leaves
are padded at the tree stage to the latest of them (646.9 ps, 16 ps after the balance
target), and the latest leaf shares its registers with others. Port registers on
leaves of their own, padded to the balance target rather than to the latest port
leaf, is the change that this points to. The same lateness is what leaves
``u_result_stream.skid_valid`` between setup and hold: its clock comes 41.4 ps after
the reference at SS and later still at FF, against an input budget counted from the
reference.

The touched nets' global route (03:31 to 04:08) ended with 5 overflows, all on M7,
and 223,205 um; every net had a guide. The detailed route then started from the guides
with every wire cleared:

=======================  ==================  ==================  ==================
Violations after pass    first route         runs/24's stage     this stage
=======================  ==================  ==================  ==================
1                        29,554              47,433              30,832
2                        4,104               33,641              4,107
3                        --                  29,310              2,996
=======================  ==================  ==================  ==================

The repair stage's detailed route converges as the first route does.

The stage ended at 05:24 with one router mark (1,507,860 um, 1,060,295 vias; detailed
route 67 minutes), and the finish stage at about 05:30.

Repaired top
------------

.. image:: 25_top_routed.png

``signoff run signoff/tcb_top.toml -j 6 --only`` every group but DRC and routing
(05:30 to 06:04) ends ``SIGNOFF PARTIAL tcb_top (not signed off): 17 passed; open: ir,
slack, clocks, electrical``:

==========================  ===============================  ===============================
Group                       runs/24, before its repair       this run, after the repair
==========================  ===============================  ===============================
setup at SS                 -42.2 ps, 34 flag-gate checks    -41.8 ps, 20 SRAM write-data
                                                             pins (``write_overflow[4]`` to
                                                             ``g_bank[1]`` ``wd_in[93]``)
hold at FF                  -38.9 ps, 67 endpoints           -8.8 ps, 3 endpoints
                                                             (``skid_valid``, both modes)
slew pins at SS             924                              501 (worst 1.269 ns,
                                                             ``record_q[457]``)
capacitance pins            2                                1
port skew SS / TT / FF      48.9 / 62.3 / 70.0 ps            39.1 / 52.2 / 60.5 ps
VSS drop                    2.172%                           2.187% (``clk_feed_82``)
==========================  ===============================  ===============================

lvs, gate-level simulation, equivalence, crossings, power and the other groups pass.
No flag-gate check is among the setup misses. The SRAM write-data paths are timed on
views that are typical only, with twice the derate. The clock check's mean arrival
over the top's registers, which the port budgets' reference register lies nearest,
reads 621.0, 488.0 and 415.8 ps at SS, TT and FF.

The project's checks on the same layout:

==============================  ==========  ==========  ==========  ==========
Flat timing                     func SS     func FF     shift SS    shift FF
==============================  ==========  ==========  ==========  ==========
setup WNS                       -41.8 ps    +176.9 ps   +827.0 ps   +1,341.4 ps
hold WNS                        +11.4 ps    -4.5 ps     +11.4 ps    -4.5 ps
tile insertion (at most 595)    717.7 ps    534.0 ps    --          --
block skew (at most 100)        170.8 ps    195.9 ps    --          --
port spread (at most 25)        10.9 ps     30.8 ps     --          --
==============================  ==========  ==========  ==========  ==========

``scripts/power_ratio.py``: full, quarter and idle 159.51, 64.77 and 24.76 mW of
standard cells (15.5% and 40.6%, against 15% and 40%), clock trees 21.47 mW idle, as
on runs/24's routes before the repair.

Not run on this layout: DRC and routing, the full ``signoff run``, the hand-off views
and the project's checks other than flat timing and power ratios.

Next
----

The port registers set the clocks miss and the hold miss at ``skid_valid``. The tree
stage pads the port leaves to the latest of them (646.9 ps against a balance target of
630.9 ps), their branches are mostly wire and come later still at FF, and the latest
leaf shares its registers with others, so the repair stage can only add delay. Port
registers on leaves of their own, brought to below the reference at SS at the tree
stage so that the repair stage's balance has room at both corners, is the change
that this run points to. The record bus's slew and the VSS drop at the clock feeders
are open as before.
