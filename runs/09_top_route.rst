Top clock tree and route
========================

The top of commit 87d69f6, placed in runs/08, went through the clock tree and the
routers with the flow of commits 0598c91 to 2ad088b.

Clock tree
----------

The first tree, built with the flow's defaults and with the SRAM clock pins hung on the
nearest register leaf, put the registers at 850 to 1,600 ps and stopped the hold repair
at its buffer limit (RSZ-0060). Four trees were then built from the placed database of
an earlier RTL (86a84e1) and read with placement parasitics, without repair:

================================================  ===================  ===========  ==========
Builder settings                                  Registers, p5 to     Tile clock   Setup,
                                                  p95 (ps)             pins (ps)    hold (ps)
================================================  ===================  ===========  ==========
Defaults, balanced against the tiles' insertion   862 to 994           568 to 659   --
Same, ``-balance_levels``                         862 to 994           568 to 659   --
No balancing, largest buffers every 80 um         585 to 829           447 to 532   -544, -368
As above, gates over 40 sinks split by location   614 to 742           505 to 618   --
================================================  ===================  ===========  ==========

The balanced trees padded the register tree with 169 delay buffers. Splitting the
large clock gates narrowed the registers' spread, and after repair it left 449 setup
endpoints against 1,912 and a hold miss of -193 ps against -299 ps. The flow now splits
the gates, builds without balancing and feeds each SRAM from a buffer of its own, delayed
to its unit's mean register arrival (within -14 to +41 ps).

On the final RTL the tree gives, with placement parasitics at SS:

==========================  =========================
Top registers               508 to 873 ps, p5 to p95 626 to 794 ps
Tile clock pins             517 to 658 ps
Tile registers              about 760 to 950 ps (pins plus the tile's 244 to 289 ps)
SRAM clock pins             681 to 760 ps
Hold buffers after repair   12,702
==========================  =========================

These are estimates from placement parasitics, with the platform's clock wire
resistance, and the routed figures come from the sign-off run. Even so the insertion to
the tile registers is far above 595 ps and the spread over the block far above 100 ps.
The cause is the trunk: the clock enters at the south-west corner and reaches the
root buffer of the tree after about 250 ps through three long-wire buffers, and each
level of the tree then costs 50 to 70 ps. A tree that meets the targets needs a trunk
of its own on the upper layers from the corner to the array's centre, with the tiles
and the columns balanced from there.

Global route
------------

The global router finished with an overflow of 35,341, almost all on the horizontal
layers (M2 14,630, M4 9,107, M6 7,556) and inside the tile array. Most of it lies in
routing cells that straddle the tiles' edges, where each tile has 920 chain pins on M4
at 85 nm spacing on its west and east edges, and in the 10.8 um channels that carry the
broadcast, the resets and the hold buffers. The flow's route step stopped on that
overflow twice (GRT-0116 after its incremental routes), first after the router had spent
its rounds taking the non-default rule off clock nets one batch at a time. The top now
clears those rules before routing and runs a global route step of its own that takes the
overflow to detailed routing.

At global route, with the flow's constraints, the worst setup slack is -483.9 ps
(total -27.3 ns) and the worst hold slack -241.8 ps.

Detailed route
--------------

The router's first pass over that database ended with 134,049 violations, and the
second pass was at 118,124 a fifth of the way through when it was stopped. Routing
that does not converge does not give a GDS worth signing off, so the run ends here: the
top has no GDS and no sign-off run, and flat timing and the power ratios, which read
that run, have not run either.

Scan shift on the global-route netlist
--------------------------------------

``scripts/scan_shift_sim.py tcb_top`` on the netlist written from the global-route
database shifted six of the eight chains correctly (chains 1 and 2 through the tiles,
4 to 6 on ``clk`` and 7 on ``pclk``) and failed on chains 0 and 3, whose ``scan_out`` was
unknown in every cycle. The stitching script had moved each scan port onto a new net
behind its port buffer. On chains 0 and 3 that left a net named ``scan_out[0]`` and
``scan_out[3]`` without the port, which the written netlist reads as the port bit
itself, driven twice. The script now keeps the port on its net and moves the chain to
the new net. That change reaches the top at its next placement, so the fix is not yet
shown on a top netlist. The changed script was run on the tile through placement in a
scratch build, and the scan shift simulation passes on all four chains of that
netlist.

Next
----

The congestion needs a change to the floorplan or the tile, not to the router's
settings. The channels may not grow past 12 um, so horizontal tracks must come from over
the tiles: the tile routes its signals on M1 to M5 and leaves part of M6 to the top,
or the chain pins move so that fewer nets cross the channels. The tree needs a
trunk of its own on the upper layers from the south-west corner to the centre of the
array, with the tiles and both columns balanced from there.
