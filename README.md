# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![routed agg_combiner](runs/route.png)

Routed layout of run eco-8 (release 1.2), drawn from the final database by `make picture`.
Cells are coloured by unit: ingress blue, bank queues violet, bank pipelines
green, egress orange, and the egress output stage on the egress clock
yellow. The eight SRAM macros are outlined in a row across the middle, each
bank a mirrored key/sum macro and a count macro facing across a 14.4 um
channel. The `core_clk` tree is drawn in black and the `egress_clk` tree in
red, heavy where a net carries an eighth or more of its clock's sinks. Leaf
clock nets and power straps are left out.

## Release 1.3

Release 1.3 is release 1.2 with one functional change made as an ECO:
configuration opcode 0x03 (STATS_CLEAR) reads the six statistics counters
and restarts them at the edge that writes its response (interface
specification, section "Statistics clear"). The RTL, testbench and flow
stages of release 1.2 are unchanged, so `make signoff` still builds and
signs off release 1.2's database. It then applies the ECO in
`eco/stats_clear/`: the RTL, model, testbench and case patches go to a copy
under `build/eco/stats_clear/copy`, whose synthesis with the release's
settings is the reference for equivalence, and the ECO script edits
release 1.2's final database. Release 1.2 has no spare cells, and a
metal-only ECO needs spare cells placed before routing, so this is an
all-layer ECO. It has its own sign-off configuration,
`signoff/agg_combiner_stats_clear.toml`, with the same locked limits, a
`[frozen]` table against release 1.2's final database (ports, pins, pin
order, outline, placement and clock tree) and its own goals.

Release 1.3 is commit `51e24a5`: the flow and ECO scripts of `c0baa94`
with the pending list emptied, built in a clean clone with an empty build
and an empty home. The clone was made at `1699739` and ran
`make finish gds views`, which rebuilt release 1.2 from synthesis to its
views with every stage hash equal to release 1.2's. It was then moved to
`c0baa94`, which changes only the ECO's scripts and documents, and ran
`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`: the ECO stage (run
sc-7), its views, both sign-offs and the own checks. Routing and DRC of the
ECO then failed only on their pending rows, which named nothing that still
failed; the rows were removed (`51e24a5`) and `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=7` ran again on the same build, which
rebuilt nothing (record "Statistics-clear ECO", runs sc-7, signoff-10 and
signoff-sc-4).

**Release 1.3 is signed off**: signoff-sc-4 gave SIGNOFF PASS with 30
checks passed, `[frozen]` and equivalence against the copy's synthesis
among them. **Release 1.2 is signed off again** by the same `make signoff`:
signoff-10 gave SIGNOFF PASS with 29 checks passed and its recorded figures
equal to signoff-7. `signoff run --release` on both configurations of the
same build then gave SIGNOFF PASS: release 1.3 with 31 checks passed
(its record check equal to signoff-sc-4's figures) and release 1.2 with 30
(record equal to signoff-7).

| Target of the ECO | Goal | Measured | Run |
|---|---|---|---|
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged from release 1.2's final database | all six pass | signoff-sc-4 |
| equivalence against the copy's synthesis | proved | passes (scan_en = 0) | signoff-sc-4 |
| cells moved | 0 | 0 | signoff-sc-4 |
| cells added | at most 448 (twice the plan's 224) | 224, none removed, 1 resized (the XOR2 that became a NAND2) | signoff-sc-4 |
| nets rerouted | recorded | 1,020 | signoff-sc-4 |
| core setup WNS (SS) | 0 | +13.0 ps, as release 1.2 | signoff-sc-4 |
| hold WNS | 0 | +4.9 ps at FF, +14.5 ps at TT, +25.9 ps at SS | signoff-sc-4 |
| slew (SS, FF) | 320 ps | 298.6 ps, 303.4 ps, the release's scan-enable pin; 261.1 ps at worst on a pin of a new cell (flow extraction) | signoff-sc-4, sc-7 |
| routing, DRC | no violation | 0 router violations, 0 rule violations; DRC 0 on the 94 windows of the default draw and 0 on each of seeds 1, 2 and 3 | signoff-sc-4; drc group with `--seed` |
| testbench, coverage, mutants, the clear-to-zero fault | sign-off's bars | pass; 100% lines and branches, 29 of 30 and 18 of 20 mutants; the fault is caught | signoff-sc-4 |
| own checks on the ECO | scan shift, reset, clock tree, SLVT share, GDS layers, floorplan | all pass (SLVT 18.1% of 72,519 cells; core clock insertion 332.3 ps, skew 58.9 ps at SS) | own checks of the release build |
| LEF abstract | pins and outline of release 1.2 | 548 pins, 616 shapes and the outline equal | `make stats-clear-lef-compare` on the release build |
| placement trial | as release 1.2 | passes with release 1.2's figures | `make stats-clear-trial` on the views of sc-7 |
| power, IR drop | estimate; at most 2.5% | 71.0 mW; 2.17% | signoff-sc-4 |

The ECO stage took four attempts and 40.5 minutes in the release build:
after each, the router's checker reads the written database in a session
of its own and opens the held nets that a violation names for the next
attempt (13, then 3, then 0 pairs of a rerouted and a held net). Its repair
step made no swap.

Open in release 1.3, besides release 1.2's items below:

- the ECO stage reroutes 1,020 nets for 224 cells, because the new cells
  sit where filler was, under wires that passed over it, and the check
  opens more held nets in each attempt,
- the release's layout picture is kept: the ECO's cells lie in the egress
  area and change nothing at this scale,
- the dropped-count half of the clear-to-zero fault is caught only at one
  offset of the egress reset, and three mutants survive in unchanged logic
  (bank idle and pipeline credit and init logic). Release 1.2's draw also
  caught 29 of 30 and 18 of 20; whether its survivors are the same was not
  compared.

## Release 1.2

Release 1.2 is commit `051cdd8`, built by one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` (no thread count; the jobs set only
sign-off's parallelism) in a clean clone with an empty build and an empty
home (runs synth-6 to eco-8 and signoff-7, record "Release 1.2"). **It is
signed off:** sign-off (signoff 1.6d) gave SIGNOFF PASS with 29 checks
passed, `signoff run --release` on the same build gave SIGNOFF PASS with
30 passed (its record check equal to signoff-7), the drc group passed on
three further draws of 94 DRC windows each, and the project's own checks
and the placement trial of the views pass. Later commits change only records, documents, and
scripts that no stage reads (the drive-path report and the thread trial).

Closed in this release:

- every stage of the flow runs on the release's ten threads whatever
  `NUM_THREADS` says, so a plain `make signoff` rebuilds the release.
  Every stage from global placement to fill gave the same database on
  four threads as on ten (`make thread-trial`); the views were not tried,
- each corner has an early Liberty model besides the late one, with each
  clock-to-output arc at the early arrival. `make trial` bounds the early
  arcs (1.2 to 1.4 ps earlier than the netlist) and the hold arcs (equal
  to the netlist's), and `make trial-broken` fails on an early arc made
  20 ps late,
- the scan enable's distribution was read stage by stage: the worst pin
  sits on a leaf net of 77 pins over 74 um of wire, whose resistance sets
  its transition. The eco stage now holds slew 10% under the limit by
  swaps, which took the worst slew at SS from 309.0 to 298.6 ps,
- the pin, port cell, feed point and clock tables of the integration notes
  are generated from the release database (`make integration-tables`),
- `make eco-spacing-trial` routes a new wire beside a clock wire under a
  spacing rule: it keeps the rule with the eco stage's widening of held
  clock metal (0.120 um against 0.048 um) and breaks it without
  (0.024 um).

Open:

- the worst slew is 298.6 ps at SS and 303.4 ps at FF, against the aim of
  about 290 ps. A tree of the enable's own with a fanout limit of 40 on
  every repair pass read 287.9 ps at worst after the eco stage, with
  +3.5 ps of setup, in run se-2, which has not been through sign-off and
  is not in this release (record "Scan enable: slew at the SE pins"),
- the eco stage does not split nets: 45 pins stay over 288 ps after its
  swaps, because repair_design on the routed database stops on RSZ-0074,
- the core insertion delay at SS is 332.3 ps, 17.7 ps from the limit,
- the eco stage's widening of held clock metal keeps new wires a track
  farther than the rule asks, and only M4 under a tree builder's rule was
  exercised.

Earlier releases: 1.1 (commit `276b04f`, record "Third closing run") and
1.0 (commit `58c2aa7`, record "Release 1.0").

## Targets and measured results

SRAM paths rest on the macro's typical-only Liberty, so every timing figure
that includes one is an estimate. Timing is at SS with 5% OCV (10% on the
SRAMs) and the specification's uncertainty, hold at FF, SS and TT. Every
figure is from the build of release 1.2 (runs synth-6 to eco-8 and
signoff-7) unless the table names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock setup WNS (SS) | 0 | +13.0 ps; `shift` at least +4.62 ns | signoff-7 |
| egress clock setup WNS (SS) | 0 | +232.4 ps | signoff-7 |
| hold WNS, every mode and corner | 0 | +4.2 ps at FF, +14.5 ps at TT, +25.9 ps at SS (core); egress +12.4 ps at FF | signoff-7 |
| routing | no violation | 0 from the router (route-8, eco-8); routing check passes | signoff-7 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-7 |
| static IR drop | at most 2.5% per rail | 2.15% VDD, 1.83% VSS | signoff-7 |
| clock pin slew | at most 60 ps | 45.3 ps; clocks check passes | signoff-7 |
| slew, capacitance (SS) | Liberty limits (320 ps) | worst slew 298.6 ps (303.4 ps at FF), capacitance 12.4 fF of 23.0 fF | signoff-7 |
| insertion delay, skew | at most 350 ps, 80 ps at every corner | core 332.3 ps, 58.9 ps at SS; 268.8 ps, 45.3 ps at TT; 241.7 ps, 46.1 ps at FF. Egress 212.5 ps, 34.1 ps at SS; 173.0 ps, 30.5 ps at TT; 153.8 ps, 29.7 ps at FF | own check on the SPEF of eco-8 |
| uniform rate | at least 0.99 records/cycle | 0.9965 | signoff-7 |
| hot-group rate | at least 0.999 | 1.0 | signoff-7 |
| one-bank rate | at least 0.495 | 0.5 | signoff-7 |
| line and branch coverage | at least 90% | 100%, 100% | signoff-7 |
| mutants caught | sign-off's bars | 29 of 30, 18 of 20 in control logic | signoff-7 |
| placed cells | about 48,000 (plan), ceiling 96,000 | 72,295 without taps and fill | signoff-7 on eco-8 |
| die area | 44,700 to 44,710 um2 (frozen outline) | 44,705.1 um2 (257.904 x 173.340 um) | signoff-7 |
| utilization at floorplan | 50% | 49.97% of the frozen core | floorplan of the release build |
| SLVT share | at most 35% | 18.1% of 72,295 cells (16.9% with fill) | own check on eco-8 |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 17.7%, 17.5%, 17.5% | pdn stage of the release build |
| M8, M9, V7, V8 shapes in GDS | none | none | own check on the GDS of eco-8 |
| scan chains | 12, within 10% of the mean | 12 chains of 1,634 or 1,635 flops; shift simulation passes on every chain | own checks on the final netlist of eco-8 |
| four-state reset simulation | no control output unknown after reset | passes | own check on the final netlist of eco-8 |
| global routing overflow | none before detailed routing | 0 (23.60% of the resources used) | grt-10 |
| placement trial of the views | late arcs within 5 ps of the netlist; early arcs no later and within 5 ps; hold arcs no smaller and within 5 ps | late arcs within 0.4 ps, early arcs 1.2 to 1.4 ps earlier, hold arcs equal, at SS, TT and FF | `make trial` on the views of eco-8 |

Power at SS on the sustained workload is 71.0 mW, of which 49.4 mW is the
SRAMs' stated figure, so it is an estimate (signoff-7).

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, then lock, design, testbench, coverage, mutants and the review faults by sign-off beside the flow through global placement and scan stitching, then the floorplan and scan rules and sign-off's early constraint check on that database, beside design, testbench, coverage, mutants and the clear-to-zero fault of the statistics-clear ECO's configuration on its patched copy (16.9 minutes in the CI of the landing of release 1.2, before the ECO's checks were added; 20.0 minutes for `.ci/run` in a clean clone of `c0baa94` with an empty home, run at low priority beside the ECO stage of the release build). Global placement runs on the release's ten threads, so CI places exactly as the release build does up to that stage; legalization, routing and the eco stage are left to `make signoff` |
| `make signoff` | every stage to the GDS and the views of release 1.2, then the statistics-clear ECO and its views (release 1.3), then the whole `signoff run` of each configuration with the project's own checks beside each; about three hours. Every stage of the flow runs on ten threads, the count of the release build, whatever `NUM_THREADS` says, so a plain `make signoff` rebuilds the released database; `NUM_THREADS` (default 8) and `SIGNOFF_JOBS` set the threads of the checks and of sign-off. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make stats-clear`, `stats-clear-views` | the ECO of release 1.3 under `build/eco/stats_clear/`: the patched copy of the sources (`sc_copy`), its synthesis with the release's settings (`sc_synth`), the ECO script on release 1.2's final database (`sc_edit`, up to six attempts, each checked by `eco/stats_clear/check.tcl` in a session of its own), filler and the unfilled-site check (`sc_finish`), the GDS and the hand-off views |
| `make stats-clear-signoff` | `signoff run signoff/agg_combiner_stats_clear.toml` with the project's own checks on the ECO's database and netlist |
| `make stats-clear-lef-compare` | the ECO's LEF abstract against release 1.2's, pin by pin and the outline; `make stats-clear-lef-compare-broken` must see it fail on a pin moved by one track |
| `make stats-clear-trial` | `make trial` on the views of release 1.3 |
| `make platform` | the seven-layer ASAP7 platform under `build/platform/asap7_7lm`, derived from the installed kit |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | each stage's database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | `build/flow/final.gds`, streamed with the seven-layer layer map, then checked for M8, M9, V7 and V8 shapes |
| `make views` | the hand-off views under `build/views/`, all from the final database: GDS, LEF abstract (checked for pins on the edge, supplies on the feed points and no layer above M7), Liberty at SS, TT and FF (one session each), SPEF, netlist with and without supplies, and standalone SDC for `func` and `shift` |
| `make trial` | the views placed twice (R0 and MY) in a small chip with a routed net to a pin of each interface, and the Liberty models timed against the netlist at every corner, the late model read with `-max` and the early one with `-min`. It fails on a late arc or a setup arc more than 5 ps from the netlist's, an early clock-to-output arc later than the netlist's or more than 5 ps earlier, a hold arc smaller than the netlist's or more than 5 ps larger, a missing arc or a layer above M7. `make trial-broken` runs it on a copy with a pin on M8, a late arc left out and an early arc 20 ps late, and must fail |
| `make picture` | `runs/route.png`, the routed layout drawn from the final database, cells coloured by unit and the clock trees on top |
| `make check` | floorplan and scan rules (frozen outline, utilization, macros, pins, supplies, constraints, chains) on the global placement |
| `make early` | `signoff run --early` on the global placement |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-gds-layers`, `check-clock-tree` | the project's own checks beside sign-off |
| `make clock-paths` | the latest, earliest and latest undelayed sink of a clock at SS, stage by stage (`CHECK_DB`, `CHECK_SPEF`, `CHECK_CLOCK`) |
| `make model-check` | self-check of the reference model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make thread-trial` | one stage (`THREAD_TRIAL_STAGE`) rerun with another thread count (`THREAD_TRIAL_THREADS`) from the main build's input, its database compared with the main build's as DEF text |
| `make eco-spacing-trial` | the eco stage twice on a copy of the routed database, with a new wire beside a clock wire under a spacing rule: it must keep the rule with the held clock metal widened and break it without |
| `make integration-tables RUN=...` | regenerates the pin, port cell, feed point and clock tables of the integration notes from the final database and the own checks' log of a `make signoff` |
| `make drive-path REPORT_PIN=...` | the buffers from a port to one pin with their slews, loads and wire, on the eco stage's database at `REPORT_CORNER` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the model's test vectors |
| `model/` | Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | platform derivation and the project's own checks |
| `signoff/` | sign-off configurations of release 1.2 and of the ECO, their shared part, locked limits and open items |
| `eco/stats_clear/` | the statistics-clear ECO: RTL and bench patches, the ECO script, its repair step, its make rules and the clear-to-zero fault |
| `tests/faults/` | deliberate faults that the testbench must catch |
| `doc/` | implementation plan, interface specification, integration notes for the chip, design review |
| `runs/` | run table, run records and pictures |
