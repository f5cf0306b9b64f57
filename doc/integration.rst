Integration notes
=================

``tcb_top`` is one hard block of 691.2 x 313.2 um on ASAP7, with one supply pair
(``VDD``, ``VSS``) fed from the flip-chip bumps above it. Inside it the twelve
correlator tiles (``tcb_tile``, 79.92 um square) stand in three rows of four in the
centre, with the sample buffer, scheduler, code memories and APB block in a west column
and the accumulator store and result stream in an east column. The data run from west
to east, so we place the block with the sample front end to its west, the receiver DMA
reachable from its east edge, the APB fabric to its north and the PLL at its south-west
corner. The ports and registers are specified in the interface specification and the
design in the design plan.

The block is not signed off. The figures below are those of the top's layout of
runs/26 (RTL of 06a251b, flow of a004f8a, after its repair stage) and of the
signed-off tile of the same run, and the open items are listed at the end.

Outline and pins
----------------

The die is 691.2 x 313.2 um, with the core 1.08 um inside it on every side. Pins sit at
a pitch of 0.576 um on the edges below. Positions are measured from the south-west
corner and are snapped to the routing tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 44 30 16

   * - Edge
     - Ports
     - Position
     - Layers
   * - West
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - y = 36.0 to 55.0 um, above the sample buffer's register file
     - M4 and M6 in turn
   * - East
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata``
     - y = 137.3 to 175.3 um, centred
     - M4 and M6 in turn
   * - North
     - ``pclk``, ``presetn`` and the other APB ports
     - x = 30.0 to 83.6 um, over the APB block
     - M5
   * - South
     - ``clk``, ``rst_n``
     - x = 3.0 and 3.6 um, at the south-west corner
     - M5
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x = 140.0 to 149.2 um, below the west end of the tile array
     - M5

Clocks
------

``clk`` runs at 1.125 GHz (888.9 ps) in functional mode and at 200 MHz in scan shift. It
enters at the south-west corner, where the core reset synchronizer and the sample buffer
sit, and the block's own tree takes it from there to every register. ``pclk`` runs at
200 MHz in both modes, is asynchronous to ``clk`` and enters on the north edge with the
APB ports. The uncertainty is 30 ps for setup and 8 ps for hold on both clocks.

The chip's tree delivers ``clk`` to the pin. The port budgets count from the clock
arrival at one reference register of each clock (``at_mean_arrival`` in
``constraints/tcb_top.sdc``). It is the top's register whose arrival, midway between its
early and late arrival, lies nearest the mean over every register clock pin of that
clock in the top at every corner, with the tiles and the SRAMs left out. The chip's
registers on those paths should be clocked with the reference's latency more than the
block's ``clk`` pin. Sign-off lets each port register lie up to 5% of the period
(44.4 ps) from the reference, about a tenth of the 355 ps and 445 ps budgets. On the
layout of runs/26 (sign-off's clock check, extracted routes, tiles as their Liberty
views), the mean to which the reference register lies nearest, and the port register
farthest from it, read:

========================================  ========  ========  ========
``clk`` pin to                            SS        TT        FF
========================================  ========  ========  ========
mean over the top's registers             564.6 ps  448.0 ps  384.4 ps
port register farthest from it            +39.2 ps  +47.3 ps  +55.6 ps
(at most 44.4 ps)                         (passes)  (fails)   (fails)
========================================  ========  ========  ========

For ``pclk`` the mean reads 106.0, 78.7 and 63.8 ps, and every APB port register lies
within 21.9 ps of it. The port registers come late at TT and FF
(``u_ingest.row_write_data[33]`` latest at TT, ``u_ingest.write_half_full`` at FF),
which is open (see the end). The table below gives the latencies of the same
layout on the flat block (``scripts/flat_timing.py``, extracted routes of both
levels), where a register's figure is midway between its early and its late arrival.

========================================  ========  ========  ================
``clk`` pin to                            SS        FF        Specification
========================================  ========  ========  ================
port registers, mean                      589.9 ps  429.4 ps
port register farthest from the mean      17.2 ps   10.6 ps   at most 25 ps
latest tile register                      642.8 ps  472.4 ps  at most 595 ps
latest tile register, late arrival        683.4 ps  501.4 ps
skew over every ``clk`` register          142.8 ps  163.5 ps  at most 100 ps
========================================  ========  ========  ================

These latencies miss the specification's limits and belong to the clock tree of
runs/26. They will change with the next tree, and the chip's clock budget should be
taken from the views of the layout that is handed over.

Port budgets
------------

Each budget is the delay outside the block, from the clock arrival at its clock's
reference register (see Clocks). Minimum delays are 0 in both directions. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The scan shift mode runs both clocks
at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 42 10 24 24

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``s_axis_tdata``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``clk``
     - 355 ps
     - 355 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``clk``
     - 445 ps
     - 445 ps
   * - APB inputs and outputs
     - ``pclk``
     - 2.25 ns
     - 2.25 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - not timed, ``scan_en`` held at 0
     - 2.5 ns
   * - ``scan_en``, ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - not timed, ``scan_en`` held at 0
     - 2.5 ns
   * - ``rst_n``, ``presetn``
     - none
     - at most one ``clk`` period from the pin to the synchronizers, no hold check
     - held high, bounded to one 5 ns period

Resets
------

Both resets are asynchronous inputs, active low, and each is synchronized in its own
domain. The reset synchronizers use plain flops, because no ASAP7 scan flop has an
asynchronous reset, so a reset acts two to three cycles after the pin falls. The full
rules, with the first access after each reset, are in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - Alone it
   * - ``rst_n``
     - 4 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer (20 ns)
     - resets the core: slot enables, busy and result flags, ``OVERRUN``, the chunk
       counter, the sample buffer and every pipeline. The SRAM contents stay.
       ``s_axis_tready`` falls within 4 ``clk`` cycles and ``m_axis_tvalid`` within 6,
       cutting a result short without ``m_axis_tlast``. APB accesses complete with
       ``pslverr`` until the core is seen ready again.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - resets the APB slave and its side of the handshake. Samples and results keep
       flowing, and the core keeps its state. No APB transfer completes meanwhile.

The receiver DMA channel that reads the result stream must be reset with the core,
because a core reset cuts a result short. The front end needs no reset of its own, but
chunks are counted in beats from the end of the core reset.

Scan
----

Scan is full and every clock gate takes ``scan_en`` on its test enable, so all flops
shift. ``scan_in[k]`` and ``scan_out[k]`` are the ends of chain ``k``. In scan shift
``scan_en`` is 1, both clocks run at 200 MHz and both resets are held high, because the
reset synchronizers' flops sit in the chains. The chain lengths were counted on runs/25, whose placement stage runs/26 repeats;
they were not counted again on runs/26.

=====  ========  =========================================  =========================
Chain  Clock     Through                                    Flops
=====  ========  =========================================  =========================
0      ``clk``   chain 0 of tiles 0 to 11, in order         9,876 (12 x 823)
1      ``clk``   chain 1 of tiles 0 to 11                   9,888 (12 x 824)
2      ``clk``   chain 2 of tiles 0 to 11                   9,876 (12 x 823)
3      ``clk``   chain 3 of tiles 0 to 11                   9,888 (12 x 824)
4      ``clk``   the top's ``clk`` flops                    3,844
5      ``clk``   the top's ``clk`` flops                    3,844
6      ``clk``   the top's ``clk`` flops                    3,845
7      ``pclk``  the top's ``pclk`` flops                   94
=====  ========  =========================================  =========================

The longest chain takes 9,888 shift cycles, which is 49.4 us at 200 MHz. Only the
functional and scan shift modes are constrained.

Power
-----

The block sits under a bump array of 50 um pitch with ``VDD`` and ``VSS`` bumps in a
checkerboard. The bump centres are at x = 21 + 50i um (i = 0 .. 13) and y = 21 + 50j um
(j = 0 .. 5), with ``VDD`` where i + j is even, which gives 42 bumps on each rail. Each
bump's 16 um pad lands on the M9 straps of its net below it. The static IR-drop
analysis feeds each rail only there, at 333 points a rail listed as the power sources of
the top's sign-off configuration (written by ``scripts/power_sources.tcl``). Each point
lies on a strap under a pad, at the pad's centre or 6 um above or below it. A chip
whose bumps sit elsewhere must run the analysis again with its own points.

For the analysis each SRAM macro takes a fixed power:

=========================  =====  ==============================  ========
Macro                      Count  Use                             Power
=========================  =====  ==============================  ========
``fakeram7_256x256``       11     accumulator store, E1 codes     5 mW
``fakeram_256x128``        4      contexts                        3 mW
``fakeram_256x64``         1      Legendre sequence               1.5 mW
``fakeregfile_64x64``      1      sample buffer                   1.5 mW
=========================  =====  ==============================  ========

The IR-drop limit of 3% per rail is shared between the two levels, because their drops
add. The whole 3% lies between the bumps and the cells, so any drop in the package and
the bumps is outside it.

=====  =====  ===================================================  ========
Level  Share  Measured                                             Run
=====  =====  ===================================================  ========
tile   1%     0.60% on each rail, fed at its M6 strap pins         runs/26
top    2%     1.87% on ``VSS`` (13.1 mV), 1.64% on ``VDD`` (11.5   runs/26
              mV)
=====  =====  ===================================================  ========

Routing layers
--------------

=====  ==================================  ================================================
Level  Signals                             Power
=====  ==================================  ================================================
tile   M2 to M6                            M1 and M2 rails and M5 and M6 straps. The M6
                                           straps are the tile's supply pins.
top    M2 to M7. Over the tiles, M7 and    M1 and M2 rails, M5 to M7 straps, and a mesh of
       the tracks of M4 to M6 that the     2.0 um straps at 6 um pitch on M8 and M9
       tile's abstract leaves free
=====  ==================================  ================================================

M8 and M9 carry only power. Their mesh covers the whole die, so the chip routes no
signal across the block.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed databases of the
top and the tile. Liberty and SPEF come at the SS and FF corners, and each SDC stands
alone, with nothing sourced.

============================  ==========================================================
File                          Content
============================  ==========================================================
``tcb_top.gds``               layout of the block with the twelve tiles merged
``tcb_top.lef``               abstract of the block, for the chip's floorplan and routing
``tcb_tile.lef``              abstract of the tile
``tcb_top_slow.lib``          timing model of the block at SS
``tcb_top_fast.lib``          timing model of the block at FF
``tcb_tile_slow.lib``         timing model of the tile at SS
``tcb_tile_fast.lib``         timing model of the tile at FF
``tcb_top.v``                 netlist of the top, with the tiles as instances
``tcb_tile.v``                netlist of the tile
``tcb_top_slow.spef``         parasitics of the top at SS
``tcb_top_fast.spef``         parasitics of the top at FF
``tcb_tile_slow.spef``        parasitics of the tile at SS
``tcb_tile_fast.spef``        parasitics of the tile at FF
``tcb_top_func.sdc``          constraints of the top in functional mode
``tcb_top_shift.sdc``         constraints of the top in scan shift
``tcb_tile_func.sdc``         constraints of the tile in functional mode
``tcb_tile_shift.sdc``        constraints of the tile in scan shift
============================  ==========================================================

The SRAM macros are the kit's fakeram models. They have no layout, so the GDS holds
empty cells for them, and they have only a typical timing view. The top's SDCs therefore
give the macros 10% of derate against 5% on cells and nets, and timing figures at the
macros are estimates.

Open items
----------

The top's sign-off on runs/26 ran every group but DRC and routing in one run, DRC
in a run of its own, and the routing check in ``make signoff`` from a clean checkout
of ea8efdd. What is open stands in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Figure (runs/26)
   * - Setup and hold
     - setup -28.6 ps at SS on 34 endpoints, clock-gate enables of the slot bits
       (worst from ``u_regs.register_write_data[25]``); hold -5.4 ps at FF on 1
       endpoint, from ``m_axis_tready`` to ``u_result_stream.skid_valid``
   * - Clock tree
     - port registers up to 47.3 ps (TT) and 55.6 ps (FF) from the reference, against
       44.4 ps; SS passes at 39.2 ps
   * - Flat timing
     - the insertion delay, skew and port spread in the table above, and on the flat
       block setup -28.6 ps at SS and hold -0.7 ps at FF in both modes
   * - Electrical
     - slew over the limit on 495 pins at SS (worst 1.169 ns, on the record bus); no
       capacitance pin
   * - Power
     - the idle and quarter-load ratios read 15.4% and 40.5% (at most 15% and 40%)
   * - Routing
     - one marker of the routing check: M4 spacing between ``u_tile_9``'s obstruction
       and ``tile_record[6857]`` at (318.745, 288.252), beside the tile's pin
       ``res_out[593]``, which stands under a pair of the top's M6 supply straps;
       the flow now cuts the M6 straps in windows along the tiles' east and west
       edges (runs/28_edge_windows.rst), and no layout built with them has been
       judged yet (runs/29, built with them, had reached its global route stage)
   * - Not run
     - the full sign-off in one run, the release run and the hand-off views
   * - DRC
     - one marker (V1.S.2) in the 448 windows that sign-off drew of the top's 2,240;
       the flow now routes again every V1 pair under the rule's 23 nm
       (``flow/tcb_top/eco_cuts.tcl``) and ``make checks`` runs the deck's V1 width
       and spacing rules over the whole GDS (``scripts/v1_rules.sh``); neither has
       run on a top layout yet
   * - Clock balance
     - the flow now brings the top's leaves to the late end of the window and pads
       port leaves to 35 ps before the mean, for the port window at FF; runs/29,
       built so, had reached its global route stage (port registers -17.9 to -4.1 ps
       at SS and +5.7 to +31.1 ps at FF from the reference at the tree stage)
