# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Routed top (runs/26, after its repair stage): tiles in three rows of four, memory columns west and east](runs/26_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

Figures below are of runs/26: both levels built from an empty build folder with the
RTL of 06a251b and the flow of a004f8a, at eab8ed2 (the flow has changed since: see the end of this
section). The run record
is runs/26_tile_trunk.rst. Its top clock tree has a trunk of its own for the tile
pins, port registers in clusters of their own balanced to 10 ps before the
registers' mean, leaf rounds repeated on fresh arrivals, region delay at the feeders'
far end and an SRAM lead of at most 90 ps, and its repair stage repairs slew and
capacitance again after the timing repairs.

The tile is signed off: `signoff run signoff/tcb_tile.toml` gives `SIGNOFF PASS
tcb_tile: 27 passed` (setup +2.6 ps, hold +4.5 ps at 888.9 ps, 11.126 mW) on the tile
rebuilt from an empty build folder at 1aa4d06 (runs/29_port_reference.rst), the same
figures as runs/16, runs/18 and runs/24 to runs/26; `--release` gave `SIGNOFF PASS`
on runs/18's build (runs/19).

The top is not signed off. It is routed and repaired on its extracted routes (the
repair stage's detailed route ends with one router mark). `signoff` without DRC and
routing on that layout passes 17 groups (lock, size, placement, equivalence,
structure, crossings, grid, parasitics, corners, lvs, exceptions, constraints, sdc,
macros, rtl, power and gate-level simulation) and the static drop (VSS 1.871%, VDD
1.641%), and is open on three:

- slack: setup -28.6 ps at SS on 34 endpoints (TNS -405.9 ps), worst
  `u_regs.register_write_data[25]` to the enable of a slot-bit clock-gate copy,
  `u_scheduler.u_slot_bits.u_enable_gate.u_icg_copy62`; hold -5.4 ps at FF on one
  endpoint, `m_axis_tready` to `u_result_stream.skid_valid`, in both modes;
- electrical: 495 slew pins at SS (483 at TT, 481 at FF), worst 1.169 ns on the
  record bus; no capacitance pin;
- clocks: port skew 39.2 ps at SS (passes), 47.3 ps at TT and 55.6 ps at FF against
  44.4 ps; 33 and 83 of 140 port registers over.

`signoff`'s routing check on this layout (in `make signoff` from a clean checkout
of ea8efdd) finds one marker: M4 spacing between `u_tile_9`'s obstruction and the
net `tile_record[6857]` at (318.745, 288.252), beside that net's pin `res_out[593]`
on the tile's east edge, where the repair stage's detailed route also ends with its
one mark. The tile's own via reaches that pin past its inner end, so the router
leaves it by a via on the pins' strip; the pin stands under a pair of the top's M6
supply straps, which close the M6 way out that its neighbours take, and its M4 jog
lies 25 nm from the abstract's obstruction along the edge. Routing the tile-to-tile
nets alone on the top's placement repeats the mark, and with the M6 straps cut in
windows along the tiles' east and west edges it ends with none
(runs/28_edge_windows.rst). `signoff`'s DRC ran on the layout (448 of the die's
2,240 windows, its own draw, 49 minutes at `-j 8`) and finds one marker, V1.S.2 at (79.16, 127.61), which stays open in `signoff/pending` too. The project's flat timing and power ratios on it:

- flat timing (`scripts/flat_timing.py`, both netlists with their SPEF): functional
  mode setup -28.6 ps at SS, hold +21.1 ps at SS and -0.7 ps at FF; tile registers
  up to 642.8 ps at SS (at most 595); block skew 142.8 ps (SS) and 163.5 ps (FF)
  against 100; port registers within 17.2 ps (SS) and 10.6 ps (FF) of their mean
  (at most 25, passes); shift mode setup +852.5 ps and hold +21.1 ps at SS, setup
  +1,364.1 ps and hold -0.7 ps at FF;
- power ratios (`scripts/power_ratio.py`, standard cells of the top and twelve
  tiles at TT on the bench's activity): idle 15.4% and quarter load 40.5% of full
  load (159.16, 64.49 and 24.53 mW) against 15% and 40%, about 0.6 and 0.8 mW over;
  the clock trees take 21.2 mW of the idle run.

The port registers' clock is the open cause behind the port skew and the hold miss
at `skid_valid`: the port branches are BUFx24 every 150 um of clock wire, whose delay
does not shrink at FF as the delay chains of the other leaves do, so the branch-fed
port registers gain 25 to 30 ps on the reference from SS to FF, and on the routes
every port leaf came 25 to 30 ps later than the tree stage had estimated
(runs/26_tile_trunk.rst, with two tree-stage trials). The record bus's slew misses
follow its routes round the channel east of the tile array. `signoff/pending` lists
every open item with its figure.

The flow at HEAD differs from runs/26's by three repairs, none of them judged by
sign-off yet: the top's M6 supply straps are cut in windows along the tiles' east and
west edges (a7d56ad; with them the tile-to-tile nets routed alone end with no mark,
runs/28_edge_windows.rst); the clock balance brings the top's leaves up to the late
end of the window rather than 50 ps before it, so that the reference of the port
budgets stands later against the port branches, and pads port leaves to 35 ps before
the mean (1aa4d06); and a stage after the repair stage routes again every V1 cut
pair closer than the deck's 23 nm corner to corner (V1.S.2), which the router's
technology LEF does not know (1c07086). The top built with all three from an empty
build folder (runs/29_port_reference.rst, RTL of 06a251b) reached its global route:
tree-stage target 631.4 ps, port registers -17.9 to -4.1 ps (SS) and +5.7 to +31.1 ps
(FF) from the reference on placement estimates (runs/26: -18.1 to +22.4 and +13.4 to
+31.8), 2,100 hold buffers at the tree stage; on the global routes the tile column at
659.9 ps, the top's leaves at 635.8 to 705.7 ps after the rebalance (1,408 delay
cells), the port leaves 16.6 to 30.7 ps before the registers' mean, setup -77.2 ps
in the flow's view before hold repair (runs/26: -149.3 ps after it). Its hold repair,
detailed route, repair stage, cut stage, finish and sign-off had not run when these
figures were written, so the figures above stay runs/26's.

The RTL is frozen at commit 87d69f6 (doc/plan.rst, "RTL freeze"), with later
changes that sign-off reports or failing bench cases asked for: b44588e, c7ad324 and
06a251b (an `ENABLE` write that sets the bit of a busy slot waits until the busy bit
clears).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | routed and extracted: +2.6 ps setup, +4.5 ps hold | `signoff`, runs/26 (as runs/16) |
| Core clock, top | 888.9 ps at SS | extracted, after the repair stage, sign-off without DRC and routing: setup -28.6 ps at SS (34 endpoints); hold -5.4 ps at FF (1 endpoint) with the tiles as Liberty views; flat timing reads hold -0.7 ps at FF | `signoff --only ...` and `scripts/flat_timing.py`, runs/26 |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` (c7ad324) |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` (c7ad324) |
| SLVT share | at most 32% | tile 12.5%, top 4.5%, block 10.9% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.2%, block 97.5% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Tile start utilization | 58% | 57.3% | `scripts/utilization.py`, runs/07 |
| Plain channels between tiles | at most 12 um | 10 um between columns; the two row channels (25.9 and 23.8 um) hold the clock spine and 12,452 and 436 top cells (22% and 1% of their area) | `flow/tcb_top/macros.tcl`; placement of runs/16 (73d0610) |
| Static IR drop | 1% tile, 2% top | tile 0.38%; top 1.871% on VSS at the ingest buffer's SRAM and 1.641% on VDD (passes) | `signoff`, runs/07, runs/26 |
| Top cells | 55,000 | 54,446 at sign-off, buffers and ties aside (passes) | `signoff --only size` on runs/15's layout (3d8c78a); size passes on runs/26 |
| Insertion delay, skew | 595 ps, 100 ps | extracted, flat, top of runs/26: tile registers up to 642.8 ps at SS and 472.4 ps at FF, block skew 142.8 ps (SS) and 163.5 ps (FF), port registers 17.2 and 10.6 ps from their mean (at most 25) | `scripts/flat_timing.py`, runs/26 |
| Idle and quarter-load power | 15% and 40% of full | block (top and 12 tiles) on the top of runs/26: 15.4% and 40.5% (159.16, 64.49 and 24.53 mW of standard cells; fails by under 1 mW) | `scripts/power_ratio.py`, runs/26 |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| full run | `SIGNOFF PASS` (runs/16, runs/18, runs/24, runs/25, runs/26; `--release` on runs/18's build, runs/19) | not run on the present layout as one run (runs/26: the groups above in one run, DRC in a run of its own with one marker); on runs/15's layout (3d8c78a) `SIGNOFF FAIL` with DRC, LVS and mutants passing |
| run without DRC and routing | -- | runs/26 (a004f8a): slack, electrical and clocks (port skew at TT and FF) open; the other groups listed above pass, IR drop among them |
| coverage | 100% lines, 100% branches | 99.5% lines, 98.6% branches (RTL of 06a251b, bench of 7cb65a4) |
| mutants | 29 of 30, 16 of 20 | 26 of 30, 18 of 20 (RTL of 06a251b, bench of 7cb65a4); the six survivors are those of runs/11, which change no port |

Not run here on runs/26's layout: the full `signoff run` of the top in one piece
(its routing check, above, ran in `make signoff` from a clean checkout), the hand-off views (`make views views-check`) and the project's checks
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
| `make test` | the test command of CI: model self-test, `signoff` lock, design, bench, mutants and coverage at both levels, `signoff --early` at both levels (the top on its synthesis against the tile's placed views), the tile's flow through placement and the floorplan check, and the V1 rule check on its two cases |
| `make vectors` | regenerates every file in `tests/cases/` from the model |
| `make flow-tcb_tile-place`, `make flow-tcb_top-place` | flow of one level up to placement; `-synth`, `-floorplan`, `-cts`, `-route`, `-finish` for the other stages, and `-groute` for the top's global route with its clock rebalance and repair, `-eco` for its repair on the detailed routes and `-cuts` for its V1 cut pairs |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at each level, the project's own checks (`make checks`) and the hand-off views with their read-back; it fails if any part fails |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC by mode), and their read-back with OpenSTA and KLayout |
| `make checks` | the project's own checks: four-state, scan shift, cell shares, flat timing (functional and shift constraints, SS and FF), power ratios, utilization, and the kit deck's V1 rules over the whole top GDS (`scripts/v1_rules.sh`; sign-off's drc draws windows of the die) |

Build output goes to `build/`, which may be a link to a cache folder.

A `make signoff` from an empty build folder takes most of a working day on a
15-core machine (runs/26): the tile 52 minutes to its views, the top 2 h 52 min to
its detailed route, the repair stage (which routes the block again) 1 h 09 min and its
finish 13 min, and the top's sign-off about 40 minutes without DRC and routing, and
sign-off's DRC at the top 49 minutes at `-j 8`. Each flow stage leaves a stamp holding the
hash of its inputs' content (`build/flow/LEVEL/stamps/`), so a `make signoff` that
is stopped goes on from the last stage that ended when it is started again on the
same build folder, and a stage runs again only when the content of its inputs
changes.
