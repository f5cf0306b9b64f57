# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Routed top (runs/15): tiles in three rows of four, memory columns west and east](runs/top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

The tile is signed off: `signoff run signoff/tcb_tile.toml` gives `SIGNOFF PASS` on
commit e26b878, with the stitching script of 4c3fa59 (runs/07 for the layout,
runs/signoff.csv for the figures). The top is not signed off. Its latest layout is
the fourth routed top (flow of 3d8c78a, RTL of c7ad324, runs/15): tile rows placed so
that the top's M6 tracks meet the tiles' M5 pins clean, a denser M8/M9 mesh, a
register slice at the result port, and a hold margin of 25 ps at global route.
Detailed routing ended with no violation (624 in runs/14). On it `signoff run
signoff/tcb_top.toml` gives setup -204.6 ps at SS (95 endpoints, -3.14 ns in all;
runs/14: -189.8 ps, 221 endpoints, -9.16 ns) and hold -66.5 ps at FF (48 endpoints;
runs/14: 1,200), the worst at the result port's skid flag. IR drop now passes (1.85%
on VSS, 1.14% on VDD; 6.87% in runs/14). Crossings, LVS, equivalence, bench,
coverage, mutants, gate-level simulation, power and the other checks listed in runs/15
pass, and so do DRC and routing; slack, clocks (port spread 45.9 ps at SS, clock-pin
slew 236.7 ps), electrical (1,267 slew pins) and size (54,446 cells) fail. The run ends
in `SIGNOFF FAIL` with 23 checks passed; routing and IR drop failed only because their
pending rows were still listed, and both rows have since been removed.
`signoff/pending` lists every open item with its figure. The RTL is frozen at commit
87d69f6 (doc/plan.rst, "RTL freeze"), with two later changes that sign-off reports
asked for: b44588e (the busy flag's crossing) and c7ad324 (the register slice at the
result port), both in the fourth routed top. Figures name the run and the commit of
their sources.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | routed and extracted: +27.1 ps setup, +2.9 ps hold | runs/signoff.csv, e26b878 |
| Core clock, top, placed | within 44 ps (5%) | -37.7 ps, 25 endpoints | runs/08, 87d69f6 |
| Core clock, top, routed | 888.9 ps at SS | extracted: -204.6 ps setup at SS (95 endpoints), -5.3 ps at TT; hold passes at SS, -30.4 ps at TT and -66.5 ps at FF (48 endpoints) | runs/15, 3d8c78a |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` (c7ad324) |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` (c7ad324) |
| SLVT share | at most 32% | tile 12.5%, top 4.5%, block 10.9% | `scripts/cell_shares.py` on the routed tile and the fourth routed top (runs/15, 3d8c78a) |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.2%, block 97.5% | `scripts/cell_shares.py`, runs/15 (3d8c78a) |
| Tile start utilization | 58% | 57.3% | `scripts/utilization.py`, runs/07 |
| Static IR drop | 1% tile, 2% top | tile 0.38%; top 1.85% (VSS) and 1.14% (VDD), fed under the 50 um bumps | `signoff`, runs/07 and runs/15 (3d8c78a) |
| Top cells | 48,000 (1.5 x planned) | 60,657 synthesized (c7ad324); 54,446 at sign-off, buffers and ties aside | runs/15 (3d8c78a) |
| Insertion delay, skew | 595 ps, 100 ps | extracted, flat: tile registers up to 766.8 ps at SS, block skew 216.8 ps (SS) and 197.3 ps (FF), port-register spread 50.0 ps (SS) and 84.9 ps (FF, at most 25) | `scripts/flat_timing.py`, runs/15 (3d8c78a) |
| Idle and quarter-load power | 15% and 40% of full | block (top and 12 tiles): 11.4% and 37.2% (138.85, 51.70 and 15.80 mW of standard cells) | `scripts/power_ratio.py`, runs/15 (3d8c78a) |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| full run | `SIGNOFF PASS` (e26b878) | `SIGNOFF FAIL` on the layout of 3d8c78a (runs/15): 23 checks pass, DRC, LVS and mutants among them; slack, clocks, electrical and size fail, and routing and IR drop only for their stale pending rows |
| coverage | 100% lines, 100% branches | 99.5% lines, 98.6% branches (c7ad324) |
| mutants | 29 of 30, 16 of 20 | 26 of 30, 18 of 20 (c7ad324, runs/15); the six survivors are those of runs/11, which change no port |

The project's own checks (`make checks`) on the fourth routed top (runs/15, 3d8c78a):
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
