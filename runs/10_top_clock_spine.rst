Top clock spine and channel blockages
====================================

The top of commit 87d69f6 (RTL), placed again with the stitching script of 4c3fa59,
went through a clock tree placed by script and then through global routing, with the
flow of commits 5724b10 and later.

Clock tree
----------

The builder's tree of runs/09 spent about 250 ps on its trunk and then four levels of
about 50 ps each that stayed within a few micrometres of each other, so the registers
sat at 508 to 873 ps. The new tree is placed by ``flow/tcb_top/clock_spine.tcl``: a
spine of BUFx24 buffers along the channel between tile rows 0 and 1, a symmetric tile
tree from its centre, and sixteen register regions, each fed from the nearest spine
buffer. The builder grows only the region trees. ``clock_balance.tcl`` then pads
every leaf to the late end of the block, the SRAM clocks are set 40 ps ahead of their
units' registers, and the top's own scan chains are reordered by clock leaf.

Four trials on the placed database of runs/08 showed where the time and the hold
buffers went. All figures are at SS with placement parasitics and the M5 clock wire.

============================================  ===============  ============  ============
Trial                                         Leaves before    Registers     Hold buffers
                                              balance (ps)     after (ps)    after repair
============================================  ===============  ============  ============
runs/09 tree                                  --               508 to 873    17,037
Spine, builder also under every clock gate    336 to 755       684 to 842    --
Spine, builder on the regions only            293 to 700       595 to 737    9,165
Same, chains reordered by clock leaf          293 to 700       595 to 737    4,959
============================================  ===============  ============  ============

With every leaf padded one by one, the first trial used 6,556 delay buffers. Padding
each shared node of the tree first brought that to about 1,100.

In the flow the tree gives, at SS with placement parasitics:

==========================  ==============================================
Top registers               602 to 724 ps, p5 to p95 646 to 687 ps
Tile clock pins             368 to 410 ps (tile registers about 612 to 699)
SRAM clock pins             609 to 643 ps
Delay buffers               1,077
Hold buffers after repair   3,588
==========================  ==============================================

Before the reordering, 4,430 of 9,165 hold buffers were on scan links, since a chain
stitched by location crosses clock leaves at about every second link. After it, the
three ``clk`` chains cross leaves 134, 174 and 170 times.

The insertion to the tile registers is still about 100 ps over 595 ps in this estimate.
The late end of the block is the accumulator in the east column, about 840 um of
wire from the clock pin, and everything else is padded to it.

Global route
------------

With the new tree the global route still overflowed by 33,633 (M2 12,154, M4 9,549,
M6 7,800, M3 3,536), while the layers were used at 17% overall. Of that overflow
10,943 horizontal and 3,799 vertical lay inside the tiles, where the capacity below M7
is 0. The nets behind it were short ones along the channels: the placer had put
accumulator and scheduler logic into the 10.8 um channels between the tiles, for
example ``u_accumulator.return_slot[0]`` at (380.7, 101.1) in the channel between rows
0 and 1, and its nets ran along the channel and spilled into the tiles. Only 41 nets
run from the west of the array to its east.

Two placements then kept the logic out of the array with soft placement blockages,
and neither was routed:

==============================================  ==========================================
Blockage                                        Placed worst setup (ideal clocks, SS)
==============================================  ==========================================
none (the placement above)                      -37.7 ps on 87d69f6 in runs/08
the five channels between tiles                 -1,134 ps, ``u_result_stream.claim_index``
                                                to ``u_accumulator.result_overrun``
the whole span of the array, margins included   -978 ps, ``u_broadcast.record_window`` to
                                                ``u_accumulator.read_row``
==============================================  ==========================================

With the channels blocked, the slot flags went to the margins above and below the
array, and with the whole array blocked, logic whose inputs come from both columns
went to one of them. The worst paths crossed the die two or three times through
long-wire buffers. The RTL was retimed for a placement in which that logic sits between
the columns, so the logic stays where the placer puts it.

The capacity comes from the tiles instead. Their abstract had blocked M1 to M6 whole.
It now keeps the tile's own shapes on M4, M5 and M6, each grown by one pitch, and
blocks the other layers whole. That leaves about 50% of M4, 90% of M5 and 67% of M6
over each tile to the top (areas of the grown shapes over the tile's area), with
42,520 rectangles in a 2 MB LEF. The router also gets 30 rounds in place of 5.

With the new abstract and the unblocked placement, the tree put 2,915 hold buffers and
the global route converged in its 30 rounds (1 h 23 min on 10 threads):

=====  ===========  ===========
Layer  runs/09      This run
=====  ===========  ===========
M2     14,630       17
M3     --           18
M4     9,107        55
M5     --           216
M6     7,556        497
M7     --           67
Total  35,341       870
=====  ===========  ===========

The router's overflow after 10 rounds was 6,611 and after 20 rounds 834. The flow's own
timing at global route reads -2,294 ps setup and -436.6 ps hold. The flow times the
scan ports and ``scan_en`` at the functional period, so that shift paths get their hold
repair, and after the tree its worst setup endpoint was ``scan_out[3]`` (-230 ps). The
paths behind the global-route figures were not read; sign-off times each mode on its
own.

Detailed routing ran its 15 passes in 1 h 19 min on 10 threads. The violations fell
from 32,995 after the first pass to 4,767, 3,263, 492 and 429, and stayed at 422 from
the eighth pass on. All 422 are end-of-line keep-out violations on M5
(``Lef58EolKeepOut``); where they lie, and whether they sit at the tiles' grown M5
obstructions, was not read before the finish stage was started.
