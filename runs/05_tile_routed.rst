Tile detailed route
===================

The third run of the tile's route trials went on through detailed routing and the
flow's finishing step, in the same scratch copy of the build.

The router closed with no violation after its repair passes::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report, with the router's extracted parasitics at both corners,
reads::

    finish report_wns            wns max -36.60
    finish report_tns            tns max -141.04
    finish setup_violation_count setup violation count 11
    finish hold_violation_count  hold violation count 7

The worst setup path is still the output port ``ctx_out[3]``, whose flop drives the
east edge through 267 ps of the period. Register-to-register paths keep 35.9 ps
(``u_context.spacing`` to ``u_replica.replica_negate``). The worst hold path starts
at the input ``bc_start``.

Not done in this run: the GDS (the merge step needs the flow's KLayout technology file,
which the scratch copy did not have), the tile's views from the routed database, and
the ``signoff`` run on it. The output-port misses point at the chain stage: its flops
should stand at the east edge, next to their pins, for example by a placement region
for the context and record stages.
