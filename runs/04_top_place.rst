Top through placement
=====================

The first flow run of the top took its RTL, the twelve tile instances (as the tile's
abstract and timing views, written from the tile's placed database) and the 17 macros
to detailed placement, on an outline of 673.6 x 291.6 um with the macro placement of
the plan: the sample buffer and context memories at the south-west, the code memories
above them, the tiles in three rows of four with 10 and 10.8 um channels, and the
accumulator banks face to face in the east column.

Size
----

=========================  ========
Synthesized cells          61,167
Flip-flops                 11,109
Clock gates                79
=========================  ========

That is four times the plan's estimate of 16,000 cells for the top's logic, and above
the 48,000 that sign-off allows for the specification's planned 32,000. The flops
explain most of it: seven bits for each of the 480 slots (enable, generation, busy,
the accumulator's copy of the generation, open, pending and overrun), and the
accumulator's 1,024-bit read and write registers beside its 696-bit record capture.
The size check stays open, with the cause, in the pending list.

Timing
------

The flow's own report is led by paths from ``scan_en``, which the flow leaves free
(worst slack -466 ps). Read again with the functional constraints, in which
``scan_en`` is held at 0, at SS with placement parasitics and ideal clocks, the worst
slack is -375.7 ps and the total -314 ns. Every path worse than -60 ps starts in the
accumulator's record register:

=======  =====  ==================================================================
Slack    Ends   Endpoints and start
=======  =====  ==================================================================
-375.7   16     ``overrun_count`` from ``record_q``
-370.2   975    per-slot flags from ``record_q``
-220.0   72     accumulator macro pins from ``record_q``
-200.5   10     result stream claim and scan from ``record_q``
-170.7   186    ``record_q`` from ``record_take`` (the capture enable)
-125.9   15     ``write_q`` from the add stage
-52.4    1      ``m_axis_tvalid`` from ``m_axis_tready``
-51.7    210    per-slot flags from the core reset
=======  =====  ==================================================================

The record's slot number selects among 480 flag bits and feeds a saturating counter in
the same cycle, and the capture enable crosses the die from the west column to 696
flops. The fix is to split the decision over two stages and to register the capture
enable at the east column, in the RTL.

The tile's placed views gave the top a tile of 75.6 um; the tile has since grown to
79.92 um, and the top's outline to 691.2 x 291.6 um, for the next run.

.. image:: top_placed.png
