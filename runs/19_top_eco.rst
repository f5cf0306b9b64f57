Rebuilt top: detailed route and the repair stage
================================================

This run goes on from runs/18 in the same build folder: the flow of 7b5d636 (no flow
file has changed since), the top with 14 threads. ``make flow-tcb_top-route`` started
from the global-route stage's database, then ``make flow-tcb_top-finish`` ran the
repair stage (``eco``) and the final stage.

Detailed route
--------------

The router's 15 passes repeated runs/16's counts one for one, and took 1 h 58 min with
peak memory of 32.3 GB:

=====  ===========  ============
Pass   Violations   Time
=====  ===========  ============
0      30,004       48 min
1      3,918        43 min
2      2,602        12 min
3      92           7 min
4      8            4 min
5, 6   6            16 s each
7-14   1            4 s to 1 min 48 s
=====  ===========  ============

The flow's extraction of these routes (``eco_parasitics.tcl``) also gives runs/16's
figures to the picosecond: setup -128.28 ps, hold -22.30 ps, total negative setup
-451.6 ps, 922 slew and 4 capacitance violations.

Repair on the extracted routes
------------------------------

This is the first run in which the repair stage got past its repair. It read the
SPEF of the routes at both corners.

=====================================  ================================================
Step                                   Result
=====================================  ================================================
port-register balance                  140 registers on 14 leaves: 30.3 ps from their
                                       mean at the worse corner before, 17.6 ps on the
                                       measured steps after 21 SLVT delay buffers (17.0 ps
                                       at SS, 10.1 ps at FF), three on each of the six
                                       ingest gate leaves and one on three west cluster
                                       buffers, as in the trial of runs/17
``repair_design``                      853 slew and 2 capacitance violations found;
                                       373 buffers in 853 nets, 61 cells resized
``repair_timing -setup``               20 endpoints, 21 cells resized (17 to a faster
                                       Vt); worst -91.96 ps at ``scan_out[3]``, which
                                       the flow's constraints time with ``scan_en``
                                       free, 3 endpoints left
``repair_timing -hold`` (5 ps margin)  348 endpoints at -29.3 ps (``u_tile_8/bc_data[26]``)
                                       before; 372 hold buffers, worst +2.89 ps after
                                       (``u_result_stream.skid_valid``)
legalization                           848 cells moved, at most 41.6 um
=====================================  ================================================

The repair took about 7 minutes. It changed 1,665 nets, and the wires of all 101,200
signal nets were cleared before the detailed route, as runs/17 decided. The detailed
route then ran its 15 passes in 1 h 52 min (peak 33.6 GB) and ended, like the first,
with one violation:

=====  ===========  ===========  ============
Pass   First route  Repair       Repair time
=====  ===========  ===========  ============
0      30,004       30,559       38 min
1      3,918        4,055        39 min
2      2,602        2,558        14 min
3      92           107          9 min
4      8            16           2 min
5, 6   6            10           3 min each
7-14   1            1            5 s to 3 min
=====  ===========  ===========  ============

The one mark left is a metal spacing on M4 at the edge of ``u_tile_9``, on
``tile_record[6857]`` (318.732, 288.000), as runs/16's was a spacing mark at a tile's
edge. The whole stage took 2 h 07 min, from 04:34 to 06:42. The final stage then wrote
the GDS (``runs/19_top_routed.png``, from ``make build/flow/tcb_top/routed.png``).

Sign-off of the repaired top
----------------------------

``make signoff-tcb_top JOBS=8`` started at 07:04 on the final database of this run.
Its first groups ended as below (the figures of runs/16's layout, the same routes before
the repair, from its partial sign-off):

=====================================  ===============================  ===============================
Item                                   runs/16, before the repair       this run, after it
=====================================  ===============================  ===============================
setup at SS                            -279.1 ps, 21 endpoints          -420.8 ps, 8 endpoints, -1.96 ns
setup at TT, FF                        -81.3 ps, --                     -193.5 ps, -50.3 ps
hold at SS                             passes                           -4.4 ps, 2 endpoints
hold at FF                             -23.7 ps, 157 endpoints          -6.6 ps, 29 endpoints
slew at SS (TT, FF)                    920 pins, worst 1.733 ns         718 (569, 554) pins, worst
                                                                        1.559 ns, both at ``_64160_/C2``
capacitance                            4 pins                           none
port registers, SS                     pass                             49.5 ps from the mean (limit
                                                                        44.4), 54 of 140 over
port registers, FF                     48.3 ps, 4 of 140 over           47.5 ps, 3 of 140 over
=====================================  ===============================  ===============================

Size, design, bench, structure, placement, equivalence, crossings, coverage, grid,
parasitics, corners, gate-level simulation, exceptions, constrained, sdc, power, lvs and
rtl passed.

What the repair did not mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path is still the record bus, now ``u_tile_11/res_out[6]`` to
``u_accumulator.read_row[4]``:

.. code-block:: text

     1    1.8134    0.0141    0.3989    0.8317 v u_tile_11/res_out[6] (tcb_tile)
     1    2.7429    0.0180    0.0284    0.8600 v place25418/Y (BUFx2_ASAP7_75t_L)
     1   74.2524    0.3363    0.0716    0.9316 v wire45086/Y (BUFx2_ASAP7_75t_L)
     1    5.7200    0.0738    0.6353    1.5669 v _63319_/Y (AO222x2_ASAP7_75t_R)

``repair_design`` put a BUFx2 repeater (``wire45086``) on the net, but the segment
after it still carries 74 fF of wire, and 0.55 ns of the AO222's line is that wire's
own delay. The repair sizes its repeaters on Steiner estimates between the pins
(``EST-0027``: no estimated parasitics in this session), while the routes of these nets
go round the east tile column and are several times longer, so it saw each segment
as short. The rerouted segments took the same detours. Buffering on estimates
therefore cannot mend this bus. The fix must either keep its routes short (layer
ranges or routing room in the channel east of the array) or size the repeaters from
the routed length.

The port-register balance predicted 17.6 ps at both corners from the arrivals measured
on the first routes, and sign-off reads 49.5 ps at SS and 47.5 ps at FF. The ingest
registers, which took three delay buffers on each of their six gate leaves, now come
last (``u_ingest.row_write_data[63]`` at 641.7 ps against a mean of 592.2 ps at SS), and
the same lateness costs the input hold from ``s_axis_tdata`` at FF (-6.6 ps). One
likely cause is that every wire was cleared, clock nets included, so the clock
routes of the second detailed route are not those on which the arrivals were
measured. This was not checked.

Static IR drop now passes: 13.5 mV (1.93%) on VSS and 12.0 mV (1.71%) on VDD at 296 mW,
against 2%, where runs/16's layout read 2.04% on VSS. The check failed only because
the pending row ``tcb_top:ir`` had nothing left to cover, and the row is gone. The
margin is 0.07 points, so a later layout that puts more switching in the channel east
of the array can miss again.

Hand-off views and their read-back
----------------------------------

``make views-check`` built every view from the two final databases (07:33 to 07:57,
beside the sign-off run) and read them back. OpenSTA on the Liberty, netlist, SPEF and
stand-alone SDC of each level gave:

======================  ===================  ===================  ========================
Level, mode, corner     Setup (ps)           Hold (ps)            Sign-off, same layout
======================  ===================  ===================  ========================
tile, func, SS          +2.6                 +21.1                setup +2.6 (runs/18)
tile, func, FF          +164.9               +4.5                 hold +4.5 (runs/18)
top, func, SS           -420.8, TNS -1956.6  -4.4                 -420.8, -1.957 ns; -4.4
top, func, FF           -50.3, TNS -173.7    -4.5                 -50.3; hold -6.6
top, shift, SS / FF     +704.5 / +1,239.4    -4.4 / -4.5          --
======================  ===================  ===================  ========================

Every figure equals sign-off's except the top's hold at FF, which the read-back finds
2.1 ps better. The read-back times the top with the tile's Liberty, and sign-off does
the same, so the gap is not the tile model. It was not traced. KLayout read the top's GDS with
its 12 tile instances (691.20 x 313.20 um, the four SRAM views empty, as the kit ships
them) and both LEF abstracts (tile 79.92 x 79.92 um with 1,889 pins, top 216 pins).

Project checks
--------------

``make -k checks`` on this layout: four-state simulation, scan shift (every chain of
both levels) and cell shares pass (SLVT 14.3% tile, 9.5% top, 13.3% block; gated
flops 98.2%, 95.2%, 97.5%). ``scripts/flat_timing.py`` fails:

======================  ==============  ==============  ===========
Figure                  SS              FF              Limit
======================  ==============  ==============  ===========
setup                   -426.1 ps       -53.5 ps        0
hold                    -4.4 ps         -6.7 ps         0
tile insertion          678.3 ps        499.5 ps        595 ps (SS)
block skew              137.5 ps        166.2 ps        100 ps
port-register spread    14.6 ps         15.3 ps         25 ps
======================  ==============  ==============  ===========

The flat port spread passes while sign-off's port-skew item reads 49.5 ps at SS on
the same layout, against a limit of 44.4 ps. The gap between the two measures was not
traced.

``scripts/power_ratio.py`` gave the full-load power of this layout: 34.644 mW in the
top's standard cells and 11.126 mW in each tile's, 168.2 mW for the block's standard
cells with twelve tiles (runs/15: 138.85 mW). Its quarter-load and idle runs, and so
the ratios, did not end before the session did, and sign-off's drc and routing groups
were still running (396 DRC windows done) when both runs were stopped by hand at
09:41. So this layout has no verdict from the full sign-off, and no power ratios.
