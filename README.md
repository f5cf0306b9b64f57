# Swamphen-TCB

Swamphen-TCB is the GNSS L1/E1 tracking-correlator bank of a survey and machine-control
receiver, built on ASAP7 for 1.125 GHz. Twelve copies of one correlator tile
(`tcb_tile`, a hardened partition) sit under a top level (`tcb_top`) that holds the
sample buffer, the slot scheduler, the code memories, the accumulator store, the
result stream and the APB registers, with 17 SRAM macros. Together they track 480
channel slots of Galileo E1 and GPS L1C: each tile serves 40 slots in a 3,519-cycle
chunk period, one 68-cycle pass a slot, with eight taps of BOC(1,1) and BOC(6,1)
replicas on the pilot code and a prompt pair on the data code.

![Placed top: tiles in three rows of four, memory columns west and east](runs/top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and [runs/](runs/) the record
of the implementation runs.

## Status

The design is not signed off. The RTL, the model and both benches are complete at full
size and pass, and both levels have been placed on their designed floorplans. The top
misses the clock after placement in its accumulator. The tile has been routed with no
router violation in a trial run, but no level has reached GDS yet, so most sign-off
checks have not run. The figures below come from the runs
recorded in `runs/`, made on the sources of commits 9ce0f06 to f1f0b32, and the `signoff` rows on the latest commit;
`signoff/pending` lists what is open.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, tile | 888.9 ps at SS | placed: +39.4 ps; routed: -36.6 ps, on output ports | runs/02, runs/05 |
| Core clock, top | 888.9 ps at SS | placed: -375.7 ps, then -261.8 ps after a first re-pipeline of the accumulator | runs/04, runs/06 |
| Pass length (`slot_cycles`) | at most 68 | 68 | top bench, run `saturated` |
| Input stalls at 81.84 Msps | 0 | 0 | top bench, run `full` |
| SLVT share | at most 32% | tile 13.1%, top 7.8%, block 12.2% | `scripts/cell_shares.py` on the placed netlists |
| Flops behind clock gates | at least 90% | tile 98.2%, top 95.3%, block 97.6% | `scripts/cell_shares.py` |
| Tile start utilization | 58% | 64.2% in runs/02; outline grown to 58% in runs/03 | `scripts/utilization.py` |
| Channels between tiles | at most 12 um | 10 and 10.8 um | top floorplan, runs/04 |
| Top cells | 48,000 (1.5 x planned) | 61,167 synthesized; 64,928 placed | runs/04, runs/06 |
| Insertion delay, skew | 595 ps, 100 ps | not measured: no clock tree at the top yet | |
| Idle and quarter-load power | 15% and 40% of full | not measured: needs the routed netlists | |
| Static IR drop | 1% tile, 2% top | not measured | |

| `signoff` check | Tile | Top |
| --- | --- | --- |
| lock, design, bench | pass | pass |
| coverage | pass (commit 9ce0f06) | pass (commit ed5d693, before the accumulator re-pipeline; not rerun) |
| mutants | pass (29 of 30, 16 of 20) | pass |
| `--early` (constraints, taps) | pass on the placed tile | pass on the placed top |
| everything after routing | not run | not run |


## Tools

The project needs the tools of this machine's image: Yosys with `read_slang`,
Verilator 5, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), KLayout, Python 3.11, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model self-test, `signoff` lock, design, bench and mutants at both levels, `signoff --early` at both levels, the tile's flow through placement and the floorplan check |
| `make vectors` | regenerates every file in `tests/cases/` from the model |
| `make flow-tcb_tile-place`, `make flow-tcb_top-place` | flow of one level up to placement; `-synth`, `-floorplan`, `-cts`, `-route`, `-finish` for the other stages |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

Build output goes to `build/`, which may be a link to a cache folder.
