M6 windows along the tiles' chain edges
=======================================

Sign-off's routing check on runs/26's top finds one marker, M4 spacing between the
obstruction of ``u_tile_9`` and the net ``tile_record[6857]`` at (318.745, 288.252),
beside that net's pin ``res_out[593]`` on the tile's east edge; routing the tile-to-tile
nets alone repeats it (runs/27_pin_tracks.rst, trial A). This run finds what closes
that pin in, clears the mark in a trial, and puts the repair into the top's
floorplan stage.

What closes the pin in
----------------------

Read on the tile's ``6_final.odb``: the tile's own wires reach most chain pins along
the pin's track, but some pins (``res_out[590]``, ``[593]`` and ``[598]`` in this
stretch) are reached by a VIA34 whose M4 enclosure runs from 79.801 to 79.841 um in
the tile, past the pin's inner end at 79.824. These are the notches of the
abstract's edge obstruction inside four pins (runs/27). Trial E of runs/27 showed
that such a pin cannot be left along its own M4 track (M4 end-of-line keep-out at
its inner end), so the router leaves it by a VIA45 on the one usable M5 track over
the pins' strip (x 318.780 on ``u_tile_9``).

On trial A's routed database (``pin_wires.py``) the neighbours of this kind all go
on from that via the same way: a short M5 piece, a VIA56, M6 east to 0.1 to 0.2 um
outside the tile, and down to M4 there:

=====================  ===========  ===========================================
Pin of ``u_tile_9``    y (um)       Way out in trial A
=====================  ===========  ===========================================
``res_out[587]``       287.184      VIA45, VIA56 at 318.780; M6 at 287.184 to
                                    318.940; down at 318.924
``res_out[590]``       287.520      VIA45, VIA56; M6 at 287.504 to 318.988;
                                    down at 318.972
``res_out[593]``       287.856      VIA45 at 318.780; M5 down to 287.676; VIA45
                                    there and M4 from 318.757 east on the free
                                    track between two pins: the mark
``res_out[598]``       288.384      VIA45; M5 up to 288.540; VIA56; M6 at 288.528
                                    to 319.036; down at 319.020
=====================  ===========  ===========================================

``straps.py`` lists the top's supply straps there: an M6 VSS strap from 287.649 to
287.937 (x 316.008 to 327.352) and an M6 VDD strap from 288.033 to 288.321 (x 317.035
to 395.832). The top's M6 straps (0.288 um wide, a pair every 5.4 um, ``pdn.tcl``)
run wherever the tiles' abstracts leave M6 free, across the tiles' edges too. Pin
593 stands under that pair: no M6 jog can start at it, and the M5 track over the
strip is taken below by pin 590's way out and above by pin 598's. What is left is
the M4 jog on a free track between two pins, whose VIA45 enclosure (from 318.757)
lies 25 nm from the abstract's M4 obstruction along the edge (to 318.732), where the
router and sign-off flag it.

Trials
------

Both trials use runs/27's ``tile_nets_route.tcl`` on the same top placement (the
``3_place.odb`` of runs/27's rebuild, 5dff423): the 8,316 tile-to-tile nets alone,
the other 70,953 signal nets taken off, the cells left as obstacles.
``KO_ITER`` sets the detailed router's passes (15 if unset, as in the flow).

=====  ==========================================  ==============================  ============================================
Trial  Change                                      Marks after passes              Mark at the end
=====  ==========================================  ==============================  ============================================
G      64 passes instead of 15 (4 threads)         1,143, 400, 295, 1, then 1 or   M5 short of ``tile_record[6857]`` and
                                                   2 to pass 64                    ``tile_record[6862]`` (pin 598's net) at
                                                                                   (318.768, 288.373) to (318.792, 288.491)
H      M6 straps cut from 0.3 um inside to 0.8     1,137, 384, 289, 0              none; 4 passes, 7 min 49 s at 8 threads
       um outside each tile's east and west edge
       (``m6_window.tcl`` through ``KO_PRE``,
       8 threads): 225 strap boxes cut, 154 V5
       and V6 via arrays taken off
=====  ==========================================  ==============================  ============================================

In trial G the router's later passes move the jog up the M5 track into pin 598's way
out; more passes do not find a legal route. In trial H pin 593 leaves by a VIA45 and
a VIA56 at 318.780, M6 on the track at 287.952 to 319.180, and down to M4 at 319.164
(0.35 um outside the tile), the way its neighbours take; pins 590 and 598 keep their
M6 ways out.

The flow's form
---------------

``flow/tcb_top/pdn_edge_windows.tcl`` runs after ``pdngen`` in the floorplan stage
(``POST_PDN_TCL``) and cuts every M6 strap of the top in the windows of trial H
(0.3 um inside to 0.8 um outside each tile's east and west edge, over the tile's
height), with the M5-M6 and M6-M7 via arrays in them; a strap piece left with no via
to M5 or M7 is taken off as well, so that no supply metal floats. On the top's
floorplan it reports 24 windows, 225 straps cut, 154 via arrays taken off and 5
pieces without a via taken off. ``check_power_grid`` on the floorplan before and
after the change (a scratch build, 2 threads) lists the same 844 unconnected M1
shapes on VSS (the standard cells are not placed yet, so it fails the same way on
both) and nothing on VDD: the windows leave no new unconnected supply shape.

The top's tree, routing and repair stages are unchanged; the tile is unchanged.

Layout
------

The top was rebuilt with this flow from its synthesis (the tile's views as in
runs/27, 14 threads), after a7d56ad:

==============================  ==============================================
Stage                           Ended (UTC, 30 to 31 December)
==============================  ==============================================
top synthesis                   23:25 (netlist as before: the config file that
                                names the new script is an input of synthesis)
top floorplan                   23:31 (the windows' report as above)
top placement                   00:08
top tree stage                  00:23
top global route stage          02:48 (hold repair 56 minutes)
top detailed route              started 02:48; 7 passes, 30,614, 4,320, 2,660,
                                60, 9, 9 and 0 violations, the last at about
                                05:15
==============================  ==============================================

The top's first detailed route ends with no router mark; runs/26's first route
(the same flow without the windows) went from 29,776 after its first pass to one
mark, M4 spacing at ``res_out[593]`` of ``u_tile_9``. The session ended after
this route: the repair stage (which routes the whole top again), finish, and
sign-off's routing and DRC checks did not run on it, so ``signoff/pending`` keeps
runs/26's marker until they do.

The global route stage's own figures differ from runs/26's, since the placement
moved with the new grid: no overflow, 1,730,786 um of wire (runs/26: 1,684,719),
last tile column 659.7 ps and rebalance target 609.7 ps (644.5 and 594.5), port
leaves 579.7 to 628.3 ps, 13,406 hold buffers (13,716), and in the flow's view setup
-148.93 ps and hold +4.40 ps after the hold repair (-149.31 and +5.94).
