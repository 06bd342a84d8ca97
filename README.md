# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![routed agg_combiner](runs/route.png)

Routed layout of run eco-7 (third closing run), drawn from the final database by `make picture`.
Cells are coloured by unit: ingress blue, bank queues violet, bank pipelines
green, egress orange, and the egress output stage on the egress clock
yellow. The eight SRAM macros are outlined in a row across the middle, each
bank a mirrored key/sum macro and a count macro facing across a 14.4 um
channel. The `core_clk` tree is drawn in black and the `egress_clk` tree in
red, heavy where a net carries an eighth or more of its clock's sinks. Leaf
clock nets and power straps are left out.

## Release 1.1

Release 1.1 is commit `276b04f`, built by one `make signoff` in a clean
clone with an empty build (runs synth-5 to eco-7 and signoff-6, record
"Third closing run"). **It is signed off:** sign-off (signoff 1.6d) gave
SIGNOFF PASS with 29 checks passed, and the project's own checks and the
placement trial of the views pass. `signoff run --release` was not run on
this build. Later commits change only records and documents.

Closed in this release: the eco stage is an incremental change on the
routed database. It holds the wiring of every net that it does not touch
while the router completes the touched ones, and fails if any other net's
wire changed. In eco-7 it routed 2 nets in 13 s, and 0 of 73,526 other
nets, 0 of 1,935 clock nets, changed their wires (record "Eco stage: held
wiring"). Release 1.0 (commit `58c2aa7`, record "Second closing run") had
rerouted about 2,000 nets, and the wires of 1,413 nets came out changed.

Open:

- CI took 33 minutes on the last landing and 28.5 minutes
  (`NUM_THREADS=5 .ci/run` in a clean clone of `276b04f` with an empty home,
  beside a closing run on this machine), against an aim of 20. Global
  placement alone takes about 17 minutes on four threads, 8 of them in its
  first timing-driven rebuffering pass; any change there changes the design,
- the core insertion delay at SS is 332.3 ps, 17.7 ps from the limit,
- the eco stage widens the held metal of clock nets with a spacing rule so
  that new wires keep the clock's spacing; no run has yet put a new wire
  near such a clock wire, so no test exercises it,
- the early clock-to-output arc of `scan_out[11]` at FF is 11.1 ps apart
  between the Liberty model and the netlist; the trial bounds late arcs
  only,
- the worst slew at SS is 309.0 ps against the Liberty limit of 320 ps
  (289.2 ps in release 1.0); the cause of the difference was not traced.

## Targets and measured results

SRAM paths rest on the macro's typical-only Liberty, so every timing figure
that includes one is an estimate. Timing is at SS with 5% OCV (10% on the
SRAMs) and the specification's uncertainty, hold at FF, SS and TT. Every
figure is from the third closing run (runs synth-5 to eco-7 and
signoff-6) unless the table names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock setup WNS (SS) | 0 | +5.1 ps; `shift` at least +4.62 ns | signoff-6 |
| egress clock setup WNS (SS) | 0 | +232.4 ps | signoff-6 |
| hold WNS, every mode and corner | 0 | +4.2 ps at FF, +14.5 ps at TT, +25.9 ps at SS (core); egress +12.4 ps at FF | signoff-6 |
| routing | no violation | 0 from the router (route-7, eco-7); routing check passes | signoff-6 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-6 |
| static IR drop | at most 2.5% per rail | 2.15% VDD, 1.83% VSS | signoff-6 |
| clock pin slew | at most 60 ps | 45.3 ps; clocks check passes | signoff-6 |
| slew, capacitance (SS) | Liberty limits (320 ps) | worst slew 309.0 ps, capacitance 12.4 fF of 23.0 fF | signoff-6 |
| insertion delay, skew | at most 350 ps, 80 ps at every corner | core 332.3 ps, 58.9 ps at SS; 268.8 ps, 45.3 ps at TT; 241.7 ps, 46.1 ps at FF. Egress 212.5 ps, 34.1 ps at SS; 173.0 ps, 30.5 ps at TT; 153.8 ps, 29.7 ps at FF | own check on the SPEF of eco-7 |
| uniform rate | at least 0.99 records/cycle | 0.9965 | signoff-6 |
| hot-group rate | at least 0.999 | 1.0 | signoff-6 |
| one-bank rate | at least 0.495 | 0.5 | signoff-6 |
| line and branch coverage | at least 90% | 100%, 100% | signoff-6 |
| mutants caught | sign-off's bars | 29 of 30, 18 of 20 in control logic | signoff-6 |
| placed cells | about 48,000 (plan), ceiling 96,000 | 72,295 without taps and fill | signoff-6 on eco-7 |
| die area | 44,700 to 44,710 um2 (frozen outline) | 44,705.1 um2 (257.904 x 173.340 um) | signoff-6 |
| utilization at floorplan | 50% | 49.97% of the frozen core | floorplan of the closing run |
| SLVT share | at most 35% | 18.1% of 72,295 cells (16.9% with fill) | own check on eco-7 |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 17.7%, 17.5%, 17.5% | pdn stage of the closing run |
| M8, M9, V7, V8 shapes in GDS | none | none | own check on the GDS of eco-7 |
| scan chains | 12, within 10% of the mean | 12 chains of 1,634 or 1,635 flops; shift simulation passes on every chain | own checks on the final netlist of eco-7 |
| four-state reset simulation | no control output unknown after reset | passes | own check on the final netlist of eco-7 |
| global routing overflow | none before detailed routing | 0 (23.60% of the resources used) | grt-9 |
| placement trial of the views | model within 5 ps of the netlist | every late arc within 0.4 ps at SS, TT and FF | `make trial` on the views of eco-7 |

Power at SS on the sustained workload is 71.0 mW, of which 49.4 mW is the
SRAMs' stated figure, so it is an estimate (signoff-6).

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, then lock, design, testbench, coverage, mutants and the review faults by sign-off beside the flow through global placement and scan stitching, then the floorplan and scan rules and sign-off's early constraint check on that database (33 minutes in the CI of the last landing, and 28.5 minutes for `NUM_THREADS=5 .ci/run` in a clean clone of `276b04f` with an empty home beside a closing run on this machine; the aim is 20) |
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
