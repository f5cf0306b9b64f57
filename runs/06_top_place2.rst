Top through placement, second run
=================================

The second top run took the re-pipelined accumulator (commit e974d1e) and the grown
tile of 79.92 um to detailed placement, on an outline of 691.2 x 291.6 um (2.37:1),
with the rows stepped by 86.4 um so that every channel is 10.8 um or narrower. The
flow times ``scan_en`` at the shift period, so its report now shows functional paths.

========================================  ==========================================
Cells (no taps, no macros)                64,928
Flops, clock gates                        11,182, 80
Flops behind a clock gate                 95.3%
SLVT share                                4.1%
Setup at SS, worst slack and total        -261.8 ps, -33.8 ns, 1,371 endpoints
Hold before the tree                      -14.1 ps
``signoff --early``, ``check_floorplan``    pass
========================================  ==========================================

The decision stage no longer leads: the worst path now runs from the record word to
the generation decision (1,083 ps against 821 ps), and about 400 ps of it is three
long wires between the record register and the flag logic. The failing groups:

======================================================  =========  =======
Path                                                    Endpoints  Worst
======================================================  =========  =======
accumulator add stage, ``carry_sums`` to ``write_q``    85         -258 ps
accumulator ``take_row`` to ``record_q``                154        -181 ps
core reset synchronizer to the scheduler's slot bits    about 900  -55 ps
result stream claim to the accumulator's pending flags  168        -47 ps
======================================================  =========  =======

The next RTL step splits the 20-bit add from its saturation, places the record
register and the flag logic together (or adds a register stage between them), and
gives each unit its own registered copy of the core reset. The run went 46 minutes in
placement alone.

.. image:: top_placed.png
