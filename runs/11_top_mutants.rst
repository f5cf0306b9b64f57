Top mutants that survive
========================

``signoff run signoff/tcb_top.toml --only mutants`` on the RTL of 87d69f6 with the bench
of e26b878 (eleven runs, ``contention`` added) catches 26 of 30 mutants of the full
draw and 18 of 20 of the control draw. Six set aside by the command's own rule are not
counted. The ``contention`` run killed the two claim hold-off mutants of the
accumulator, which every earlier run let pass, but the six survivors of the draw stay.

Each survivor was followed through the RTL, and every output port of the top was
written on every ``clk`` and ``pclk`` edge in all eleven runs, with and without each
mutant, in a scratch copy of the bench. All 66 mutant traces matched the trace
without a mutant, while a caught mutant (12) changed its trace. Two scratch cases, core
resets in mid-traffic across all twelve tiles and APB reads of the code memories
during passes, changed nothing either, apart from the APB wait noted for 92. No test
was added for these six, because the specification lets none of them be seen.

===  ===============================================  =======================================================
#    Mutant                                           Why the ports do not change
===  ===============================================  =======================================================
5    ``beat_first`` resets to 1 (tile 11)             The datapath clock gate is shut after reset, so the 1
                                                      waits for the next pass load. The stray
                                                      ``accumulate_first`` comes 12 cycles before the pass's
                                                      own, which reloads the sums and restarts the record
                                                      timer, so the record is unchanged.
7    ``row_write`` of the sample buffer inverted      Each row is written one cycle late and the last row is
                                                      written again with the data it holds. No read reaches
                                                      a row within 60 cycles of its write.
13   code rate bit 26 inverted at its register (tile  The inverted bit also feeds the register's hold path,
     3)                                               so it flips on each of the 7 datapath clocks between a
                                                      pass load and its use, an odd number, and is read back
                                                      unchanged.
25   sample buffer read on the falling edge           Address and enable come from rising-edge flops, reads
                                                      are two cycles apart and the output is sampled at the
                                                      second rising edge, so it changes half a cycle earlier
                                                      with no one sampling it.
91   ``record_shift`` resets to 1 (tile 1)            In the first cycle after reset tile 1 copies tile 0's
                                                      record stage, whose valid bit is 0, and the accumulator
                                                      takes only valid records.
92   ``fetch_enable`` stuck at 1                      The code memories are also read for invalid contexts,
                                                      whose windows the tiles ignore. An APB access to a code
                                                      memory can then wait a few ``pclk`` cycles longer, with
                                                      the same data, and the specification sets no APB
                                                      latency.
===  ===============================================  =======================================================

These are listed as weaknesses of the mutant measure, not of the bench: 92 costs macro
read power that no check measures, and 25 would matter only to a reader that sampled
the buffer on the falling edge.
