Tile through placement
======================

The first flow run took the tile from RTL to detailed placement with scan flops
swapped in, four chains stitched by location, both clock gates, the 5% derates and
the clock uncertainty in the constraints. Synthesis used the speed mapping with plain
adders (``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``) and LVT, RVT and SLVT
cells.

======================  =============================================
Synthesized cells       25,429 (``synth_stat.txt``)
Outline                 75.6 x 75.6 um, 73.44 um of rows each way
Floorplan utilization   64.2% with scan flops (59.8% before the swap)
Placed setup, SS        worst slack +39.43 ps, TNS 0
Hold before the tree    31 endpoints
Chains                  823, 824, 823 and 824 flops
======================  =============================================

Report lines (``3_detailed_place.rpt``)::

    worst slack max 39.43
    tns max 0.00
    hold violation count 31

The synthesized tile is 24% larger than the trial count of the tile's record of taps
(20,518 cells), because the speed mapping and the timing repair add cells. The tap
count stays at 8, the figure the trial synthesis decided.

The outline had been sized on the netlist before the scan swap, so the floorplan
started at 64% and not at the specified 58%. The utilization script found it, and the
outline grew to 79.92 um for the next run.

.. image:: tile_placed.png
