Top through placement, third run
================================

The third top run placed the RTL of commit 87d69f6 on the same outline and macro
placement as runs/06, with the tile's views written from its signed-off database.
Two rounds of RTL changes came between, each taken from the paths of runs/06:

- The add stage keeps the raw 20-bit totals and an overflow bit each, and saturates
  between the write register and the macros. The adds are carry-select modules kept as
  their own level of hierarchy, since synthesis of the flattened top slowed a
  carry-select add written inline back to 570 ps.
- The record capture is a two-cycle path: each row holds its record, and the broadcast
  a ``record_window``, over the take cycle and the next, which the accumulator asserts in
  simulation and the SDC names as a multicycle of two.
- The decision registers three bits per group of 32 slots next to the flags, and takes
  the OR over the groups in the next cycle.
- The stream registers the claim's decoded slot, bank and row, and every unit takes its
  own registered copy of the core reset, kept through synthesis.

The top bench, the mutants (26 of 30 and 18 of 20) and coverage (99.5% of lines, 98.6%
of branches) pass on this RTL.

======================================  ============  ============  ============
At SS, placement parasitics, ideal      runs/06       86a84e1       87d69f6
clocks
======================================  ============  ============  ============
Worst setup slack                       -261.8 ps     -103.6 ps     -37.7 ps
Total negative slack                    -33.8 ns      -5.2 ns       -0.97 ns
Failing endpoints                       1,371         74            25
Synthesized cells                       61,167        59,487        60,642
======================================  ============  ============  ============

The placed worst slack is within 5% of the period (-44 ps). The 25 endpoints left are
address and enable pins of the accumulator macros, reached from the stream's claim
through the bank port arbitration and about 150 um of wire along each bank. The size
stays above the limit of 48,000 cells.

.. image:: top_placed.png
