# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Routed top (runs/24, before its repair stage): tiles in three rows of four, memory columns west and east](runs/24_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

The tile is signed off: `signoff run signoff/tcb_tile.toml` gives `SIGNOFF PASS` on
the tile rebuilt with the new clock tree (aa844cb, runs/16; setup +2.6 ps, hold
+4.5 ps), and the same verdict with the same figures on the tile rebuilt from an empty
build folder on a new machine (7b5d636, runs/18). On that build, `signoff run
signoff/tcb_tile.toml --release` also gives `SIGNOFF PASS tcb_tile: 28 passed`
(runs/19). The tile rebuilt from an empty build folder on another new machine
(runs/24, flow of e9eeb3f) gives the same verdict and figures again.

The top is not signed off. The scheduler's `ENABLE` change (06a251b) and the HB1xp67
delay chains (8415c20) sent the top back to synthesis, and runs/24 lays it out from an
empty build folder (flow of e9eeb3f). Its detailed route ended with one router mark,
and `signoff` without DRC and routing on those routes, before the repair stage, passes
17 groups (lvs, power, gate-level simulation, equivalence, crossings and constraints
among them) and is open on four:

- slack: setup -42.2 ps at SS on 34 clock-gating checks of the accumulator's flag
  gates, hold -38.9 ps at FF (67 endpoints, worst `m_axis_tready` to
  `u_result_stream.skid_valid`);
- electrical: 924 slew pins and 2 capacitance pins at SS, on the record bus;
- clocks: port skew 48.9, 62.3 and 70.0 ps at SS, TT and FF against 44.4 ps;
- ir: VSS 2.172% against 2%.

On the same routes the power ratios read 15.5% idle and 40.6% at quarter load
(runs/20: 20.0% and 43.7%; limits 15% and 40%), and the flat timing, now run in both
modes, reads the same worst hold in the shift mode as in the functional mode
(-36.0 ps at FF), insertion 716.4 ps and block skew 165.7 / 191.3 ps. The repair stage
on these routes (808 design and 128 hold buffers, most of the design buffers BUFx12f
and BUFx16f) did not converge in its detailed route and was stopped: 29,310
violations after three passes, 89% of them in the channel east of the tile array that
the record bus crosses, where 440 of its 1,247 new cells stand and the touched nets'
incremental global routes take no account of the other nets (runs/24). The repaired
layout and its sign-off are open.

The rest of this section is of the RTL before 06a251b. Its latest layout (runs/20)
keeps the detailed routes of runs/18 (an empty build folder, flow of 7b5d636) and has
been through the repair stage
on its extracted routes again (`flow/tcb_top/eco.tcl` of b788716: port registers
balanced against the clock's reference arrival, slew and capacitance, setup with 8 ps
and hold with 10 ps of margin, and a new detailed route, which ended with two marks).
It is timed with the func constraints of 8b1b597, in which the record's bank and row
registers join the two-cycle record capture. Sign-off on this layout (runs/20, all
groups but design, bench, coverage and mutants, which read only the RTL and the bench
and passed on them in runs/19, and DRC and routing: DRC alone ran for over 2.5 hours
on runs/19's layout without ending) passes size, structure, placement, equivalence, crossings, grid, macros,
parasitics, corners, rtl, gate-level simulation, constraints, exceptions, sdc, power
and clocks (the port registers lie within the window at SS, TT and FF;
`signoff/pending` now holds runs/24's figures), and is open on:

- slack: setup -52.3 ps at SS on 20 clock-gating checks of the accumulator's flag
  gates (TT and FF pass; hold passes at every corner with each tile as its Liberty
  view, where runs/19 read -4.4 ps at SS and -6.6 ps at FF, while the flat timing of
  the same layout, `scripts/flat_timing.py`, reads hold -1.4 ps at FF across the tile
  boundary). The record bus, -420.8 ps in runs/19, passes;
- electrical: 745 slew pins at SS on the record bus, no capacitance pin;
- lvs: one short on M5 between two record nets at the edge of `u_tile_9`, one of the
  detailed route's two last marks (lvs passes on runs/21 and on runs/24 before its
  repair stage, and `signoff/pending`, which follows the latest sign-off, has no lvs
  row).

Two changes have landed since runs/20:

- the repair stage (9469f84) now estimates the nets that it makes from their
  placement, where runs/20 timed them with no wire, balances the port registers to
  both the reference (sign-off's 44.4 ps) and their own mean (the plan's 25 ps), and
  routes the whole block globally before its detailed route. Run again on runs/18's
  routes (runs/21), its `repair_design` put in 810 buffers against 373, but the
  layout came out worse than runs/20's: sign-off (same groups as runs/20) reads setup
  -251.0 ps at SS (519 endpoints), hold -101.9 to -122.8 ps at SS, TT and FF, and
  1,021 slew and 5 capacitance pins at SS, and the port registers fall outside
  their window at TT and FF (49.2 and 57.2 ps against 44.4) and the VSS drop reads
  2.056% (at most 2%; flat timing at SS: block skew 237.9 ps), while lvs now passes (the detailed route
  left one spacing mark at a pin of `u_tile_9`, on the net that had runs/20's short).
  The cause is the new global route of the whole block, which ended with 477
  overflows and gave every net new guides after a repair timed on runs/18's routes
  (runs/21). Since 9c3da27 the stage keeps the first global route of every net that
  it leaves alone and routes only the touched nets again, incrementally (2,849 nets,
  no overflow, in a trial on runs/18's routes that stopped before the detailed route;
  runs/22). runs/20 stays the better layout of that RTL, and its figures below stand
  as its best;
- the top's clock tree (27fdc2b, 8d73c96): delay chains mostly of HB4xp67 cells, and
  region trees and feeders of BUFx8 in place of BUFx24, for the power ratios. At the
  tree stage of runs/18's placement the clock cells above the gates fall from 22.0 to
  11.5 mW (placement estimates, SS) with the leaves in the same window (runs/21,
  doc/plan.rst, "Delay cells and the tree's power"). In the clean-checkout build
  (runs/23, the same placement) the global route ends with no overflow, and after
  its rebalance, which adds 1,308 delay cells where runs/18's added 277, the clock
  cells above the gates read 13.64 mW against runs/18's 22.45 mW (SS, placement
  estimates). Its detailed route ended with one router mark (runs/23); that build
  was lost with its machine, and the tree's routed power reports are those of runs/24
  above, with the HB1xp67 chains.

The record bus runs from the east tile column's `res_out` to the accumulator's
selects, and its routes go round the crowded channel east of the array. The repair
stage sizes its repeaters with no wire, and repeaters cut from the routed slews
(`flow/tcb_top/eco_repeaters.tcl`) stalled the incremental global route for over an
hour, so the slew misses stay (runs/20); the floorplan of the record path is the open
fix. Insertion delay is also still over its limit: flat timing on this layout puts
the tile registers at up to 678.5 ps against 595 ps and the block skew at 138.2 ps
(SS) and 166.5 ps (FF) against 100 ps, and the plan's clocking budget (doc/plan.rst)
shows where. The port registers' spread about their own mean, which the plan holds to
25 ps, now reads 26.4 ps at FF. Static IR drop passes (VSS 1.93%, VDD 1.71%, limit 2%).
The power ratios fail on this layout (idle 20.0%, quarter load 43.7%, against 15% and
40%): the clock trees take 30.3 mW when idle, most of it the top's tree (runs/20).

`signoff/pending` lists every open item with its figure, and runs/16 records what
each attempt of this round gave. The RTL is frozen at commit 87d69f6 (doc/plan.rst,
"RTL freeze"), with two later changes that sign-off reports asked for, b44588e and
c7ad324, and one that a failing bench case asked for, 06a251b (an `ENABLE` write that
sets the bit of a busy slot waits until the busy bit clears). The top's layouts up to
runs/23 are of the RTL before 06a251b. Figures name the run and the commit of their
sources.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | routed and extracted: +2.6 ps setup, +4.5 ps hold | `signoff`, runs/16 (aa844cb) |
| Core clock, top, routed | 888.9 ps at SS | extracted: -204.6 ps setup at SS (95 endpoints), -5.3 ps at TT; hold passes at SS, -30.4 ps at TT and -66.5 ps at FF (48 endpoints) | `signoff`, runs/15 (3d8c78a) |
| Core clock, top, fifth run | 888.9 ps at SS | extracted, partial sign-off: setup -279.1 ps at SS (21 endpoints), -81.3 ps at TT; hold -23.7 ps at FF (157 endpoints), -10.6 ps at TT | `signoff --only slack,clocks,electrical,size`, runs/16 (73d0610) |
| Core clock, top, after the repair stage | 888.9 ps at SS | extracted, full sign-off: setup -420.8 ps at SS (8 endpoints), -193.5 ps at TT, -50.3 ps at FF; hold -4.4 ps at SS (2 endpoints), -6.6 ps at FF (29 endpoints) | `signoff`, runs/19 (flow of 7b5d636) |
| Core clock, top, second repair stage | 888.9 ps at SS | extracted, sign-off without DRC and routing: setup -52.3 ps at SS (20 clock-gating endpoints), passes at TT and FF; hold passes at SS, TT and FF with the tiles as Liberty views, and reads -1.4 ps at FF across the tile boundary in the flat timing (`scripts/flat_timing.py`) | `signoff --only ...`, runs/20 (routes of runs/18, repair stage and constraints of b788716) |
| Core clock, top, present RTL, before the repair stage | 888.9 ps at SS | extracted, sign-off without DRC and routing: setup -42.2 ps at SS (34 clock-gating endpoints); hold -38.9 ps at FF (67 endpoints), -1.3 ps at TT; flat timing hold -36.0 ps at FF in both modes | `signoff --only ...` and `scripts/flat_timing.py`, runs/24 (e9eeb3f) |
| Core clock, top, third repair stage | 888.9 ps at SS | extracted, sign-off without DRC and routing: setup -251.0 ps at SS (519 endpoints), -95.1 ps at TT, -9.6 ps at FF; hold -101.9 / -115.7 / -122.8 ps at SS / TT / FF | `signoff --only ...`, runs/21 (routes of runs/18, repair stage of 9469f84) |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` (c7ad324) |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` (c7ad324) |
| SLVT share | at most 32% | tile 12.5%, top 4.5%, block 10.9% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.2%, block 97.5% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Tile start utilization | 58% | 57.3% | `scripts/utilization.py`, runs/07 |
| Plain channels between tiles | at most 12 um | 10 um between columns; the two row channels (25.9 and 23.8 um) hold the clock spine and 12,452 and 436 top cells (22% and 1% of their area) | `flow/tcb_top/macros.tcl`; placement of runs/16 (73d0610) |
| Static IR drop | 1% tile, 2% top | tile 0.38%; top 1.93% (VSS) and 1.71% (VDD), fed under the 50 um bumps (passes, runs/19 and runs/20; runs/16's layout read 2.04% on VSS before the repair stage) | `signoff`, runs/07, runs/20 (b788716), runs/19 (flow of 7b5d636), runs/17 |
| Top cells | 55,000 | 54,446 at sign-off, buffers and ties aside (passes) | `signoff --only size` on runs/15's layout (3d8c78a) |
| Insertion delay, skew | 595 ps, 100 ps | extracted, flat, top of runs/24 before its repair stage: tile registers up to 716.4 ps at SS, block skew 165.7 ps (SS) and 191.3 ps (FF), port registers 14.4 and 33.4 ps from their mean; top of runs/20: tile registers up to 678.5 ps at SS, block skew 138.2 ps (SS) and 166.5 ps (FF), port registers 13.8 ps (SS) and 26.4 ps (FF, at most 25) from their own mean; runs/19: 678.3 ps, 137.5 and 166.2 ps, 14.6 and 15.3 ps | `scripts/flat_timing.py`, runs/24 (e9eeb3f), runs/20 (b788716); runs/19 (flow of 7b5d636) |
| Idle and quarter-load power | 15% and 40% of full | block (top and 12 tiles) on the top of runs/24 before its repair stage: 15.5% and 40.6% (159.30, 64.67 and 24.73 mW of standard cells; fails by about 1 mW); on the top of runs/20: 20.0% and 43.7% (168.15, 73.53 and 33.57 mW of standard cells; fails, the top's clock tree takes most of the idle power); runs/15: 11.4% and 37.2% | `scripts/power_ratio.py`, runs/24 (e9eeb3f), runs/20 (b788716); runs/15 (3d8c78a) |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| full run | `SIGNOFF PASS` (aa844cb, runs/16; again from an empty build folder, 7b5d636, runs/18; `--release` on that build, runs/19) | `SIGNOFF FAIL` on the layout of 3d8c78a (runs/15): 23 checks pass, DRC, LVS and mutants among them; slack, clocks, electrical and size failed, and routing and IR drop only for their stale pending rows; size passes on the same layout under the corrected limit of 55,000 |
| coverage | 100% lines, 100% branches | 99.5% lines, 98.6% branches (c7ad324; the same on the RTL of 06a251b with the bench of 7cb65a4) |
| partial run, fifth top | -- | 73d0610 (runs/16): size passes; slack, clocks (port registers at FF only) and electrical open |
| full run, repaired top | -- | flow of 7b5d636 (runs/19): slack, clocks (port registers at SS and FF) and electrical (718 slew pins) open; the other groups in the Status section pass |
| run without DRC and routing, second repair stage | -- | b788716 on the routes of runs/18 (runs/20): slack (setup at SS on 20 gating checks), electrical (745 slew pins) and lvs (one short) open; clocks passes; the other groups in the Status section pass |
| run without DRC and routing, third repair stage | -- | 9469f84 on the routes of runs/18 (runs/21): slack (setup -251.0 ps at SS, hold at every corner), electrical (1,021 slew and 5 capacitance pins) clocks (port skew at TT and FF) and IR drop (VSS 2.056%) fail or are open; lvs passes; size, structure, placement, equivalence, crossings, parasitics, corners, grid, power, rtl, macros, gate-level simulation, constraints, exceptions and sdc pass |
| run without DRC and routing, present RTL, before the repair stage | -- | e9eeb3f (runs/24): slack, electrical (924 slew, 2 capacitance pins), clocks (port skew at every corner) and IR drop (VSS 2.172%) open; lvs, size, structure, placement, equivalence, crossings, parasitics, corners, grid, power, rtl, macros, gate-level simulation, constraints, exceptions and sdc pass |
| mutants | 29 of 30, 16 of 20 | 26 of 30, 18 of 20 (c7ad324, runs/15; again on the RTL of 06a251b with the bench of 7cb65a4); the six survivors are those of runs/11, which change no port |

The project's own checks (`make checks`) on the top of runs/20 (b788716): the scan
shift simulation passes on every chain of both levels, the four-state simulation
passes at both levels, and the cell shares and utilization pass. Flat timing and the power ratios fail
(see the table above). `scripts/power_ratio.py` also splits each run's power by group:
at full load (runs/20) 87.3 mW in the tiles' logic, 9.7 mW in the top's logic, 71.1 mW
in the clock trees of both levels and 70.0 mW in the SRAMs at the specification's
figures (runs/15, before the present clock tree: 87.4, 9.9, 41.5 and 70.0 mW).

## Tools

The project needs the tools of this machine's image: Yosys with `read_slang`,
Verilator 5, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), KLayout, Python 3.11, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model self-test, `signoff` lock, design, bench, mutants and coverage at both levels, `signoff --early` at both levels (the top on its synthesis against the tile's placed views), the tile's flow through placement and the floorplan check |
| `make vectors` | regenerates every file in `tests/cases/` from the model |
| `make flow-tcb_tile-place`, `make flow-tcb_top-place` | flow of one level up to placement; `-synth`, `-floorplan`, `-cts`, `-route`, `-finish` for the other stages, and `-groute` for the top's global route with its clock rebalance and repair |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at each level, the project's own checks (`make checks`) and the hand-off views with their read-back; it fails if any part fails |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC by mode), and their read-back with OpenSTA and KLayout |
| `make checks` | the project's own checks: four-state, scan shift, cell shares, flat timing (functional and shift constraints, SS and FF), power ratios, utilization |

Build output goes to `build/`, which may be a link to a cache folder.

A `make signoff` from an empty build folder takes longer than a working day: the
tile about 2 h 10 min to its views (runs/18), the top about 3 h 40 min to its
detailed route, the detailed route and the repair stage (which routes the block again)
about 2 h 30 min each, and the top's sign-off another hour without DRC, which alone
has run for over 2.5 hours at the top. Each flow stage leaves a stamp holding the
hash of its inputs' content (`build/flow/LEVEL/stamps/`), so a `make signoff` that
is stopped goes on from the last stage that ended when it is started again on the
same build folder, and a stage runs again only when the content of its inputs
changes.
