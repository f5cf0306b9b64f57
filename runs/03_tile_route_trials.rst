Tile clock tree and global route
================================

Three runs took the placed tile on through the clock tree to global routing. They ran
in a scratch copy of the build, started from the database of the tile's placement
record, with the project's hook scripts.

First run: congestion at the chain pins
---------------------------------------

Global routing stopped with ``GRT-0116`` after 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              136049         95060           69.87%             7 /  1 / 254
    M3              195953        116402           59.40%             1 / 12 / 421
    M4              150213         94851           63.14%            10 /  1 / 544
    M5              144601         25966           17.96%             2 / 10 / 547
    M6               92408         40036           43.33%             5 /  1 / 193
    Total           719224        372315           51.77%            25 / 25 / 1959

The congestion report put 443 of the overflowing cells in the south-east corner (x
from 50 to 75 um, y from 0 to 20 um). That is where the 224 ``ctx_out`` pins stood
together on the east edge, next to the context stage and its copy registers. Hold
repair after the tree had also added about 4,500 buffers (27,086 to 31,579 cells),
most of them on the chain inputs, whose minimum input delay was 0.

Fixes for the next run:

- The context pins are spread among the record pins along each edge, one context bit
  to about three record bits.
- The minimum input delay of the tile's inputs is 25 ps. Every input is driven
  straight from a register, whose fastest clock-to-output at FF is 28.8 ps. The flat
  timing of the bank checks hold across the boundary again.

Second run: scan enable against the functional period
-----------------------------------------------------

With those fixes global routing had no overflow, but repair after the tree ran on a
path from ``scan_en`` to the test enable of the chain clock gate (-256.7 ps). The flow
leaves ``scan_en`` free so that its net is buffered, and so timed it against the
888.9 ps period. ``scan_en`` changes only in scan shift, whose clock is 5 ns, so the
flow now gives paths from ``scan_en`` five cycles for setup and keeps their hold
check. Sign-off times them in the shift mode. The run was stopped.

Third run: the tile at 58%
--------------------------

The outline grew to 79.92 um (77.76 um of rows), which puts the netlist with its scan
flops at 58%. Global routing then finished clean::

    Total           808258        319037           39.47%             0 /  0 /  0

and the report after global route reads::

    global route report_wns      wns max -33.02
    global route report_tns      tns max -33.02
    global route hold_violation_count   hold violation count 0

The one failing endpoint is the output port ``ctx_out[3]``, whose flop-to-pin path
has 30% of the period (267 ps). Register-to-register paths had 57.8 ps to spare. The
tile has 30,067 cells after hold repair. Detailed routing of this database was started
at the end of the session; its result is not recorded here.

======  ===================================  ========  ========  =======  ========  ======
Run     Stage                                WNS (ps)  TNS (ps)  Hold     Overflow  Cells
======  ===================================  ========  ========  =======  ========  ======
first   global route, stopped (GRT-0116)     --        --        --       1,959     31,579
second  stopped in repair after the tree     --        --        --       0         --
third   global route                         -33.02    -33.02    0 viol.  0         30,067
======  ===================================  ========  ========  =======  ========  ======
