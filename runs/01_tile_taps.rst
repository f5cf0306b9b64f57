Tile size and the number of taps
================================

The tile was synthesized once for each legal tap count before any layout, to set
``TAPS`` nearest the planned 21,000 cells a tile. The run used Yosys (``read_slang``,
``synth -flatten`` with the Kogge-Stone adder map, ``dfflibmap``, ``abc -D 889``) on
the RVT and LVT SS libraries with the flow's list of cells not to use, and counted
with ``stat -liberty``. It was a trial outside the flow, so its netlists carry no scan
flops and no repair buffers.

=====  ======  =====  ===========
TAPS   Cells   Flops  Area (um2)
=====  ======  =====  ===========
6      17,474  2,930  2,629
8      20,518  3,290  3,060
10     23,895  3,650  3,508
=====  ======  =====  ===========

Eight taps come nearest 21,000 cells, so ``TAPS`` stays at 8. A pass then gives 36
chunk sums and a result is 13 beats.

The same trial put 3,232 of the 3,290 flops (98.2%) behind the tile's two clock gates.
The 58 others are the reset and input registers, the strobe registers and three
small counters that must run while the datapath is gated.

A timing trial on these netlists (repair_design only, ideal clock, no wires) missed
888.9 ps by 233 ps with the plain ``abc`` mapping, which builds the 32-bit NCO adds as
ripple chains, and by 48 ps with the flow's speed script, in the correlator beat sums.
Placed timing in the flow decides the next step.
