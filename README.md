# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![routed agg_combiner](runs/route.png)

Routed layout of run eco-2, drawn from the GDS by `make picture`: M3 green,
M4 red, M5 amber, M6 violet, M7 cyan. The power straps on M5 to M7 cover most
of the picture. The macro row of four bank tiles runs across the middle (each
a mirrored key/sum macro and a count macro facing across a 14.4 um channel),
with the bank queues north of it, ingress on the west edge and egress along
the south and east. The fakeram macros have no layout in the kit, so only the
wires over them show.

**Status: not signed off.** The RTL is frozen at commit `823dfb6`, with the
outline fixed at a die of 257.904 x 173.340 um (44,705.1 um2) and a core of
253.584 x 169.020 um (42,860.8 um2). The fourth pass (flow of `b08d31b`) was
built from synthesis on an empty build, routed on M2 to M7 without violations, repaired
on its extracted parasitics (eco-2), streamed to GDS and run through the
whole `signoff run` in both modes (run signoff-3). Every check passes except
two that remain open, slack (hold at FF, -13.0 ps on four SRAM data inputs)
and ir (2.77% on VSS against 2.5%). Routing, DRC, LVS, clocks and electrical
pass for the first time, and the project's own clock tree check finds the core insertion delay at SS at
406.5 ps against 350 ps. The verdict of that run was SIGNOFF FAIL only
because `signoff/pending` still held rows for the checks that the fourth pass
closed, since removed. Every miss stands in `signoff/pending` with its figure.

## Targets and measured results

SRAM paths rest on the macro's typical-only Liberty, so every timing figure
that includes one is an estimate. Timing is at SS with 5% OCV (10% on the
SRAMs) and the specification's uncertainty, hold at FF, SS and TT.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock setup WNS (SS) | 0 | +7.4 ps; `shift` at least +4.62 ns | signoff-3 on eco-2 |
| egress clock setup WNS (SS) | 0 | +224.1 ps | signoff-3 |
| hold WNS, every mode and corner | 0 | -13.0 ps at FF on 4 SRAM data inputs (-21.8 ps in all), the same in `shift`; +7.7 ps at TT, +23.2 ps at SS | signoff-3 |
| routing | no violation | 0 from the router (route-4 at iteration 5, eco-2); routing check passes | signoff-3 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 94 of 468 windows, as the check draws them) | signoff-3 |
| static IR drop | at most 2.5% per rail | 2.13% VDD, 2.77% VSS | signoff-3 |
| clock pin slew (TT) | at most 60 ps | 51.3 ps; clocks check passes | signoff-3 |
| port buffers, slew (SS) | a buffer at each port; 320 ps | electrical check passes | signoff-3 |
| insertion delay, skew | at most 350 ps, 80 ps at every corner | core 406.5 ps, 62.3 ps at SS; 330.8 ps, 54.0 ps at TT; 291.5 ps, 52.2 ps at FF. Egress 216.6 ps, 35.3 ps at SS; 176.9 ps, 31.6 ps at TT; 157.5 ps, 30.8 ps at FF | own check on the SPEF of eco-2 |
| uniform rate | at least 0.99 records/cycle | 0.9965 | signoff-3 |
| hot-group rate | at least 0.999 | 1.0 | signoff-3 |
| one-bank rate | at least 0.495 | 0.5 | signoff-3 |
| line and branch coverage | at least 90% | 100%, 100% | signoff-3 |
| mutants caught | sign-off's bars | 29 of 30, 18 of 20 in control logic | signoff-3 |
| placed cells | about 48,000 (plan), ceiling 96,000 | 73,488 without taps and fill | signoff-3 on eco-2 |
| utilization at floorplan | 50% | 50.0% (core 253.6 x 169.0 um) | synth-2 |
| SLVT share | at most 35% | 18.6% of 73,488 cells (17.2% with fill) | own check on eco-2 |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 17.7%, 17.5%, 17.5% | pdn stage of `8871eb7` |
| M8, M9, V7, V8 shapes in GDS | none | none | own check on the GDS of eco-2 |
| scan chains | 12, within 10% of the mean | 12 chains of 1,634 or 1,635 flops; shift simulation passes on every chain | own checks on the final netlist of eco-2 |
| four-state reset simulation | no control output unknown after reset | passes | own check on the final netlist of eco-2 |
| global routing overflow | none before detailed routing | 0 (23.64% of the resources used) | grt-5 |

Power at SS on the sustained workload is 72.1 mW, of which 49.4 mW is the
SRAMs' stated figure, so it is an estimate (signoff-3).

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, then lock, design, testbench, coverage, mutants and the review faults by sign-off beside the flow through global placement and scan stitching, then the floorplan and scan rules and sign-off's early constraint check on that database (31 minutes for `NUM_THREADS=4 .ci/run` in a clean clone of `34de13e` with an empty home, beside the closing run on this machine; the aim is 20) |
| `make signoff` | every stage to the GDS and the views, then the whole `signoff run` in both modes with the project's own checks beside it; several hours. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make platform` | the seven-layer ASAP7 platform under `build/platform/asap7_7lm`, derived from the installed kit |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | each stage's database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | `build/flow/final.gds`, streamed with the seven-layer layer map, then checked for M8, M9, V7 and V8 shapes |
| `make views` | the hand-off views under `build/views/`, all from the final database: GDS, LEF abstract (checked for pins on the edge, supplies on the feed points and no layer above M7), Liberty at SS, TT and FF (one session each), SPEF, netlist with and without supplies, and standalone SDC for `func` and `shift` |
| `make trial` | the views placed twice (R0 and MY) in a small chip with a routed net to a pin of each interface, and the Liberty model timed against the netlist at every corner; fails on a difference over 5 ps, a missing arc or a layer above M7. `make trial-broken` runs it on a copy with both faults and must fail (5 minutes each on four threads) |
| `make picture` | `runs/route.png`, the routed layout drawn from the final database, cells coloured by unit and the clock trees on top |
| `make check` | floorplan and scan rules (frozen outline, utilization, macros, pins, supplies, constraints, chains) on the global placement |
| `make early` | `signoff run --early` on the global placement |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-gds-layers`, `check-clock-tree` | the project's own checks beside sign-off |
| `make clock-paths` | the latest, earliest and latest undelayed sink of a clock at SS, stage by stage (`CHECK_DB`, `CHECK_SPEF`, `CHECK_CLOCK`) |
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
| `doc/` | implementation plan, interface specification, integration notes for the chip, design review |
| `runs/` | run table, run records and pictures |
