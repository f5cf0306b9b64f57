Repair stage again: the record capture's constraint, port registers to the reference
===================================================================================

This run goes on from runs/19 in the same build folder. The top's databases up to the
detailed route (``5_3_fillcell.odb`` and its extraction, flow of 7b5d636) are those of
runs/18 and runs/19. The repair stage (``eco``) and the final stage were run again by
hand, each with the ORFS steps of its make stage and 14 threads, because the
constraint fix below changes the inputs of every top stage from synthesis on, and a
make run would have rebuilt the top from synthesis (about ten hours). The repair
stage ran with ``flow/tcb_top/eco.tcl`` and ``eco_port_arrivals.tcl`` of b788716,
whose constraints the sign-off of this run also read.

What sign-off's figures on runs/19 turned out to be
---------------------------------------------------

Three readings of runs/19's layout changed what the repair stage does.

Setup: a capture register left out of the two-cycle constraint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's five worst setup endpoints on runs/19 (-420.8 to -336.8 ps at SS) are
``u_accumulator.read_row[4..7]`` and ``u_accumulator.read_bank``. These are the
registers ``record_row`` and ``record_bank`` of the RTL, which the accumulator reads
out under those names. They are decoded from the selected record and taken by the
record clock together with ``record_q``, so the accumulator's assertion that the
selected record holds over the capture's two cycles covers them as well. The func
SDC's list of capture registers did not name them, so sign-off timed them in one
cycle. The other three failing endpoints were in the scheduler, at -2.9 to -0.3 ps.
8b1b597 adds the two names to the list.

The flow had not seen these paths fail: its worst setup was -100.4 ps, on a scan
output that the flow times with ``scan_en`` free. Scan replacement at the floorplan
destroys and recreates every flop (``flow/common/scan_replace.tcl``), which empties the
``-to`` lists of the record exceptions in the flow's copy of the constraints, so from
the floorplan on the flow timed every path through the rows' ``res_out`` and from
``record_window`` in two cycles (``2_floorplan.sdc`` onwards). Those paths reach only
the capture registers, so with the fix the flow's copy and the source give the same
paths two cycles; the flow's copy is still wider than the source in form. This is
listed as a weakness of the flow.

Clocks: the port-skew reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds each port register's clock arrival (the middle of its early and late
arrival) within 5% of the period (44.4 ps) of the clock's reference arrival, the mean
of that over all 11,533 register and gate clock pins of ``clk`` (592.2 ps at SS on
runs/19), which is also the reference of the SDC's port budgets. The repair stage of
runs/19 balanced the port registers against their own mean of late arrivals. By its
own measure the 140 registers lay within 18.7 ps of their mean on the final layout
(checked in a session on that layout, with the flow's SPEF and with sign-off's, which
gave the same figures), while the 21 delay buffers that it had given the ingest leaves
put those registers 49.5 ps after the reference.

``eco_port_arrivals.tcl`` now writes the middle arrivals and the reference, and the
balance in ``eco.tcl`` shrinks the largest distance from the reference over both
corners. It may add delay buffers at port leaves, as before, or take out a tree delay
buffer that has only port registers behind it (23 such buffers on this layout). On
runs/18's routes the port registers were 33.2 ps from the reference at SS and 48.3 ps
at FF, all late at FF. The balance took out ``clk_balance_676`` at the head of the east
port branch and added nothing, for 38.7 ps at both corners on the measured steps.

Electrical: repeaters sized for no wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair session had no parasitics estimate (``EST-0027``), so ``repair_design``
found the slew misses on the extracted wires but sized its repeaters for none. A
global-route estimate of the record net behind ``wire45086`` gave 70.2 fF against
73.8 fF extracted, so the global routes do carry the detours; but ``repair_design``
with global-route parasitics took 35 minutes for 30,000 of 86,307 nets in runs/13.
``flow/tcb_top/eco_repeaters.tcl`` instead reads the slew misses on the extracted
routes and cuts each failing net into equal parts on the line from its driver to its
failing loads, the number of parts from the square root of the slew over 150 ps
(slew grows with the square of the wire's length).

Repair stage, first try (with repeaters)
----------------------------------------

On runs/18's routes the repeaters found 922 pins over the limit on 669 nets and put
995 BUFx4f repeaters on them (2 parts on 347 nets, 3 on 318, 4 on 4). ``repair_design``
then found 588 slew misses on what it could see and added 54 buffers; setup repair
resized 47 cells and left the three scan-output endpoints that the flow times with
``scan_en`` free (-92.0 ps); hold repair added 462 buffers (worst +7.9 ps, margin 10
ps). The incremental global route of the 2,873 changed nets then stayed in maze
routing for an hour (10:58 to 12:00) without ending, and the run was stopped. The
repeaters are now only used with ``ECO_REPEATERS=1`` (b788716).

Repair stage, second try (without repeaters)
--------------------------------------------

The stage ran again from the same database at 12:00 and ended at 14:41. The port
balance took ``clk_balance_676`` out as before. The rest repeated runs/19's repair
with the wider margins:

=====================================  ================================================
Step                                   Result
=====================================  ================================================
port-register balance                  48.3 ps from the reference before, 38.7 ps on
                                       the measured steps after; one delay buffer out,
                                       none added
``repair_design``                      853 slew and 2 capacitance violations found;
                                       373 buffers in 853 nets, 61 cells resized
``repair_timing -setup`` (8 ps)        42 endpoints, 48 cells resized (38 to a faster
                                       Vt); the 3 scan-output endpoints that the flow
                                       times with ``scan_en`` free left (-92.0 ps)
``repair_timing -hold`` (10 ps)        399 endpoints; 462 hold buffers, worst +7.9 ps
                                       (``u_result_stream.skid_valid``)
legalization                           at most 41.6 um
=====================================  ================================================

The wires of all 101,199 signal nets were cleared and the 1,896 changed nets took new
guides. The detailed route took 2 h 21 min (peak 35.6 GB), against 1 h 52 min in
runs/19:

=====  ===========  ===========
Pass   runs/19      this run
=====  ===========  ===========
0      30,559       30,571
1      4,055        4,123
2      2,558        2,729
3      107          103
4      16           32
5      10           15
6, 7   10, 1        13, 13
8-14   1            2
=====  ===========  ===========

It ended with two marks: a metal spacing on M2 at the edge of the SRAM
``u_accumulator.g_bank[0].g_macro[2]`` (566.34, 112.90), on the write data of its
neighbour, and a short on M5 between ``tile_record[6854]`` and ``tile_record[6857]``
at the edge of ``u_tile_9`` (318.77, 287.48), where runs/19's one mark was. The final
stage wrote the GDS at 15:05 (``runs/20_top_routed.png``).

Sign-off of this layout
-----------------------

``signoff run signoff/tcb_top.toml -j 10 --only lock,size,structure,placement,equiv,
crossings,grid,electrical,parasitics,slack,corners,gatesim,exceptions,constrained,
clocks,sdc,power,lvs,rtl,ir,macros`` (15:05 to 15:45). Design, bench, coverage and
mutants read only the RTL and the bench, which have not changed since runs/19, where
they passed; DRC and routing were left out because DRC alone had run for over 2.5 hours
on runs/19's layout without ending. So this run is no sign-off.

=====================================  ===============================  ===============================
Item                                   runs/19                          this run
=====================================  ===============================  ===============================
setup at SS                            -420.8 ps, 8 endpoints           -52.3 ps, 20 endpoints, -0.34 ns
setup at TT, FF                        -193.5 ps, -50.3 ps              pass
hold (SS, TT, FF; func and shift)      -4.4 ps at SS, -6.6 ps at FF     pass, worst +3.0 ps
slew at SS (TT, FF)                    718 (569, 554) pins, worst       745 (576, 580) pins, worst
                                       1.559 ns                         1.580 ns, both at ``_64160_/C2``
capacitance                            none                             none
port registers (limit 44.4 ps)         49.5 ps SS, 47.5 ps FF           17.5 ps SS, 31.6 ps TT,
                                                                        40.5 ps FF, none over
clock-pin slew at TT (limit 60 ps)     pass                             48.5 ps
static IR drop (limit 2%)              VSS 1.93%, VDD 1.71%             VSS 1.93%, VDD 1.71%
lvs                                    pass                             one short
=====================================  ===============================  ===============================

Size, structure, placement, equivalence, crossings, grid, macros, parasitics, corners,
rtl, gate-level simulation, constraints, exceptions, sdc, power and IR drop passed.
The clocks group failed only on its pending row, which had nothing left to cover, and
the row is gone. The verdict line was ``SIGNOFF FAIL tcb_top (not signed off): 17
passed; failed: lvs, clocks; open: slack, electrical``.

Every setup miss left is a clock-gating check of the accumulator's flag gates at SS:

.. code-block:: text

     0.6316 ^ u_accumulator.carry_slot[8]$_DFF_P_/CLK
     0.7168 v u_accumulator.carry_slot[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1.1720 ^ _79167_/Y (OR2x4_ASAP7_75t_L), 22 loads, 185 ps
     ...
     1.3327 v u_accumulator.g_flags[1].u_flag_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
     1.3916 ^ u_accumulator.g_flags[1].u_flag_gate.u_icg/CLK, 129 ps before the carry register's clock
    -0.0985   library setup time
    -0.0523   slack (VIOLATED)

These endpoints passed in runs/19, and the flow's own timing of the repair stage
(setup margin 8 ps) did not see them fail. Why they moved was not traced. A likely cause, not checked: the repair session times every net that it
changes with no wire at all (``EST-0027``), so the 462 hold buffers, 90 more than in
runs/19, are free in its view, and any that landed on these enables cost their wire
only after routing. Setting a placement estimate in that session before reading the
SPEF would give changed nets a wire.

The short is the detailed route's mark at the edge of ``u_tile_9``. It and the M2
spacing mark at the SRAM's edge need a repair of their nets by ECO on the routed
database.

Project checks
--------------

``make -k checks`` on this layout, after the sign-off run above: four-state simulation,
scan shift (every chain of both levels), cell shares (SLVT 14.3% tile, 9.5% top, 13.3%
block; gated flops 98.2%, 95.2%, 97.5%) and utilization pass. ``scripts/flat_timing.py`` fails:

======================  ==============  ==============  ===========
Figure                  SS              FF              Limit
======================  ==============  ==============  ===========
setup                   -52.3 ps        +201.4 ps       0
hold                    +13.3 ps        -1.4 ps         0
tile insertion          678.5 ps        499.7 ps        595 ps (SS)
block skew              138.2 ps        166.5 ps        100 ps
port-register spread    13.8 ps         26.4 ps         25 ps
======================  ==============  ==============  ===========

Hold at FF is 1.4 ps short across the tile boundary in the flat timing, where sign-off
at the top, with the tile's Liberty view, reads +3.0 ps. The port registers' spread
about their own mean (the plan's 25 ps) now misses at FF, since the east registers
moved one step earlier towards the reference: the balance should hold both bounds,
which it does not yet.

``scripts/power_ratio.py`` on this layout (16:08 to 16:52) fails both ratios:

=======  =======  =========  ==========  =====  =============================
Run      Tiles    Top logic  Clock tree  SRAMs  Block standard cells (ratio)
=======  =======  =========  ==========  =====  =============================
full     87.343   9.673      71.131      70.0   168.147 mW
quarter  25.298   5.525      42.706      70.0   73.529 mW (43.7%, at most 40%)
idle     1.825    1.423      30.324      70.0   33.573 mW (20.0%, at most 15%)
=======  =======  =========  ==========  =====  =============================

(mW; the SRAMs at the specification's figures.) The clock trees of both levels take
30.3 mW when idle, nine tenths of the idle figure, against 41.5 mW at full load on
runs/15, whose ratios passed (11.4% and 37.2%). The top's tree since runs/16 (spine,
regions and the window's SLVT delay buffers) runs on every cycle whatever the load.
Fewer delay buffers, or gating the top's regions, is where the ratios have to come
from; neither was tried.

Weaknesses found
----------------

- The flow's copy of the record exceptions has lost its ``-to`` lists since the
  floorplan (scan replacement recreates the flops), see above.
- Sign-off's port-skew item and the flow's balance measured different things until
  this run; the flat timing script still measures the port registers' spread about
  their own mean.
- The repair stage's ``repair_design`` has no parasitics for the nets that it changes
  (``EST-0027``).
