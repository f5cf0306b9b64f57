Top leaves at the window's late end, and V1 cut pairs
=====================================================

The top of runs/26 (the last layout of the present RTL that finished) misses hold at
FF on ``m_axis_tready`` to ``u_result_stream.skid_valid`` (-5.4 ps), holds the port
registers 39.2, 47.3 and 55.6 ps from the clock reference at SS, TT and FF against
44.4 ps, reads 142.8 ps of flat block skew at SS, and has one V1.S.2 marker in
sign-off's DRC windows. runs/28 added the M6 windows for its routing marker. This
run builds the top again from an empty build folder with both repairs below and
the windows (flow of 1aa4d06 and 1c07086, RTL of 06a251b; 14 threads for the top,
8 for the tile).

Changes
-------

Clock reference (1aa4d06). The port budgets count from the mean clock arrival over
the top's registers, and the port branches (wire and BUFx24) keep their delay at FF
while the delay chains of the other leaves shrink. ``late_share`` goes from 50 to
0 ps in the tree stage and the global-route rebalance, so that the top's leaves come
up to the late end of the window with the tiles rather than 50 ps before it, and
``port_lead`` from 10 to 35 ps.

V1 cut pairs (1c07086, 7820af1). The technology LEF gives V1 an 18 nm spacing only;
the deck's V1.S.2 wants 23 nm corner to corner between cuts whose facing edges both
carry a 5 nm M2 end-cap, as every routed VIA12 does on its east and west edges. A
new stage after the repair stage (``cuts``, ``flow/tcb_top/eco_cuts.tcl``) lists
such pairs from the database (``flow/tcb_top/v1_corners.tcl``), blocks the cut of
one signal net of each pair on V1, routes that net again and takes the blocks off.
``scripts/v1_rules.sh`` runs the deck's own V1 section (cut from the installed deck
at run time) on a whole GDS; ``make check-v1-rules-cases`` shows it failing on a
made case with cuts 14 nm apart corner to corner and passing at 18 nm.

Tile
----

Rebuilt from the empty folder (06:26 to 08:25, 8 threads, beside nothing but short
scratch runs). ``make signoff-tcb_tile JOBS=1``: ``SIGNOFF PASS tcb_tile: 27 passed``,
setup +2.632 ps, hold +4.456 ps, 11.126 mW, 25,429 synthesized cells, the figures
of runs/16 to runs/26 (``runs/signoff.csv`` unchanged).

On the tile's routed database the V1 pair finder lists no pair among 712,791 V1
cuts (51 s), and 29,303 pairs if the limit is raised to 30 nm, most of them a
signal cut beside a supply rail's cut, which the tile's DRC passes.

Top tree stage
--------------

Log of ``4_1_cts`` (ended 09:44):

======================================  ======================  ======================
Tree stage (placement estimates)        runs/26                 this run
======================================  ======================  ======================
last tile column, top's late end        611.3, 605.4 ps         611.3, 631.4 ps
balance target                          561.3 ps                631.4 ps
leaves after balance                    546.2 to 638.8 ps       609.1 to 652.3 ps
                                        (median 561.8)          (median 631.7)
port leaves before the port round       545.6 to 600.9 ps       609.1 to 628.8 ps
registers' mean, port target            564.9, 554.9 ps         632.4, 597.4 ps
delay cells                             2,228                   2,730
hold buffers (5 ps margin at FF)        3,318                   2,100
======================================  ======================  ======================

The top's late end before the balance is 26 ps later than in runs/26 (the gates of
the result stream's prefetch and the accumulator's row reads at the east end, up to
654.1 ps), so the target lies 20 ps after the tile column rather than at it.

Port registers against the reference (the rules of ``eco_port_arrivals.tcl``: the
middle of early and late arrival against its mean over the 11,533 register and gate
clock pins of ``clk``), read on ``4_cts.odb`` with placement estimates and the
tree's wire layers, one corner a session (``29_port_reference/ports_cts.tcl``):

=========================================  ==================  ==================
Port registers from the reference          runs/26             this run
=========================================  ==================  ==================
SS: first to last (reference)              -18.1 to +22.4      -17.9 to -4.1
                                           (531.9 ps)          (597.2 ps)
FF: first to last (reference)              +13.4 to +31.8      +5.7 to +31.1
                                           (355.3 ps)          (393.6 ps)
=========================================  ==================  ==================

So the SS end moved 26 ps earlier and the FF end stayed: the port leaves take their
delay in the balance's first round too, which puts shared delay at the port branches
while the target is the block's late end, so they rose with the reference; only the
delay chains' share of the reference shrinks at FF. Traced on ``4_cts.odb``, the west
branch carries three such delay buffers (``clk_balance_453`` to ``455``, after
``clk_ports_west_27``) and the east branch four (``clk_balance_457`` to ``460``,
right after ``clk_ports_node_25``), each with one load and only port registers
behind it. On runs/26's routes every port
register came 25 to 30 ps later against the reference than at the tree stage; if
that repeats, FF reads about 59 ps before the repair stage's port balance, which
can take out the delay buffers that only port registers stand behind (now the
first round's shared delay at the port branches) and pad early leaves, on both
corners' routed arrivals. Across both corners the port registers here span 49 ps
(SS first to FF last), within the 88.8 ps that two times 44.4 ps allow.

Top global route stage
----------------------

Logs of ``5_1_grt`` and ``5_1_grt_repair`` (the stage began at 09:53):

======================================  ======================  ======================
Global route stage                      runs/26                 this run
======================================  ======================  ======================
wire on the global routes               1,684,719 um            1,727,661 um
last tile column, top's late end        644.5 ps, --            659.9, 678.2 ps
rebalance target                        594.5 ps                678.2 ps
leaves after the rebalance              576.5 to 647.7 ps       635.8 to 705.7 ps
                                                                (median 678.8)
rebalance delay cells                   719                     1,408; none at the
                                                                tile root
port leaves, registers' mean            --                      647.7 to 661.8 ps,
                                                                678.4 ps
setup (flow's constraints, SS)          -149.3 ps after hold    -77.2 ps after setup
                                        repair                  repair, hold -16.2 ps
                                                                before hold repair
======================================  ======================  ======================

The tile column stays at 659.9 ps (the tile root took no delay), so the tile
registers' insertion should stay near runs/26's plus 15 ps; the top's late end, the
east column's gates, lies 18 ps after it. The hold repair was running when this
record was last written (about 6,900 buffers at 11:52), and the detailed route,
repair stage, cut stage, finish and sign-off had not run.
