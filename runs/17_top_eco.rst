Repair on the detailed routes, and the fourth record-path attempt
=================================================================

This record covers the top's repair stage on its detailed routes (``flow/tcb_top/eco.tcl``,
now the ``eco`` stage of ``Makefile.flow``, between ``route`` and ``finish``), applied to
the routed database of runs/16 (flow of 73d0610), and a full run of the record selects
fixed beside the middle tile row, which was stopped after its clock tree.

Record selects fixed beside the middle row (attempt 4)
------------------------------------------------------

The top ran from synthesis with ``flow/tcb_top/record_selects.tcl`` as its
``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` (commit ec9d5fc, 4 threads): the 686 record selects with
a pin on the middle row were placed on the sites of a 4 um lane east of the array
(x 500.96 to 504.96), each at its pin's row, and fixed before global placement. All
stages to the clock tree passed. Cell positions of the accumulator on the two detailed
placements (5th to 95th percentile, um), read by a scratch script:

=========================  ===============================  ===============================
Cells                      runs/16 (selects placed freely)  Selects fixed in the lane
=========================  ===============================  ===============================
record registers (695)     x 400.8 to 549.7                 x 186.0 to 576.0
carry sums (576)           x 506.0 to 562.8, y to 247.6     x 414.8 to 562.0, y to 297.3
adder cells                5,884, y to 241.4                6,424, y to 285.4
=========================  ===============================  ===============================

The fixed selects pulled the record registers, and the carry logic behind them, out of
the east column into the channel and the array's row gaps, and the placement repair
added 540 buffers to the stretched adders. After the tree and its repair, setup stood at
-502.8 ps at ``u_accumulator.write_q[219]`` (52 endpoints, TNS -8,813 ps), against
-263.1 ps at ``scan_out[3]`` (5 endpoints, TNS -1,009 ps) in runs/16, and the tree had
1,147 leaves against 987 with its latest leaf at 747.6 ps against 681.6 ps before the
balance. The run was stopped at the start of global routing, and the hook left the
top's configuration. This is the fourth attempt at the record path's floorplan; the
three region and fence attempts are in runs/16. The record bus's slew and setup are
taken by the repair on the routes below instead.

A global route of runs/16's placement alone (no tree, scratch script, 2 threads) had no
overflow and 1,544,926 um of wire.

Repair stage on the routes
--------------------------

The stage runs in four sessions: the routes' extraction (``eco_parasitics.tcl``), the
stream port registers' clock arrivals at SS and at FF, each in a session with only its
corner loaded (``eco_port_arrivals.tcl``), and the repair with its detailed route
(``eco.tcl``).

Port registers
~~~~~~~~~~~~~~

On the extracted routes of runs/16 the 140 port registers fell into two groups at
every corner (arrivals from the mean of the 140, read by a scratch script with one
corner loaded):

==============================================  =============  =============
Leaves                                          SS             FF
==============================================  =============  =============
ingest gates and their copies (west, 73 regs)   -15 to -20 ps  -25 to -30 ps
west cluster buffers (9 regs)                   -10 to 0 ps    +15 to +20 ps
result port gates (east, 64 regs)               +15 to +20 ps  +25 ps
``clk_cluster_82`` (``skid_valid``)             +20 ps         +29 ps
==============================================  =============  =============

The east branch is mostly wire (``clk_ports_east_27`` drives 39.7 fF of it), the west
mostly cells, so the east comes later at FF than at SS. The repair now reads both
corners' arrivals and gives SLVT delay buffers (17.0 ps at SS, 10.1 ps at FF, as
measured on 200 of the tree's own) to the earliest leaves, a prefix of them at a time,
while the largest distance from the mean over both corners shrinks. One leaf at a time
moved nothing, since a whole edge sits at the extreme. On runs/16 it gave the six
ingest gate leaves three buffers each and three west cluster buffers one each (21 in
all), for a worst distance of 17.6 ps on the measured steps, against 30.3 ps.

Detailed route of the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ====================================
Attempt                                            Result
=================================================  ====================================
runs/15's database, touched nets routed again      stopped after 38 minutes by hand, half-
(runs/16)                                          way through the second pass (10,885)
runs/16's database, touched nets (1,556) routed    ``DRT-1231`` 18 minutes in, 60% through
again, 10 threads                                  the first pass: a pin without an access
                                                   point, the SE pin of
                                                   ``u_accumulator.g_flags[6].group_pending[30]``
as above, with the nets of every cell within 5 um  the same stop at the same pin and point
of a new or changed one (16,157 nets)
every signal wire cleared, guides kept             below
=================================================  ====================================

The router's pin access itself found an access point for every pin (``stdCellPinNoAp =
0``), and a scratch session showed the cells within 3 um of the failing flop at the same
places and masters before and after the repair's legalization, so the stop does not
come from a neighbour. With every wire cleared, the router routes all nets from their
guides, which costs a full detailed route.

The stage's first run on runs/16's database, with every wire cleared, was in the first
pass of its detailed route (10% through, 2,805 violations) when the machine was shut
down; that run and its build folder were lost. The next run of the whole flow, from an
empty build folder, carries the stage (see the next record).

Full sign-off of runs/16's layout (cut off)
-------------------------------------------

``signoff run signoff/tcb_top.toml -j 8 --record`` on runs/16's routed top (flow of
73d0610, no repair on the routes) was also cut off by the machine's shutdown, before
its verdict. Of the checks that had ended, size, corners, power, rtl and macros
passed, and ir failed: the static drop on VSS was 2.04% (14.3 mV, limit 2%) at
``clk_ports_east_27`` (508.086, 103.68), the east port branch's buffer in the channel
between the array and the east column, while VDD passed. That point lies about 35 um
from the nearest VSS bumps (x 515 to 527, y 65 to 77), and a VDD bump group stands
about 20 um from it, so the drop is the far point of the VSS bump pattern over the
accumulator's dense logic. runs/15's layout read 1.85% on VSS. The other checks did
not end, and no report of that run remains.
