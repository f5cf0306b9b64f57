Repair stage with estimated new nets, and a cheaper clock tree at the tree stage
================================================================================

This run has two parts. The repair stage (``eco``) ran again on runs/18's routes, by
hand with the ORFS steps of its make stage and 14 threads, as in runs/20; and the
top's tree stage was tried with cheaper clock cells on runs/18's placement, in
build folders of their own, for the power ratios of runs/20.

Repair stage
------------

Why runs/20 left slew misses and gating-check misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair session of runs/20 read the routes' SPEF and had no parasitics source for
the nets that it made or changed (``EST-0027``, wire load models, of which the kit has
none). ``repair_design`` found 853 slew misses on the SPEF, put in 373 buffers, and
judged them fixed with no wire on the new nets; sign-off then found 745 slew pins.
The 462 hold buffers cost no wire in its view either, and 20 clock-gating checks of
the accumulator's flag gates missed setup at SS by up to 52.3 ps.

A placement estimate ahead of the SPEF stops ``repair_design`` with ``EST-0104``
(inconsistent parasitics state). With the source set to placement after the SPEF
(``est::set_parasitics_src placement``) a trial on runs/18's routes kept the SPEF on
the routed nets (1,012 slew misses found at 20% margin, as on the SPEF) and put in
810 buffers sized for their estimated wires. ``flow/tcb_top/eco.tcl`` of 9469f84 does
this, with the margins of the tree stage (20% of slew and capacitance).

The first try of the stage with that source stopped in its setup repair with
``GRT-0703`` (no segment of the routing connects to a pin position) from the
incremental global route that the stage had opened ahead of the repair. Since the
detailed route clears every signal wire and needs guides of all nets, the stage now
routes the whole block globally (``pin_access`` and ``global_route`` with the flow's
arguments) after the repair.

The port balance minimises the worse of two distances over both corners: from the
clock's reference (sign-off's 44.4 ps) and from the port registers' own mean (the
plan's 25 ps, scaled to the first). On runs/18's routes it took out ``clk_balance_676``
and put one delay buffer on each of six leaves, for 38.7 ps from the reference and
19.8 ps from the mean on the measured steps (runs/20: 38.7 ps and, by flat timing,
26.4 ps at FF).

Repair and route
~~~~~~~~~~~~~~~~

The stage started at 17:35 from runs/18's ``5_3_fillcell.odb`` and its SPEF, with
the port arrivals of runs/20 (the same routes), ``eco.tcl`` of 9469f84, 14 threads.

- Port balance: as above, ``clk_balance_676`` out and six delay buffers in.
- ``repair_design`` (20% margins): 1,012 slew and 8 capacitance misses found on the
  SPEF, 272 cells resized and 810 buffers put into 1,009 nets (runs/20: 853 misses,
  373 buffers).
- Setup repair (8 ps margin) on the flow's constraints, which leave ``scan_en`` free:
  33 endpoints, 11 buffers and 26 resized cells; its worst path stays on
  ``scan_out[3]``, which sign-off times in the shift mode only.
- Hold repair (10 ps margin): 398 endpoints, 437 hold buffers (runs/20: 462).
- Global route of the whole block: 30 rounds, ending with 477 overflows (384 on
  M6, 48 on M7; runs/18's global route ended with none), 1,770,006 um of wire. It
  took about 1 h 35 min, where runs/20's incremental route of the changed nets took
  minutes.
- Detailed route (wires of 101,198 signal nets cleared; 2,848 nets changed): 31,252
  violations after the first pass (runs/20: 30,571) and 4,512 after the second
  (4,123).

- Detailed route: 15 passes, 2 h 36 min, ending with one mark, a metal spacing on
  M4 between ``tile_record[6857]`` and ``u_tile_9`` at (318.73, 287.66), 0.2 um south
  of the tile's pin ``res_out[593]`` (318.720 to 318.816, 287.856 to 287.880). The
  same net had runs/20's short, at the same pin, so the access to this pin is the
  cause to look at.
- Final stage (``do-finish do-gds``): 26 min.

Sign-off (22:33 on, ``--only`` all groups but design, bench, coverage, mutants, DRC
and routing, as in runs/20, 6 jobs) against runs/20:

==================  ===========================================  ===========================================
Check               runs/20                                      runs/21
==================  ===========================================  ===========================================
setup, SS           -52.3 ps, 20 endpoints (gating checks)       -251.0 ps, 519 endpoints, worst
                                                                 ``u_accumulator.carry_sums[511]`` to
                                                                 ``write_q[639]``
setup, TT and FF    pass                                         -95.1 ps (4 endpoints), -9.6 ps (1)
hold                passes at every corner                       -101.9 / -115.7 / -122.8 ps at SS / TT / FF
                                                                 (53, 132 and 481 endpoints), worst the scan
                                                                 link ``u_result_stream.output_port[45]`` to
                                                                 ``u_accumulator.carry_sums[508]/SI``
slew pins           745 / 576 / 580                              1,021 / 828 / 793 (worst 1.545 ns)
capacitance pins    0                                            5 (worst ``place25630/Y``, 106.3 fF)
lvs                 one short                                    passes
clocks (port skew)  17.5 / 31.6 / 40.5 ps at SS / TT / FF        passes at SS; 49.2 ps at TT, 57.2 ps at FF
                                                                 (at most 44.4), ``skid_valid`` latest
==================  ===========================================  ===========================================

The repair stage of this run made the layout worse in timing and slew, though every
repair it made was sized on wire. The cause is the global route of the whole block
that replaced the incremental one: the repair was timed on the SPEF of runs/18's
routes, and the new global route, which ended with 477 overflows where runs/18's had
none, gave every net new guides, so the detailed route moved nets that the repair had
left alone. The new setup misses are in the accumulator (its carry sums to its write
registers), the hold misses on scan links into the accumulator, and 276 more record
nets miss slew. The one gain is that the short of runs/20 is gone.

What this shows for the stage: the global route must keep the guides of the nets that
the repair does not touch, as the incremental route did, and the setup repair's
``GRT-0703`` under the incremental route has to be found at its cause (which of its
moves leaves a pin off the route) rather than avoided by routing everything again.
IR drop fails on VSS: 2.056% at ``clk_ports_east_27`` (runs/20: 1.93%). The verdict of
this sign-off: ``SIGNOFF FAIL tcb_top: 16 passed; failed: ir, lvs (only its stale
pending row), clocks; open: slack, electrical``. Flat timing at SS
(``scripts/flat_timing.py``): tile registers up to 685.7 ps (runs/20: 678.5), block
skew 237.9 ps (138.2), port registers within 16.1 ps of their mean (13.8); the FF
figures had not ended when this record was written.

The port registers' balance was set on the arrivals of runs/18's routes, and the new
route of their branches put them outside the window at TT and FF. The layout of
runs/20 stays the better one; its databases are kept outside the build folder. Size,
structure, placement, equivalence, crossings, parasitics, corners, grid, power, rtl,
macros, gate-level simulation, constraints, exceptions and sdc pass.

Tree stage with cheaper clock cells
-----------------------------------

The power ratios failed on runs/20 (idle 20.0%, quarter 43.7%). Its idle run's
instance report (``power/idle/tcb_top/power/instances.tsv`` of
``scripts/power_ratio.py``, TT) puts most of the block's 33.6 mW of idle standard-cell
power in the top's clock cells above the gates: 9.1 mW in 4,194 BUFx2 delay buffers
of the tree stage and 0.7 mW in 277 of the global route's, 6.4 mW in the 288 BUFx24
of the region trees, 4.5 mW in the 181 BUFx24 feeders and 0.9 mW in 82 cluster
buffers. With the same saving x at full, idle and quarter load, the ratios need
x of about 9.8 mW (idle) and 10.5 mW (quarter).

``scripts/delay_cells.tcl`` times chains of 20 cells of each candidate at SS, TT and
FF with OpenSTA on the kit's Liberty (1 fF of wire on each net):

============  ======  ======  ==========  ============================
Cell (SLVT)   SS      FF/SS   TT power    TT power per ps, vs BUFx2
============  ======  ======  ==========  ============================
BUFx2         16.0    0.556   1.69        1
HB1xp67       16.2    0.546   0.75        0.44
HB2xp67       29.7    0.543   0.92        0.29
HB4xp67       61.3    0.544   1.29        0.20
============  ======  ======  ==========  ============================

(ps; power relative, from ``report_power`` on the chain.) The tree stage
(``do-cts`` of the top, 2 to 6 threads) was then run on runs/18's placement in build
folders of its own, and each result read with ``scripts/clock_power.tcl`` (placement
estimates, SS). Trial by trial:

=====  ======================================================  ===========  ============  ==============
Trial  Change                                                  Clock cells  Hold buffers  Leaves (ps)
=====  ======================================================  ===========  ============  ==============
--     runs/18's tree                                          22.0 mW      2,827         558.6 to 665.1
1      HB4xp67 for chains of 5 steps or more; BUFx12f regions  15.4 mW      3,729         550.9 to 664.3
       and feeders
2      HB1xp67, HB2xp67 and HB4xp67 for the rest of a chain    12.5 mW      4,817         589.3 to 681.7
3      HB4xp67 counted as 3 steps, no HB1xp67 or HB2xp67       12.6 mW      5,209         557.6 to 678.3
4      3, and SRAM clocks also from feeders and ribs           12.6 mW      3,761         557.6 to 678.3
5      4, regions on BUFx8 and BUFx6f, feeders BUFx8           11.0 mW      3,529         550.5 to 664.5
6      5, with the chain order put right                       11.5 mW      3,620         539.8 to 666.6
=====  ======================================================  ===========  ============  ==============

Notes on the trials:

- Trial 2's leaves came 11 ps past the target (median 642.4 against 631.2 ps): in the
  tree HB1xp67 and HB2xp67 gave 28.6 and 41.0 ps.
- In trial 3 the code memories' clocks were taken from region nets 186 to 226 um
  away, since with the smaller region buffers the nearer nets came too late for them;
  ``memory_clocks.tcl`` may now take the feeders and ribs too, and in trial 4 they
  came from 36 to 49 um. The tree stage's hold buffers fell from 5,209 to 3,761.
- Trials 2 to 5 had the chain's order reversed: the last inserted cell sits next to
  the leaf, so a chain with an HB4xp67 (trials 3 to 5) drove its leaf from it, at up
  to 98 ps of input slew at the leaf (34.5 ps on runs/18's tree), and in trial 2 an
  HB2xp67 drove the leaf, which also slowed it; trial 2's figures for those cells are
  therefore not a fair measure of them. Trial 6 puts the BUFx2 next to the leaf: the
  leaves' input slew is then at most 39.3 ps. In trial 6's tree the HB4xp67 gave
  54.7 ps at SS and 0.52 of it at FF, and the BUFx2 21.1 ps and 0.49.
- With BUFx8 feeders the spine carries less load, and the last tile column comes at
  669.3 ps against 681.2 ps, which moves the balance target from 631.2 to 619.3 ps.
- Trial 6's leaves come shorter than runs/18's (median 607.2 against 625.5 ps after
  the balance, target 619.3 ps); the balance on the global routes adds delay only,
  so it can make that up, which has not been run.

Trial 6 is the top's tree from 8d73c96 on. Its figures are tree-stage figures only:
nothing of it has been routed, and the power ratios of a layout with it are open.
