Routing trials at the tile pin ``res_out[593]`` of ``u_tile_9``
==============================================================

Sign-off's routing check on runs/26's top finds one marker: M4 spacing between the
obstruction of ``u_tile_9`` and the net ``tile_record[6857]`` at (318.745, 288.252),
beside that net's pin ``res_out[593]`` on the tile's east edge (runs/26_tile_trunk.rst,
"Routing check"). This run tries four repairs on the tile-to-tile nets alone, before
any change of the flow. None removes the mark, and the flow is unchanged: the
layout and figures of runs/26 stand.

Database
--------

Both levels were built again from an empty build folder with the committed files of
5dff423 (RTL of 06a251b, flow of a004f8a), the tile with 8 threads to its views and
the top with 14 through placement and its tree stage. The top's global route stage
was stopped once the trials below had answered, so this run has no routed top.

The trials read the top's ``3_place.odb``. ``runs/27_pin_tracks/tile_nets_route.tcl``
keeps the 8,316 nets that join tile pins only, takes off the other 70,953 signal
nets, leaves every cell in place as an obstacle, and runs the global route and the
detailed route (15 passes, 4 threads, about 15 minutes a trial). ``marks.py`` lists
the router's marks by type and those within 0.3 um of a tile's east or west edge;
``wires.py`` prints a net's wires, and ``narrow_obstruction.tcl`` (trial F) is
sourced ahead of routing through ``KO_PRE``.

Supply via stack beside the pin
-------------------------------

runs/26's record read the box of the channel's M2-to-M5 via stack at (325.32 to
325.44, 287.797 to 287.843) as an M4 pad of 0.120 by 0.046 um. The stack's vias, read
from the same database, are VIA23 (M2 0.100 by 0.018, M3 0.090 by 0.028), VIA34 (M3
0.080 by 0.034, M4 0.092 by 0.024) and VIA45 (M4 0.104 by 0.024, M5 0.120 by 0.046):
the 0.120 by 0.046 box is the VIA45's M5 enclosure, and the M4 pads are 24 nm tall,
minimum width, so the kit's 72 nm wide-metal spacing does not apply to them. Trials C
and D below take the channel stacks off and still end with the mark at this pin.

Trials
------

An M4 keep-out (``pin_keepouts.tcl``) is an M4 obstruction on a free track between two
neighbouring M4 pins of a tile, over the pins' x span and 24 nm clear of each pin,
in place while the detailed router runs: 16,896 of them between the 22,080 M4 pins
of the twelve tiles. The router's pin access found an access point for every tile
pin with them (``#macroNoAp = 0``).

=====  =========  ===============================  =====================  ==============================================
Trial  Keep-outs  Channel supply via stacks        Marks after passes     Mark at the end
                                                   1, 2, 3, 4, last
=====  =========  ===============================  =====================  ==============================================
A      no         as built                         1,143, 400, 295, 1, 1  M4 spacing, ``tile_record[6857]`` and
                                                                          ``u_tile_9``, (318.732, 287.664) to
                                                                          (318.757, 287.688)
B      yes        as built                         1,770, 391, 59, 1, 1   M5 short, ``tile_record[6854]`` and
                                                                          ``tile_record[6857]``, (318.768, 287.477)
                                                                          to (318.792, 287.565)
C      no         taken off (14,628 VIA23, VIA34   775, 175, 69, 1, 1     M4 spacing, ``tile_record[6857]`` and
                  and VIA45 within 12 um of a                             ``u_tile_9``, (318.732, 288.000) to
                  tile's east or west edge, inside                        (318.757, 288.024)
                  the tile rows)
D      yes        taken off, as in C               612, 162, 80, 3, 1     M5 short, as in B, to (318.792, 287.555)
E      M5 only    as built                         1,801, 1,017, 907,     594 marks, M4 end-of-line keep-out at the
                                                   594, 594               west end of 33 east-edge pins of each of the
                                                                          nine tiles with an east neighbour
=====  =========  ===============================  =====================  ==============================================

Trial E obstructs, instead of M4, the one M5 track over each tile's edge strip
(0.036 um inside the east edge and 0.012 um inside the west edge, the tile's whole
height), so that no VIA45 lands on the strip and every pin is left on M4 along its
own track. A trial with both kinds of keep-out was stopped after its first pass
(2,537 marks).

Trial F narrows the tile's edge obstruction (next section).

Trial A repeats the failure of the full layout on the nets of the tile chain alone:
the same net at the same pin, 0.59 um lower than sign-off's marker on runs/26.

In every trial the route of ``tile_record[6857]`` leaves the pin ``res_out[593]``
(318.720 to 318.816, 287.856 to 287.880) by a VIA45 on the pin's strip at x 318.780
and jogs on M5 and on a neighbouring M4 track inside the tile's outline, beside the
abstract's M4 obstruction (318.697 to 318.732, and to 318.737 inside this pin). In
trial C, with no stack in the channel, it runs on M4 along its own track from
318.912 to ``u_tile_10``'s pin, yet still leaves ``u_tile_9``'s pin by the via, an M5
jog to the track at 288.012 and M4 from 318.768 to 318.936 on that track. With the
keep-outs (B, D) the jog moves to M5 down the pins' strip, where it shorts with the
M5 of ``tile_record[6854]``, whose pin ``res_out[590]`` is another of the four pins
that the tile's own wires reach into.

The tile's obstruction along its east edge
-------------------------------------------

The abstract obstructs M4 along the east edge with one rectangle, 79.801 to 79.836
um in the tile (318.697 to 318.732 on ``u_tile_9``), from 1.008 to 78.936 um: 35 nm
wide. The top's M5 track over the pins' strip is at 318.780, and a VIA45 there has
its M4 enclosure from 318.757, 25 nm from the obstruction, more than M4's 24 nm
minimum spacing. Every mark of trials A and C spans that 25 nm gap, and sign-off's
marker on runs/26 (x 318.745) stands in the middle of such a gap: each is a via or jog on a track between two pins, and the router counts
it as M4 spacing; at 35 nm the rectangle is wider than the 25 nm above which M4's
spacing table asks 72 nm.

Trial F (``narrow_obstruction.tcl``, as trial A otherwise) cut that rectangle to 24
nm (79.812 to 79.836) in the tile's master before routing. Its passes (1,143, 400,
295, 1) and its one mark, at (318.732, 287.664) to (318.757, 287.688), are those of
trial A. So the obstruction's width is not what the router judges there: either it
holds an obstruction to the wide-metal spacing whatever its width (the kit's
technology file sets ``USEMINSPACING OBS OFF``), or the edit did not reach it; which
of the two was not found.

Findings
--------

- The M4 keep-outs move the mark from M4 spacing to an M5 short of the same net at
  the same pin; they repair nothing and did not enter the flow.
- The channel's supply via stacks are not the cause: with them taken off, the net
  crosses the channel on its own track and the mark stays at the pin.
- The mark follows the way the router leaves this pin: by a via on the pin's strip,
  not along its own track out of the tile, and a via or jog there on a track between
  pins lies 25 nm from the abstract's M4 obstruction, which the router flags. Why
  it takes that way at this pin alone was not found.
- Leaving every pin on its own M4 track (trial E) breaks M4's end-of-line keep-out
  against the obstruction at 297 pins, so the strip cannot simply be closed to vias
  from the top.
- Narrowing the obstruction to 24 nm (trial F) changes nothing. Untried: an
  abstract whose edge obstruction stands back further from the pins' strip (at least
  72 nm from the M4 enclosure of a VIA45 on the M5 track over it), which needs the
  tile's views written again and the top laid out again.

``signoff/pending`` keeps the routing check's marker on runs/26 with its figure.
