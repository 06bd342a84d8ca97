# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![routed agg_combiner](runs/route.png)

Routed layout of run eco-1, drawn from the GDS by `make picture`: M3 green,
M4 red, M5 amber, M6 violet, M7 cyan. The macro row of four bank tiles runs
across the middle (each a mirrored key/sum macro and a count macro facing
across a 14.4 um channel), with the bank queues north of it, ingress on the
west edge and egress along the south and east. The fakeram macros have no
layout in the kit, so only the wires over them show.

**Status: not signed off.** The RTL is frozen at commit `823dfb6`, with the
outline fixed at a die of 257.904 x 173.340 um (44,705.1 um2) and a core of
253.584 x 169.020 um (42,860.8 um2). The second pass (flow of `694dfaa`) is
routed on M2 to M7, with no violation left by the router, repaired on its
extracted parasitics (eco-1), streamed to GDS and run through the whole
`signoff run` in both modes (run signoff-2). Every check passes except slack
(one hold path at SS, -2.4 ps), clocks (clock pin slew at TT, 60.5 ps),
electrical (22 ports without a buffer, slew of 333.4 ps on two pins), ir
(3.16% and 3.44%), and routing, drc and lvs, whose misses come from the eco
stage writing its database after extraction (verdict SIGNOFF FAIL). Every miss
stands in `signoff/pending` with its figure. The flow of the current commit
adds port buffers, puts the scan chains in clock tree order and widens the
power grid for the IR limit. Its third pass reached global routing (grt-3) on
the grid of the second pass, and the new grid has been measured only on a
rebuilt copy of the second pass's database.

## Targets and measured results

SRAM paths rest on the macro's typical-only Liberty, so every timing figure
that includes one is an estimate. Timing is at SS with 5% OCV (10% on the
SRAMs) and the specification's uncertainty, hold at FF, SS and TT.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock setup WNS (SS) | 0 | +11.1 ps; `shift` at least +4.57 ns | signoff-2 on eco-1 |
| egress clock setup WNS (SS) | 0 | +124.8 ps | signoff-2 |
| hold WNS, every mode and corner | 0 | -2.4 ps in `func` at SS on one endpoint (`scan_in[11]` into the first flop of chain 11); otherwise +0.6 ps at TT, +0.1 ps (egress) and +4.4 ps (core) at FF; `shift` at least +4.4 ps | signoff-2 |
| routing | no violation | 0 from the router (route-2 at iteration 6, each eco-1 reroute); sign-off finds 24,178 Min_Area and 70 corner spacing misses in eco-1, whose patches the extraction dropped before the write | route-2, signoff-2 |
| DRC, LVS | no class of error beyond a stock block's | DRC: V1.M2.EN.2 at 17,170 places, M2.S.6 at 6, M3.S.6 at 9; LVS: 11 M2 wire ends missing from the GDS. Both from the eco stage writing its database after extraction; route-2 passed both (signoff-1) | signoff-2 |
| static IR drop | at most 2.5% per rail | 3.16% VDD, 3.44% VSS; 2.20%, 2.32% with the new grid | signoff-2; grid of `8871eb7` on a rebuilt copy of route-2 |
| clock pin slew (TT) | at most 60 ps | 60.5 ps on 2 pins of an ingress leaf | signoff-2 |
| port buffers, slew (SS) | a buffer at each port; 320 ps | 22 ports meet logic directly (buffers added from `10f128a` on); slew 333.4 ps on 2 pins | signoff-2 |
| insertion delay, skew | at most 350 ps, 80 ps at every corner | core 325.5 ps, 58.7 ps at SS; 265.7 ps, 46.7 ps at TT; 238.2 ps, 46.7 ps at FF. Egress 210.3 ps, 35.6 ps at SS; 171.7 ps, 32.4 ps at TT; 152.9 ps, 31.6 ps at FF | own check on the SPEF of eco-1 |
| uniform rate | at least 0.99 records/cycle | 0.9965 | function checks at `823dfb6` |
| hot-group rate | at least 0.999 | 1.0 | function checks at `823dfb6` |
| one-bank rate | at least 0.495 | 0.5 | function checks at `823dfb6` |
| line and branch coverage | at least 90% | 100%, 100% | function checks at `823dfb6` |
| mutants caught | sign-off's bars | 29 of 30, 18 of 20 in control logic | function checks at `823dfb6` |
| placed cells | about 48,000 (plan), ceiling 96,000 | 83,845 without taps (eco-1); 73,383 at grt-3 with 3,970 hold buffers | eco-1, grt-3 |
| utilization at floorplan | 50% | 50.0% (core 253.6 x 169.0 um) | synth-2 |
| SLVT share | at most 35% | 15.6% of 83,845 cells (15.2% with fill) | own check on eco-1 |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 13.3%, 14.0%, 17.5%; 0.0%, 17.7%, 17.5%, 17.5% with the grid of `8871eb7` | pdn stage |
| M8, M9, V7, V8 shapes in GDS | none | none | own check on the GDS of eco-1 |
| scan chains | 12, within 10% of the mean | 12 chains of 1,634 or 1,635 flops; shift simulation passes on every chain | own checks on the final netlist of eco-1 |
| four-state reset simulation | no control output unknown after reset | passes | own check on the final netlist of eco-1 |
| global routing overflow | none before detailed routing | 0 (21.8% of the resources used; 23.1% at grt-3) | grt-2, grt-3 |

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, then lock, design, testbench, coverage, mutants and the review faults by sign-off beside the flow through legalized placement, then the floorplan and scan rules and sign-off's early constraint check (28 minutes in a clean clone on this machine) |
| `make signoff` | every stage to the GDS and the views, then the whole `signoff run` in both modes with the project's own checks beside it; several hours. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make platform` | the seven-layer ASAP7 platform under `build/platform/asap7_7lm`, derived from the installed kit |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | each stage's database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | `build/flow/final.gds`, streamed with the seven-layer layer map, then checked for M8, M9, V7 and V8 shapes |
| `make views` | LEF abstract, Liberty at SS, TT and FF (one session each), SPEF, netlist and SDC under `build/views/` |
| `make picture` | `runs/route.png`, the routed layout drawn from the GDS |
| `make check` | floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-gds-layers`, `check-clock-tree` | the project's own checks beside sign-off |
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
