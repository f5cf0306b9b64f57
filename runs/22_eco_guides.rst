Repair stage: guides of the untouched nets kept
===============================================

runs/21 routed the whole block globally after the repair stage's changes, which gave
every net a new guide (477 overflows, where runs/18's route had none) and undid what
the repair had timed on runs/18's routes. This run finds how the stage can route only
the nets that it touched, with every other net on its first guide. All trials ran on
runs/18's routed database (``5_3_fillcell.odb`` with its SPEF) in ORFS sessions of
the top with 6 threads, and stopped before the detailed route; none of them was
routed in detail or signed off.

The repair itself is that of 9469f84 (the first part of ``flow/tcb_top/eco.tcl`` up to
the list of touched nets). It gave the same figures as in runs/21: port balance 38.7 ps
from the reference and 19.8 ps from the port registers' own mean on the measured steps
(six delay buffers in, ``clk_balance_676`` out), 1,012 slew and 8 capacitance misses
found, 810 buffers and 272 resized cells; 33 setup endpoints, 11 buffers and 26 resized
cells; 398 hold endpoints and 437 hold buffers. After legalization 2,848 nets are
touched (new, with changed pins, or on a new, moved or resized cell).

What the routed database holds
------------------------------

Of 102,411 signal nets, 101,200 carry guides in ``5_3_fillcell.odb`` (the others have
fewer than two pins) and 101,200 carry wires: the guides of the first global route
stay in the database after the detailed route.

Trials
------

======================================================  =================================================
Trial                                                   Result
======================================================  =================================================
Incremental route opened ahead of the repair (runs/20   stopped in the setup repair with ``GRT-0703``
way), new nets estimated from placement (runs/21)       (runs/21's first try)
Opened after the repair, touched nets' guides cleared,  ``rerouting 0 nets``: nothing routed, 2,848 nets
each touched net's first pin disconnected and joined    left without a guide
again
As above, ``grt::add_net_to_route`` on each             no net routed
Guides written and read back (``write_guides``,         routes loaded (99,617 nets), ``rerouting 0 nets``
``read_guides``), 2,604 cells moved 54 nm and back
Cells moved 20 um and back after the route opened       ``rerouting 637 nets``; 2,290 nets kept a
(placeholder guides on the unguided nets)               placeholder guide
One placed cell of each touched net set 20 um aside     ``rerouting 4,837 nets``, every net guided, no
before the route opens, put back after it               overflow; the route opened without the other
                                                        nets' guides (an unguided net stops them loading)
As above, with placeholder guides so that every guide   ``GRT-0183`` (heap underflow in the 3D maze) on
loads                                                   ``u_accumulator.take_record[318]``, an untouched
                                                        net on a cell that was set aside
Final form: the stage's own repair, then one cell of    ``rerouting 2,849 nets``, every net guided, 0
each touched net set aside, a changed cell where there  overflow, 121,081 um of new global route; 1,563
is one                                                  cells set aside; about 12 minutes in all
As the final form, with placeholder guides              ``GRT-0183`` on ``row_record[1398]``, a record
                                                        net
======================================================  =================================================

The cause of the first results is in the router: at the end of an incremental
route it reroutes a dirty net only when its pins stand on other grid positions than
the ones it saved when the net was marked (``pinPositionsChanged`` in the global
router), and it saves them when the route opens. A change made before the route
opens is therefore invisible to it, and a move there and back is no change. The
router loads the database's guides when it opens only if every net with two pins or
more has one.

Result
------

``flow/tcb_top/eco.tcl`` takes the final form: after the repair and its legalization it
clears every signal wire (the detailed route's DRT-1231 stops of runs/17 stay the
reason), sets one placed cell of each touched net 20 um aside (a new, moved or resized
cell where the net has one), opens the incremental route, puts the cells back, and
closes the route with ``-allow_congestion``; it then checks that every net with two
pins or more has a guide, and stops if one has none. The touched nets are routed
without the other nets' usage, since their guides cannot be loaded while new nets
have none, and loading them with placeholders stops the router in its maze
(``GRT-0183``). The detailed route, which sees every net's guide and no wire, then
settles the crowding.

Not run
-------

The detailed route, sign-off and flat timing of this form were not run here; the
stage runs next in the clean-checkout build (runs/23), on the top with the clock tree
of 8d73c96.
