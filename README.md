# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![placed agg_combiner](runs/place.png)

Placed database: macro row of four bank tiles (grey, each a mirrored key/sum
macro and a count macro facing across a 14.4 um channel), bank pipelines
(green), bank queues in the north strip (purple), ingress on the west edge
(blue), egress in the south strip and east zone (orange) and the output stage
along the east edge (red).

**Status: not signed off.** The design is placed; clock tree, routing, GDS and
the full sign-off run are not done yet. Open items stand in `signoff/pending`.

## Targets and measured results

Figures from the placement run `place-3` (run record "Placement on the designed
floorplan") at
commit `3fd2db1`, repeated exactly by a clean `make ci` of the same tree, and the
testbench run of `signoff run --only design,bench` at the same commit. Placement timing uses estimated wire parasitics and ideal
clocks, with scan flip-flops, clock gates, 5% OCV (10% on the SRAMs) and the
specification's uncertainty. Every figure that includes an SRAM path rests on
the macro's typical-only Liberty and is an estimate.

| Target | Specification | Measured | Stage |
|---|---|---|---|
| core clock setup WNS (SS) | within 5% of 909 ps before RTL freeze (-45 ps), 0 at sign-off | +37.0 ps | placed |
| egress clock setup WNS (SS) | within 5% of 1250 ps (-62 ps), 0 at sign-off | +271.6 ps | placed |
| hold WNS (FF) | 0 | +8.8 ps core, +19.5 ps egress | placed |
| uniform rate | at least 0.99 records/cycle | 0.9965 | RTL bench |
| hot-group rate | at least 0.999 | 1.0 | RTL bench |
| one-bank rate | at least 0.495 | 0.5 | RTL bench |
| placed cells | about 48,000 (plan), ceiling 96,000 | 67,726 without taps | placed |
| utilization at floorplan | 50% | 50.0% (core 253.6 x 169.0 um) | floorplan |
| SLVT share | at most 35% | 16.5% | placed |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 13.3%, 14.0%, 17.5% | power grid |
| insertion delay, skew | at most 350 ps, 80 ps | not measured (no tree) | open |
| static IR drop | at most 2.5% per rail | not measured | open |
| M8, M9, V7, V8 shapes in GDS | none | not measured (no GDS) | open |
| scan chains | 12, within 10% of the mean | flops swapped to scan, chains not stitched | open |

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, lock, design, testbench, coverage, mutants and the review faults by sign-off, the flow to the placed database, the floorplan rules and sign-off's early constraint check (about 40 minutes on eight threads) |
| `make platform` | the seven-layer ASAP7 platform under `build/platform/asap7_7lm`, derived from the installed kit |
| `make synth`, `floorplan`, `pdn`, `place` | each stage's database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make check` | floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-reset-x`, `check-vt`, `check-gds-layers`, `check-clock-tree` | the project's own checks beside sign-off |
| `make model-check` | self-check of the reference model |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the model's test vectors |
| `model/` | Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | platform derivation and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tests/faults/` | deliberate faults that the testbench must catch |
| `doc/` | implementation plan, interface specification, design review |
| `runs/` | run table, run records and pictures |
