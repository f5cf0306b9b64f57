# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Routed top (runs/25, after its repair stage): tiles in three rows of four, memory columns west and east](runs/25_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

Figures below are of runs/25: both levels built from an empty build folder with the
RTL of 06a251b and the flow of 1de6a5e. The run record is runs/25_repair_guides.rst.

The flow at this commit differs from 1de6a5e in the top's clock tree and repair stage
(a004f8a: a trunk of its own for the tile pins, port registers in clusters of their
own and balanced to 10 ps before the registers' mean, leaf rounds repeated on fresh
arrivals, region delay at the feeders' far end, SRAM lead at most 90 ps, and slew and
capacitance repaired again after the timing repairs). Its layout (runs/26,
runs/26_tile_trunk.rst) has reached the detailed route (one router mark): tile column 644.5 ps against
716.2 ps on the global routes, no overflow, hold +5.9 ps at FF in the flow's view.
Rebuilt from an empty build folder, it repeated every one of those figures. On its
detailed routes the repair stage measured the port registers at +10.6 to +38.3 ps from
the clock reference at SS and +39.3 to +63.3 ps at FF (at most 44.4), 25 to 30 ps
later than the tree stage had estimated. Its repair stage, finish and sign-off had not
ended at this commit, so none of the figures below is of it yet.

The tile is signed off: `signoff run signoff/tcb_tile.toml` gives `SIGNOFF PASS
tcb_tile: 28 passed` (setup +2.6 ps, hold +4.5 ps at 888.9 ps, 11.126 mW) on the tile
rebuilt from an empty build folder at bf45a9a (runs/26_tile_trunk.rst), the same
figures as runs/16, runs/18, runs/24 and runs/25 (27 checks then); `--release` gave `SIGNOFF PASS`
on runs/18's build (runs/19).

The top is not signed off. It is routed and repaired on its extracted routes (the
repair stage's detailed route ends with one router mark). `signoff` without DRC and
routing on that layout passes 17 groups (lock, size, placement, equivalence, structure, crossings, grid,
parasitics, corners, lvs, exceptions, constraints, sdc, macros, rtl, power and
gate-level simulation) and is open on four:

- slack: setup -41.8 ps at SS on 20 endpoints, SRAM write-data pins of the
  accumulator's banks (worst `u_accumulator.write_overflow[4]` to
  `g_bank[1].g_macro[0].u_sram` `wd_in[93]`), whose macro views are typical only
  and carry twice the derate; hold -8.8 ps at FF on 3 endpoints, worst
  `m_axis_tready` to `u_result_stream.skid_valid`, in both modes;
- electrical: 501 slew pins at SS (473 at TT, 474 at FF), worst 1.269 ns at
  `u_accumulator.record_q[457]` on the record bus, and one capacitance pin
  (24.4 fF against 23.0);
- clocks: port skew 52.2 ps at TT and 60.5 ps at FF against 44.4 ps (SS passes),
  `u_ingest.row_write` latest; 48 and 76 of 140 port registers over;
- ir: static VSS drop 2.187% against 2%, 15.3 mV at the clock feeder `clk_feed_82`.

DRC and routing were not run to the end on this layout. `signoff`'s DRC cuts the
top into 448 windows of 13 to 20 minutes each on this machine (6 windows in 48
minutes at `-j 2`, runs/26), more than a session can hold, so it stands in
`signoff/pending` as a `tool:` row, with the detailed router's own check (one mark)
standing in; the routing check's strips took 15 to 20 minutes each. The project's flat timing and power ratios on it:

- flat timing (`scripts/flat_timing.py`, both netlists with their SPEF): functional
  mode setup -41.8 ps at SS, hold +11.4 ps at SS and -4.5 ps at FF; tile registers
  up to 717.7 ps at SS (at most 595); block skew 170.8 ps (SS) and 195.9 ps (FF)
  against 100; port registers within 10.9 ps (SS) and 30.8 ps (FF) of their mean
  (at most 25); shift mode setup +827.0 ps and hold +11.4 ps at SS, setup +1,341.4 ps and hold -4.5 ps at FF;

- power ratios (`scripts/power_ratio.py`, standard cells of the top and twelve
  tiles at TT on the bench's activity): idle 15.5% and quarter load 40.6% of full
  load (159.51, 64.77 and 24.76 mW) against 15% and 40%, about 0.8 and 1.0 mW over;
  the clock trees take 21.5 mW of the idle run.

The port registers' clock is the open cause behind the port skew and the hold miss
at `skid_valid`: the tree pads the port leaves to the latest of them, and the
latest leaf (`clk_cluster_1`) also clocks two other registers, so the repair stage
may not take its delay cells out (runs/25). The record bus's slew misses follow its
routes round the channel east of the tile array. `signoff/pending` lists every open
item with its figure.

The RTL is frozen at commit 87d69f6 (doc/plan.rst, "RTL freeze"), with later
changes that sign-off reports or failing bench cases asked for: b44588e, c7ad324 and
06a251b (an `ENABLE` write that sets the bit of a busy slot waits until the busy bit
clears).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | routed and extracted: +2.6 ps setup, +4.5 ps hold | `signoff`, runs/25 (as runs/16) |
| Core clock, top | 888.9 ps at SS | extracted, after the repair stage, sign-off without DRC and routing: setup -41.8 ps at SS (20 SRAM write-data endpoints); hold -8.8 ps at FF (3 endpoints) with the tiles as Liberty views; flat timing reads hold -4.5 ps at FF | `signoff --only ...` and `scripts/flat_timing.py`, runs/25 |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` (c7ad324) |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` (c7ad324) |
| SLVT share | at most 32% | tile 12.5%, top 4.5%, block 10.9% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.2%, block 97.5% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Tile start utilization | 58% | 57.3% | `scripts/utilization.py`, runs/07 |
| Plain channels between tiles | at most 12 um | 10 um between columns; the two row channels (25.9 and 23.8 um) hold the clock spine and 12,452 and 436 top cells (22% and 1% of their area) | `flow/tcb_top/macros.tcl`; placement of runs/16 (73d0610) |
| Static IR drop | 1% tile, 2% top | tile 0.38%; top 2.187% on VSS at `clk_feed_82` (fails; VDD passes) | `signoff`, runs/07, runs/25 |
| Top cells | 55,000 | 54,446 at sign-off, buffers and ties aside (passes) | `signoff --only size` on runs/15's layout (3d8c78a); size passes on runs/25 |
| Insertion delay, skew | 595 ps, 100 ps | extracted, flat, top of runs/25: tile registers up to 717.7 ps at SS and 534.0 ps at FF, block skew 170.8 ps (SS) and 195.9 ps (FF), port registers 10.9 and 30.8 ps from their mean (at most 25) | `scripts/flat_timing.py`, runs/25 |
| Idle and quarter-load power | 15% and 40% of full | block (top and 12 tiles) on the top of runs/25: 15.5% and 40.6% (159.51, 64.77 and 24.76 mW of standard cells; fails by about 1 mW) | `scripts/power_ratio.py`, runs/25 |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| full run | `SIGNOFF PASS` (runs/16, runs/18, runs/24, runs/25; `--release` on runs/18's build, runs/19) | not run on the present layout; on runs/15's layout (3d8c78a) `SIGNOFF FAIL` with DRC, LVS and mutants passing |
| run without DRC and routing | -- | runs/25 (1de6a5e): slack, electrical, clocks (port skew at TT and FF) and IR drop (VSS 2.187%) open; the other groups listed above pass |
| coverage | 100% lines, 100% branches | 99.5% lines, 98.6% branches (RTL of 06a251b, bench of 7cb65a4) |
| mutants | 29 of 30, 16 of 20 | 26 of 30, 18 of 20 (RTL of 06a251b, bench of 7cb65a4); the six survivors are those of runs/11, which change no port |

Not run on runs/25's layout: DRC and routing at the top, the full `signoff run` of
the top, the hand-off views (`make views views-check`) and the project's checks
other than flat timing and power ratios. On runs/20's top (earlier RTL) the scan
shift simulation passed on every chain of both levels, the four-state simulation
passed at both levels, and the cell shares and utilization passed.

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

A `make signoff` from an empty build folder takes most of a working day on a
15-core machine (runs/25): the tile about an hour to its views, the top about 3 h 10
min to its detailed route, the repair stage (which routes the block again) about 2 h
10 min and its finish 6 min, and the top's sign-off about 35 minutes without DRC,
which alone has run for over 2.5 hours at the top. Each flow stage leaves a stamp holding the
hash of its inputs' content (`build/flow/LEVEL/stamps/`), so a `make signoff` that
is stopped goes on from the last stage that ended when it is started again on the
same build folder, and a stage runs again only when the content of its inputs
changes.
