Top sign-off, first full run
============================

The top of runs/10 (flow of f2f3a30, RTL of 87d69f6) was taken through the finish
stage to GDS, with the signed-off tile's GDS merged in, and ``make signoff-tcb_top``
ran ``signoff run signoff/tcb_top.toml --record`` on it with 14 cores. This record was
written while the run's later checks were still going. Slack, routing, antenna, power
and IR drop had not reported. The checks that had ended:

===========  ======  ========================================================================
Check        Result  What it found
===========  ======  ========================================================================
lock         PASS
design       PASS
bench        PASS    15 of 15, with the ``contention`` run
coverage     PASS
mutants      PASS    26 of 30 and 18 of 20 (runs/11)
gatesim      PASS
equiv, rtl   PASS
lvs          PASS
drc          PASS    in 36 minutes, although the router reported 422 M5 end-of-line marks
placement    PASS
grid         PASS
corners      PASS
macros       PASS
sdc          PASS
exceptions   PASS
constrained  PASS
structure    FAIL    ``paddr[1:0]`` and ``pprot`` unread, as the interface says; listed since
crossings    FAIL    90 APB and reset crossings without entries; entries added since
clocks       FAIL    result-stream port registers 247 ps after the mean (at most 44 ps);
                     clock-pin slew 272 ps at TT on 1,653 pins (at most 60 ps)
electrical   FAIL    2,772 pins over the slew limit, worst 2.54 ns on the ``scan_en`` tree;
                     77 over the capacitance limit
===========  ======  ========================================================================

The timing reports of the run read, with extracted parasitics, a worst setup slack of
-1,657 ps at SS, from ``u_result_stream.prefetch_valid`` to the inputs of the
accumulator's bank SRAMs, and a worst hold slack of -458.7 ps at SS and -386.5 ps at FF
between flag registers of ``u_accumulator.g_flags``. The extracted clock puts the
top's registers at a mean of 741 ps at SS, and the result stream's port registers at
989 ps. The tree was balanced on placement estimates with the M5 clock wire, and the
route stage has no timing repair, so neither the skew nor the hold buffers were checked
against extracted wires before sign-off.

With the new entries, ``signoff run --only crossings,structure`` passes structure and
fails crossings on one item: the first stage of the busy flag's synchronizer in
``u_apb`` is fed by logic on two bits of ``u_regs.state``, which can glitch. That is an
RTL fault found after the freeze, and it is open.

Next: a tree balanced on global-route parasitics, timing repair at global route, buffer
sizing on ``scan_en``, one leaf buffer under each clock gate with more than about 16
registers, and R9's matched branch for the port registers.
