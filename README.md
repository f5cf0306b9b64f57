# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Routed top (runs/14): tiles in three rows of four, memory columns west and east](runs/top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

The tile is signed off: `signoff run signoff/tcb_tile.toml` gives `SIGNOFF PASS` on
commit e26b878, with the stitching script of 4c3fa59 (runs/07 for the layout,
runs/signoff.csv for the figures). The top is not signed off. Its latest layout is
the third routed top (flow of 8d5a785, runs/14): 21.6 um channels between the tile
rows, where 10.8 um had made the global router detour the clock spine and the
tiles' nets, and a clock tree balanced again on the global routes. On it `signoff run
signoff/tcb_top.toml` gives setup -189.8 ps at SS (221 endpoints; -1,657.2 ps on the
first routed top, runs/12) and hold -67.8 ps at FF (1,200 endpoints). Crossings, LVS,
equivalence, bench, coverage, gate-level simulation, power and the other checks listed
in runs/14 pass; slack, clocks (port spread 54.4 ps, clock-pin slew 113 ps), electrical
(1,208 slew pins), size (54,248 cells) and IR drop (6.87% at the south-west register
file) fail, and routing fails on the 624 violations that detailed routing left
(runs/14). DRC passes. The run ends in `SIGNOFF FAIL` with 22 checks passed; it also
failed crossings, only because a pending row for it was still listed (the check passes
on this layout, and the row has since been removed). `signoff/pending` lists
every open item with its figure. The RTL is frozen at commit 87d69f6 (doc/plan.rst,
"RTL freeze"), with one later change that a sign-off report asked for (b44588e, the
busy flag's crossing), which the third routed top includes. Figures name the run and
the commit of their sources.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | routed and extracted: +27.1 ps setup, +2.9 ps hold | runs/signoff.csv, e26b878 |
| Core clock, top, placed | within 44 ps (5%) | -37.7 ps, 25 endpoints | runs/08, 87d69f6 |
| Core clock, top, routed | 888.9 ps at SS | extracted: -189.8 ps setup at SS, hold -9.8 ps at SS and -67.8 ps at FF | runs/14, 8d5a785 |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` |
| SLVT share | at most 32% | tile 12.5%, top 5.3%, block 11.2% | `scripts/cell_shares.py` on the routed tile and the third routed top (runs/14, 8d5a785) |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.1%, block 97.5% | `scripts/cell_shares.py`, runs/14 (8d5a785) |
| Tile start utilization | 58% | 57.3% | `scripts/utilization.py`, runs/07 |
| Static IR drop | 1% tile, 2% top | tile 0.38%; top 6.87% (VSS) and 6.40% (VDD) at the south-west register file with 50 um bumps | `signoff`, runs/07 and runs/14 (8d5a785) |
| Top cells | 48,000 (1.5 x planned) | 60,642 synthesized; 54,248 at sign-off, buffers and ties aside | runs/08, runs/14 |
| Insertion delay, skew | 595 ps, 100 ps | extracted, flat: tile registers up to 798.6 ps at SS, block skew 268.6 ps (SS) and 244.5 ps (FF), port-register spread 51.5 ps (SS) and 91.1 ps (FF, at most 25) | `scripts/flat_timing.py`, runs/14 (8d5a785) |
| Idle and quarter-load power | 15% and 40% of full | block (top and 12 tiles): 11.5% and 37.3% (138.76, 51.74 and 15.93 mW of standard cells) | `scripts/power_ratio.py`, runs/14 (8d5a785) |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| full run | `SIGNOFF PASS` (e26b878) | `SIGNOFF FAIL` on the layout of 8d5a785 (runs/14): 22 checks pass, DRC and LVS among them; slack, clocks, electrical, routing, size and IR drop fail, and crossings only for its stale pending row |
| coverage | 100% lines, 100% branches | 99.5% lines, 98.6% branches (87d69f6) |
| mutants | 29 of 30, 16 of 20 | 26 of 30, 18 of 20 (87d69f6, bench of e26b878); the six survivors change no port (runs/11) |

The project's own checks (`make checks`) on the third routed top (runs/14, 8d5a785):
the scan shift simulation passes on every chain of the routed tile and of the routed
top (all eight chains through the twelve tiles and the top's flops, on the 6_final
netlist), the four-state simulation passes at both levels, and the cell shares and
utilization pass, and so do the power ratios. Flat timing fails (see the table above).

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at each level and the project's own checks (`make checks`); it fails if any part fails |
| `make checks` | the project's own checks: four-state, scan shift, cell shares, flat timing, power ratios, utilization |

Build output goes to `build/`, which may be a link to a cache folder.
