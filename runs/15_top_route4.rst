Fourth routed top: tile rows on M6 track phases, register slice at the result port
==================================================================================

The fourth top run starts from synthesis, because the result stream's RTL changed
(c7ad324), with the flow of 439ab7b and 8 threads. Each change below answers a figure
of the third routed top's sign-off (runs/14).

Changes
-------

Tile rows on the top's M6 track phases (``flow/tcb_top/macros.tcl``)
    The 456 M5 end-of-line marks and 167 M6 spacing marks of runs/14 sat at the tiles'
    M5 pins, which reach 0.096 um in from the tile edge. The top's M6 tracks run at a
    pitch of 0.064 um from 0.016 um, and a via to M6 covers 0.027 um of M5 on each side
    of its track. ``scripts/tile_pin_tracks.tcl``, run on both floorplans,
    listed, for each tile, the tracks inside the pins and the gap to the nearest top M6
    strap outside the tile:

    ==================  ==============  =================  ==========================
    Row                 Pin edge (um)   Tracks in the pin  Gap to the top's M6 strap
    ==================  ==============  =================  ==========================
    runs/14, row 0 (MX) 95.064          0.008, 0.072 um    3.585 um
    runs/14, row 1      116.640         0.048 um           1.119 um
    runs/14, row 2      218.160         0.032, 0.096 um    0.039 um
    this run, row 0     90.744          0.040 um           2.505 um
    this run, row 1     116.640         0.048 um           1.119 um
    this run, row 2     220.320         0.048 um           2.199 um
    ==================  ==============  =================  ==========================

    A via on the track at 0.072 um (row 0) or 0.096 um (row 2) reaches past the pin's
    inner end, and row 2's track at 0.032 um lies 0.055 um from a strap. A row at
    2.16 um times k has its track 0.048 um in when k is 2 modulo 4, and the mirrored
    row, with its half M4 track of shift for the M4 pins, 0.040 um in when k is 1
    modulo 4. The rows now step 105.84 and 103.68 um: channels of 25.92 and 23.76 um
    between the rows, on the same die of 691.2 x 313.2 um.

Power grid (``flow/tcb_top/pdn.tcl``)
    M8 and M9 straps of 2.0 um at a 6 um pitch, V6 cuts at an 80 nm pitch, and a grid
    of the register file's own, from the grid study of runs/14, with the top's M5
    straps kept at 5.4 um (2.7 um had cost 336 ps at global route). The feed points in
    ``signoff/tcb_top.toml`` were generated again by ``scripts/power_sources.tcl`` on
    this floorplan: 333 a rail, on the M9 straps under each 16 um bump pad.

Register slice at the result port (RTL, c7ad324)
    ``m_axis_tready`` had driven the enables of the output buffer's 40 clock-gate copies
    across the east column, which failed hold at FF (-67.8 ps) and setup at SS on the
    same endpoints. A port and a skid register of one beat each now stand at the port
    (doc/plan.rst, "RTL freeze").

Clock gates (``flow/tcb_top/cts_pre.tcl``)
    Gates with more than 12 sinks after the split become ICGx5 (26 gates): 1,191 clock
    pins had over 60 ps of slew at TT, 480 of them behind the flag groups' gates.

Repair after the tree (``flow/tcb_top/cts_post.tcl``)
    ``repair_design`` once more after the gate copies, the tree and the scan reorder,
    with 20% slew and capacitance margin. It found 64 slew and 4 capacitance
    violations on the placement estimate and inserted 121 buffers.

Hold margin at global route (``flow/tcb_top/global_route_hold.tcl``)
    25 ps in place of 5 ps, because the fast corner's hold at sign-off read up to 47 ps
    below the global-route estimate in runs/14.

Flow figures
------------

=================================  ==============  =============  ==========  ========
Step                               Setup (ps)      TNS (ps)       Hold (ps)   Overflow
=================================  ==============  =============  ==========  ========
After the tree (runs/14 trial)     -245.1          --             --          --
After the tree                     -143.5          --             --          --
Global route, before repair        -338.4          -101,971       -61.1       5
Rebalance (827 delay buffers)      -341.0          -123,854       -29.5       --
Setup repair (203 buffers)         -240.4          -2,942         -29.3       --
Hold repair (8,902 hold buffers)   -241.8          -3,354         -26.8       --
=================================  ==============  =============  ==========  ========

The global router's overflow fell from 710 to 5. The tree step inserted 5,025 hold
buffers (3,857 in runs/14). At 25 ps of margin the hold repair at global route took
39 minutes and inserted 8,902 buffers (414 at 5 ps in runs/14).

The worst setup endpoints after repair, in the flow's constraints (which time the
scan ports in the functional mode, sign-off doesn't), read from the global routes by
a scratch report: four ``scan_out`` ports (-241.8 ps), the bank SRAM inputs from the
accumulator (44 endpoints, worst -121.9 ps), ``u_accumulator.write_q`` (8, -56.5 ps),
``s_axis_tvalid`` to ``s_axis_tready`` (-13.6 ps) and ``m_axis_tready`` to the port
gate's enable (-8.3 ps). Hold: ``m_axis_tready`` to the skid flag (-26.8 ps), whose
setup side leaves the repair no room, and one prefetch bit (-3.5 ps). The leaves of
the tree came at 608.1 to 839.0 ps on the routes and at 715.4 to 838.9 ps after the
rebalance (target 731.7 ps).

Detailed route and finish
-------------------------

Detailed routing took 1 h 30 min with 8 threads and ended clean after 8 passes:
29,849, 3,883, 2,603, 75, 10, 9, 9 and 0 violations (runs/14: 15 passes, 2 h 10 min,
624 left). The tile-pin marks of runs/14 are gone.

The finish stage then stopped in the final report: the SPEF reader failed on the name
``clk_balance_net_clk_balance 190`` (``STA-1670``). ``balance_insert`` in
``flow/tcb_top/clock_balance_procs.tcl`` numbers its delay buffers with the value of
``dict incr``, which is the whole dictionary, not the count, so the tree and
rebalance steps gave 3,914 instances and nets names with a space. The procedure is
left as it is, since a change to it reruns the tree and every later stage. The finish
stage now runs ``flow/tcb_top/names.tcl`` between fill and the final report (3d8c78a),
which renames each of them to ``<stem>_<count>`` and stops on any other name with a
space; it mended all 3,914, and the final report and GDS then finished.

The flow's final report (``6_finish.rpt``, the flow's own extraction, not sign-off's)
read setup -217.4 ps on a ``scan_out`` port (the flow's constraints), TNS -2,862 ps,
1,267 slew and 9 capacitance violations. The repair after the tree had found only 64
slew violations on the placement estimate. The worst slew pins sit on two-pin nets of
about 100 um with 85 to 98 fF of wire, read from the final database with its SPEF:
``u_tile_7/res_out[225]`` at (499, 143) to an AO222 of the accumulator's record
select at (510, 51), and buffers at x = 502 to 506 um driving the same selects. The
result outputs of the east tile column all run down the channel between the array
and the east column to those selects in the south. Their wire capacitance, about
0.9 fF for each micron between the pins, points to routes far longer than that
distance; the route lengths themselves were not read.

Sign-off
--------

``signoff run signoff/tcb_top.toml -j 10 --record`` on this layout (flow of 3d8c78a, RTL
of c7ad324):

===============  ============================================  ============================================
Check            runs/14 (8d5a785)                             runs/15 (3d8c78a)
===============  ============================================  ============================================
slack, setup SS  -189.8 ps, 221 endpoints, -9.16 ns in all     -204.6 ps, 95 endpoints, -3.14 ns in all
slack, setup TT  --                                            -5.3 ps, 1 endpoint
slack, hold      -9.8 ps SS, -17.5 ps TT, -67.8 ps FF (1,200)  SS passes, -30.4 ps TT (1), -66.5 ps FF (48)
clocks           port spread 54.4 / 92.8 / 117.0 ps,           45.9 / 68.7 / 82.7 ps (1, 2 and 20 of 140
                 clock-pin slew 113.2 ps on 1,191 pins         over), clock-pin slew 236.7 ps on 601 pins
electrical       1,208 slew pins (2.05 ns), 14 capacitance     1,267 slew pins (1.672 ns), 9 capacitance
ir               6.87% VSS, 6.40% VDD                          1.85% VSS, 1.14% VDD: passes
size             54,248 cells                                  54,446 cells
===============  ============================================  ============================================

DRC passes, and routing's checks pass; the run ends in ``SIGNOFF FAIL`` with 23 checks
passed, open on slack, clocks, electrical and size. Routing and IR drop failed only on
their pending rows, which no longer had a miss under them and are removed. Mutants
(26 of 30 and 18 of 20, the six survivors of runs/11), coverage (99.5% of lines,
98.6% of branches), bench, equivalence, crossings, LVS and gate-level simulation pass.

IR drop passes at both rails (13.0 mV on VSS, 8.0 mV on VDD, fed at the 333 points
under the bumps); the check fails only on its pending row, which is removed. The
worst setup path still runs from ``u_tile_11/res_out[5]`` to
``u_accumulator.read_row[4]``, followed by the bank SRAMs' ``ce_in`` and ``addr_in``
(up to -171 ps), which lose the 150 ps by which the SRAMs are clocked early. The hold
misses of runs/14 at the result stream's gate enables are gone with the register
slice; the worst hold is now ``m_axis_tready`` to ``u_result_stream.skid_valid`` (-66.5
ps at FF), the one register of the result port outside its port gate, clocked 46 ps
after the port registers' mean at SS. It is also the register over the port spread
limit at SS. The other 47 hold misses at FF are under 12.6 ps.

The clock-pin slew rose although every gate with more than 12 sinks is now an ICGx5:
a copy that drives 22 registers over 40 fF of wire
(``u_accumulator.u_carry_gate.u_icg_copy21``) gives them 236.7 ps at TT. The gate
copies drive their registers with no buffer below them, and a copy of up to 40 sinks
over up to 60 um is too large for an ICGx5 to meet the 60 ps limit. Smaller copies, or
a clock buffer under each copy, are the next step.

Own checks
----------

On this layout and the signed-off tile (``make checks``, run target by target):

- scan shift simulation: passes on every chain of both levels; four-state: passes at
  both levels;
- cell shares: SLVT 12.5% (tile), 4.5% (top) and 10.9% (block); flops behind clock
  gates 98.2%, 95.2% and 97.5%: passes;
- utilization: passes (top 58.52% of the free core at the final stage);
- power ratios: idle 11.4% and quarter load 37.2% of full load (138.85, 51.70 and
  15.80 mW of the block's standard cells): passes;
- flat timing: fails. Tile registers up to 766.8 ps at SS (at most 595; runs/14:
  798.6), block skew 216.8 ps at SS and 197.3 ps at FF (at most 100; 268.6 and 244.5),
  port-register spread 50.0 and 84.9 ps (at most 25), setup -235.0 ps at SS, hold
  -32.5 ps at FF; hold at SS passes (+4.3 ps).

Continuous integration (``.ci/run``, ``make test``) passed on 7f16dfa in 20 min with
an empty ``HOME``.

Repair on the extracted routes (second trial)
---------------------------------------------

``flow/tcb_top/eco.tcl`` was run once more, in a scratch folder, on this run's
``5_3_fillcell.odb`` with its names mended as ``names.tcl`` does (3,914), 8 threads.
On the flow's own extraction it read setup -217.4 ps, hold -66.0 ps, 1,267 slew and 9
capacitance violations. ``repair_design`` repaired 1,023 nets (422 buffers, 126
resized), setup repair reached -152.5 ps at a bank SRAM (17 endpoints, -1,215.8 ps in
all), and hold repair inserted 146 buffers and left ``u_result_stream.skid_valid`` at
-34.2 ps in its report. That left 1,442 nets to route again. Its detailed
route counted 2,638,800 violations half-way through its first pass, 18 minutes in, so
it was stopped; the cause was not looked into. The script stays out
of the make flow, and the layout of this run is the one without it.
