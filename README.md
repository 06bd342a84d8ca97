# agg_combiner

The partial-aggregate combiner of the query-offload SmartNIC. It takes records
from the receive parser on a 256-bit valid/ready stream, merges each record into
a per-group partial aggregate (sum, count, minimum, maximum) held in eight
`fakeram_256x128` SRAM macros, and sends evicted and flushed groups to the DMA
engine on a second 256-bit stream. It is one flat hard block on the ASAP7 stack
cut to seven metal layers (M1 to M7), with a 1.1 GHz core clock and an
asynchronous 800 MHz egress clock, closed at SS 0.63 V 100 C.

![routed agg_combiner](runs/route.png)

Routed layout of release 2.2 (run fr-1 of the build rb-4), drawn from the
final database by `make fifo-reset-picture`. Cells are coloured by
unit: ingress blue, bank queues violet, bank pipelines green, egress orange,
and the egress output stage on the egress clock yellow. The eight SRAM
macros are outlined in a row across the middle, each bank a mirrored
key/sum macro and a count macro facing across a 14.4 um channel. The 51
spare cell clusters are framed in magenta, and the two clusters with
spares in use in green: 5_0 near the south edge (the error flag) and 7_4
east of the macro row (the crossing FIFO's pointer clear). The `core_clk` tree is
drawn in black and the `egress_clk` tree in red, heavy where a net carries
an eighth or more of its clock's sinks. Leaf clock nets and power straps
are left out.

## Release 2.2

Release 2.2 mends a fault of the crossing FIFO as a metal-only ECO on
release 2.1. Releases 2.0 and 2.1 clear the FIFO's write pointer at the
first edge of a core reset, before the egress side has seen the reset
request through its own synchronizer. After a core reset alone, with the
FIFO idle at a pointer other than zero, the egress side can then take an
entry that was not written since the reset and send a word already
delivered or never written. Release 2.2 clears the pointer only at the
acknowledge of a reset request, when the egress side holds its copy of the
pointer in clear (implementation plan, sections "Reset of one domain" and
"Metal-only ECO (release 2.2)"; record "Crossing FIFO pointer clear:
release 2.2"). The change is one spare NAND2 (`spare_7_4_NAND2x1_0`) into
the gate that keeps the seven pointer registers, and five nets rerouted on
M1 to M4. No cell is added, removed, moved or resized, and the masks of
M5 to M7, V4 to V6 and the base layers are release 2.1's. The RTL and the skew
testbench of the FIFO live in `eco/fifo_reset/` as patches applied to a copy
after release 2.1's. `make signoff` builds release 2.0 and the ECO of 2.1 as
before, then the ECO of 2.2 and its views, and runs all three
configurations with the own checks.

The testbench that shows the fault, `make fifo-reset-skew`, delays one
handshake wire into the other side's synchronizer in the bench and sweeps
the egress clock's phase in 10 ps steps. On release 2.1's RTL the core-reset
cases fail in 10 of 125 phases at 100 ps of skew and 30 at 300 ps
(`make fifo-reset-skew-broken` must see that), and on release 2.2's copy
every case passes.

**Release 2.2 is commit `db8ef44`.** The machine's build folder was empty,
so build rb-4 rebuilt release 2.0's stages and release 2.1's ECO from the
frozen scripts, with release 2.0's and 2.1's figures repeated exactly
(setup +8.3 ps, hold +2.0 and +1.7 ps at FF, 16 nets of the 2.1 ECO), and then
the ECO of 2.2 (fr-1). `make signoff SIGNOFF_ARGS=--record` on that build
gave **SIGNOFF PASS** for release 2.0 (signoff-17, 30 passed), for release
2.1 (signoff-ef-4, 31 passed) and for release 2.2 (signoff-fr-1, 31 passed:
equivalence against the copy's synthesis, the check against the RTL,
`[frozen]` against release 2.1, goals and the LEF contract among them), and
the own checks of all three pass, the skew test both ways among those of
2.2. `--release` gave SIGNOFF PASS for release 2.0's configuration
(release-2.0c, 31 passed), for release 2.1's (release-2.1b, 32 passed) and for release
2.2's (release-2.2, 32 passed), each with the record check equal to
`runs/signoff.csv`. The drc group of release 2.2's configuration passed on
`--seed` 1, 2 and 3 (drc-fr-s1 to drc-fr-s3, 0 violations each), and `make
fifo-reset-trial` passed on its views. Releases 2.0 and 2.1 are rebuilt from
their own commits, and with equal stage hashes by `make signoff` at 2.2's.

Open in release 2.2:

- the skew testbench runs on the RTL alone, delays one wire at a time, has
  no model of metastability, and does not delay a Gray pointer against the
  request or one Gray bit against another,
- the items left open by releases 2.1 and 2.0 below, except the FIFO's
  pointer clear.

## Release 2.1

Release 2.1 adds an error flag to release 2.0 as a metal-only ECO: bit 16
of a STATS response is 1 when an ERROR response has been written since the
later of the last core reset and the last STATS_CLEAR (interface
specification, section "Error flag"). The flag is built from eight spares
of one `core_clk` cluster on release 2.0's final database. No cell of
release 2.0 is added, removed, moved or resized, fill included, and the new
wires lie on M1 to M4 (implementation plan, section "Metal-only ECO
(release 2.1)"; record "Error-flag ECO: release 2.1"). The frozen RTL, model,
bench and stage scripts of release 2.0 are unchanged; the change lives in
`eco/error_flag/` as patches applied to a copy and as the ECO's scripts.
`make signoff` builds release 2.0, runs its configuration, then the ECO and
its views, and runs `signoff/agg_combiner_error_flag.toml` with the own
checks.

**Release 2.1 is commit `1e18db0`.** Its release build rb-3 is a
clone with an empty build and home. Release 2.0's stages were built there
at `105750e`, whose stage hashes equal those of the closing commit, and came
out byte-equal to release 2.0's release build (final netlist and DEF). At
`1e18db0`, `make signoff SIGNOFF_ARGS=--record` found those stages current
and made the copy, the ECO (ef-5), its views and both sign-offs with the own
checks: release 2.0's configuration gave **SIGNOFF PASS** (signoff-16, 29
passed) and its own checks pass. The ECO's sign-off in that run was killed
by the kernel's out-of-memory handler while three drc runs shared the
machine, and `make error-flag-run SIGNOFF_ARGS=--record` on the same build
then gave **SIGNOFF PASS** with 30 checks passed (signoff-ef-3), equivalence against the copy's synthesis, `[frozen]` and the LEF contract among them. The ECO's own checks pass: scan shift on all 12
chains, reset, the clock tree on the ECO's extraction (unchanged: 342.5 ps
and 77.6 ps at SS), SLVT share, GDS layers, final floorplan, and the spare
check with the script's list of 8 used spares and 24 connections, which
also fails on its two broken copies as it must. `--release` gave SIGNOFF
PASS for release 2.0's configuration (release-2.0b, 30 passed) and
SIGNOFF PASS for the ECO's (release-2.1, 31 passed, the record check equal to `runs/signoff.csv`). The drc group of the ECO's
configuration passed on `--seed` 1, 2 and 3 (drc-ef-s1 to drc-ef-s3, 0
violations each), and `make error-flag-trial` passed on 2.1's views. Release
2.0 is rebuilt from its own commit `cd30cba` and, with equal stage hashes,
by `make signoff` at 2.1's commit.

Open in release 2.1:

- one departure from the plan's held layers: the gate that drives response
  word bit 16 feeds the four queue entries over an M6 run, and no other net
  reaches them, so the gate is rewired instead of being left unloaded. Its
  opcode input loses one V4 via and its M5 landing, the only change on M5 to
  M7 and V4 to V6. `[frozen]` keeps every held layer and excepts that net
  by name with the reason,
- hold at FF gives up 0.3 ps against release 2.0 (+1.7 ps) on a path that no
  rerouted net touches, by the coupling of the new wires,
- the crossing FIFO's pointer clear at the core reset's edge, mended in
  release 2.2,
- the items left open by release 2.0 below.

## Release 2.0

Release 2.0 is the re-spin of the block: the same pins, outline, macros,
power grid, clocks, modes and constraints, with release 1.3's statistics
clear (opcode 0x03) in the RTL instead of an ECO, 51 clusters of spare
cells for later metal-only changes, and the high-fanout leaf nets picked by
rule before global routing (implementation plan, sections "Spare cells" and
"High-fanout nets"; record "Re-spin: release 2.0"). The RTL freeze is
`6ff1ee7`. At its commit, `make signoff` builds only release 2.0 and signs it off with
`signoff/agg_combiner.toml`.

**Release 2.0 is commit `cd30cba`, signed off.** One `make signoff
SIGNOFF_ARGS=--record` in a clean clone of that commit with an empty build
and home (release build rb-2: runs synth-8, place-11, cts-17, grt-15,
route-13 and eco-13, then signoff-14) gave **SIGNOFF PASS** with 29 checks
passed, the LEF contract check (`[[rebuilt]]`) among them, and the
project's own checks pass: scan shift on all 12 chains, reset, clock tree
(core 342.5 ps of insertion and 77.6 ps of skew at SS), SLVT share, GDS
layers, final floorplan and the spare check. The lock check has nothing to
compare in such a clone; in the project folder it passes. `signoff run
--release` on the same build (release-2.0) gave SIGNOFF PASS with 30 checks
passed, the record check equal to `runs/signoff.csv`, and the drc group
passed on the draws of `--seed` 1, 2 and 3 (drc-s1 to drc-s3, 0 violations
each). `make trial` passed on its views and `make trial-broken` failed, as
it must. Later commits change only documents and `runs/`, which no stage
reads (record "Re-spin: release 2.0", section "Release build").

The first release build (rb-1, at `65b2ce7`) repeated the main build's
figures exactly and passed sign-off and `--release` too. `cd30cba` then
renamed 1,148 nets that shared a name with an instance before the route
stage's extraction. The route and eco stages had read them without
parasitics, and so read setup 23.6 ps better than sign-off. They now read
+8.3 ps, as sign-off does. The released database differs from rb-1's by
one threshold-voltage swap.

Open in release 2.0:

- margins given up against release 1.2: setup at SS +8.3 ps (release 1.2:
  +13.0 ps) and hold at FF +2.0 ps (+4.2 ps) on sign-off's extraction, core
  insertion at SS 342.5 ps (332.3 ps) and skew 77.6 ps (58.9 ps) by the
  clock check. The earliest core sink at SS is a spare flip-flop and the
  latest a crossing FIFO register; 24 spares are clocked over up to 73 um
  of wire through a buffer of their own. The worst setup path runs
  through a fanout tree buffer on a bank 1 pipeline register's net. Which
  change costs how much was not separated (record "Re-spin: release 2.0"),
- three mutants survive in unchanged logic. Analyses outside the
  repository found that 9 (bank idle term) and 109 (init index bit) change
  nothing at the ports, and that 90 (credit compare constant) changes only
  timing and order that the interface specification leaves free, so no
  bench from the ports catches it,
- global routing ends with hold under zero (77 endpoints, -4.6 ps) and the
  eco stage closes it by 115 threshold-voltage swaps,
- a core reset alone clears the crossing FIFO's write pointer at its edge
  and can send a stale or never-written word (mended in release 2.2).

## Earlier releases

Each earlier release is rebuilt from its own commit: a clone checked out at
the commit, an empty `build/` and `make signoff`.

- **1.3**, commit `51e24a5`, signed off (signoff-sc-4, SIGNOFF PASS, 30
  checks; `--release` 31). Release 1.2 with the statistics clear applied by
  an all-layer ECO to release 1.2's final database, in its own
  configuration. `make signoff` at that commit builds release 1.2, then the
  ECO and its views, and runs both configurations (record "Statistics-clear
  ECO").
- **1.2**, commit `051cdd8`, signed off (signoff-7, SIGNOFF PASS, 29 checks;
  `--release` 30; drc group on three further draws). Its figures are the
  comparison column of the targets table below (record "Release 1.2").
- **1.1**, commit `276b04f` (record "Third closing run"), and **1.0**, commit
  `58c2aa7` (record "Release 1.0").

## Targets and measured results

SRAM paths rest on the macro's typical-only Liberty, so every timing figure
that includes one is an estimate. Timing is at SS with 5% OCV (10% on the
SRAMs) and the specification's uncertainty, hold at FF, SS and TT. Every
figure is release 2.2's, from the build rb-4 (release 2.0's stages, the ECO
of release 2.1 ef-5, the ECO fr-1 and signoff-fr-1), unless the table names
another. Release 2.1's figure (rb-4, signoff-ef-4) follows in brackets where
the ECO moved it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup WNS (SS), every mode | 0 | +8.3 ps, bank 1 pipeline, as releases 2.0 and 2.1; `shift` +4.58 ns; 181.6 ps through the rerouted nets | signoff-fr-1, fr-1 |
| hold WNS, every mode and corner | 0 | +1.7 ps at FF, as release 2.1, +10.0 ps at TT, +22.2 ps at SS; 39.1 ps through the rerouted nets | signoff-fr-1, fr-1 |
| routing | no violation | 0 from the router on the 5 rerouted nets, 0 in the router's check of the 4 tiles around them; routing check passes | fr-1, signoff-fr-1 |
| DRC, LVS | no class of error beyond a stock block's | both pass; DRC 0 on the 94 windows of the default draw and of `--seed` 1, 2 and 3 | signoff-fr-1, drc-fr-s1 to drc-fr-s3 |
| static IR drop | at most 2.5% per rail | 1.94% VDD, 1.67% VSS | signoff-fr-1 |
| clock pin slew | at most 60 ps | 47.3 ps at TT, a spare flip-flop; clocks check passes | signoff-fr-1 |
| slew, capacitance | Liberty limits (320 ps), aim 288 ps | worst slew 287.3 ps at SS, 232.5 ps at FF, 0 pins over 288 ps; capacitance 15.8 fF of 23.0 fF; worst on a rerouted net 71.4 ps | signoff-fr-1, fr-1 |
| insertion delay, skew | at most 350 ps, 80 ps at every corner | core 342.5 ps, 77.5 ps at SS (77.6 ps); 283.5 ps, 68.7 ps at TT; 254.7 ps, 66.2 ps at FF. Egress 217.0 ps, 42.4 ps at SS; 169.8 ps, 28.7 ps at TT; 148.9 ps, 24.8 ps at FF | own check on the views' SPEF of fr-1 |
| cells added, removed, moved, resized | 0 each (metal-only) | 0, 0, 0, 0 against release 2.1; fill unchanged | signoff-fr-1 (`[frozen]`) |
| nets rerouted | at most 12, twice the plan's estimate of six | 5 (1 new) against release 2.1 | signoff-fr-1 |
| spares used | one cluster | `spare_7_4_NAND2x1_0`, 9 spares in use with release 2.1's 8 of cluster 5_0; the spare check passes with both scripts' lists | fr-1, own check |
| masks changed | M1 to M4 and V1 to V3 only, the plan's aim | M1 to M4 and V1 to V3 against release 2.1; M5 to M7, V4 to V6 and the base layers unchanged | `make mask-table` on rb-4 |
| uniform rate | at least 0.99 records/cycle | 0.9965 | signoff-fr-1 |
| hot-group rate | one record per cycle (1.0) | 1.0 | signoff-fr-1 |
| one-bank rate | one record every two cycles (0.5) | 0.5 | signoff-fr-1 |
| line and branch coverage | at least 90% | 100%, 100% on the copy | signoff-fr-1 |
| mutants caught | sign-off's bars | 29 of 30, 18 of 20 in control logic, on the copy | signoff-fr-1 |
| crossing FIFO skew test | no failing phase | 0 of 125 phases in every case and skew on the copy; 10 and 30 of 125 on release 2.1's RTL, as it must | own check on rb-4 |
| faults of the flag | caught | 3 of 3 (flag cleared by STATS, cleared by an egress reset, read after its clear) on release 2.2's copy | signoff-fr-1 |
| placed cells | about 48,000 (plan), ceiling 96,000 | 74,654 without taps and fill, 867 of them spares (9 in use) | signoff-fr-1 |
| cell area, final utilization | recorded | 12,732.0 um2, 55.9% of the core with macros | signoff-fr-1 |
| die area | 44,700 to 44,710 um2 (frozen outline) | 44,705.1 um2 (257.904 x 173.340 um) | signoff-fr-1 |
| utilization at floorplan | 50% | 50.03% of the frozen core | floorplan of rb-4 |
| SLVT share | at most 35% | 18.6% of 74,654 cells (17.2% with fill), none of them spares | own check on fr-1 |
| spare clusters | about 50 clusters, about 850 cells, every cell within 30 um | 51 clusters of 17 cells, 867 cells, farthest cell 27.65 um | own check on fr-1 |
| pins, outline | those of release 2.0 | `[[rebuilt]]` against `views/agg_combiner.lef` and `[frozen]` pins, pin order and outline pass | signoff-fr-1 |
| strap track share M4, M5, M6, M7 | at most 20% each | 0.0%, 17.7%, 17.5%, 17.5% (the straps are unchanged) | pdn stage of rb-4 |
| M8, M9, V7, V8 shapes in GDS | none | none | own check on the GDS of fr-1 |
| scan chains | 12, within 10% of the mean | 12 chains of 1,638 or 1,639 flops, the 51 spares included; shift simulation passes on every chain | own checks on the final netlist of fr-1 |
| four-state reset simulation | no control output unknown after reset | passes | own check on the final netlist of fr-1 |
| placement trial of the views | late arcs within 5 ps of the netlist, early and hold arcs bounded | passes on fr-1's views: late arcs within 0.5 ps, early arcs 1.2 to 1.6 ps before the netlist's, setup and hold arcs equal | `make fifo-reset-trial` on rb-4 |

Power at SS on the sustained workload is 71.7 mW, as releases 2.0 and 2.1, of which 49.4 mW is the
SRAMs' stated figure, so it is an estimate (signoff-fr-1).

## Building

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3.

`build/` holds every generated file. It may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: the model's self-check, then lock, design, testbench, coverage, mutants and the faults by sign-off beside the flow through global placement, spare insertion and scan stitching, then the floorplan and scan rules, the spare check and sign-off's early constraint check on that database, beside the design, testbench, coverage, mutants and faults of release 2.2's patched copy and the crossing FIFO's skew test on that copy and on release 2.1's RTL (23.8 minutes for `.ci/run` in a clean clone of `6b61b62` with an empty home, beside three `--release` runs). Release 2.1's copy, which differs from 2.2's only by the FIFO change and its test, is checked in `make signoff`. Global placement runs on the release's ten threads, so CI places exactly as the release build does up to that stage; legalization, routing and the eco stage are left to `make signoff` |
| `make signoff` | every stage to the GDS and the views of release 2.0, the ECO of release 2.1 on that database and the ECO of release 2.2 on 2.1's, each with its own views, then the whole `signoff run` of the three configurations (`signoff/agg_combiner.toml` for 2.0, `signoff/agg_combiner_error_flag.toml` for 2.1, `signoff/agg_combiner_fifo_reset.toml` for 2.2) with the project's own checks beside each. Every stage of the flow runs on ten threads, the count of the release build, whatever `NUM_THREADS` says, so a plain `make signoff` rebuilds the released database; `NUM_THREADS` (default 8) and `SIGNOFF_JOBS` set the threads of the checks and of sign-off. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make platform` | the seven-layer ASAP7 platform under `build/platform/asap7_7lm`, derived from the installed kit |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | each stage's database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | `build/flow/final.gds`, streamed with the seven-layer layer map, then checked for M8, M9, V7 and V8 shapes |
| `make views` | the hand-off views under `build/views/`, all from the final database: GDS, LEF abstract (checked for pins on the edge, supplies on the feed points and no layer above M7), Liberty at SS, TT and FF (one session each), SPEF, netlist with and without supplies, and standalone SDC for `func` and `shift` |
| `make trial` | the views placed twice (R0 and MY) in a small chip with a routed net to a pin of each interface, and the Liberty models timed against the netlist at every corner, the late model read with `-max` and the early one with `-min`. It fails on a late arc or a setup arc more than 5 ps from the netlist's, an early clock-to-output arc later than the netlist's or more than 5 ps earlier, a hold arc smaller than the netlist's or more than 5 ps larger, a missing arc or a layer above M7. `make trial-broken` runs it on a copy with a pin on M8, a late arc left out and an early arc 20 ps late, and must fail |
| `make picture` | `runs/route.png`, the routed layout drawn from the final database, cells coloured by unit and the clock trees on top |
| `make error-flag`, `error-flag-views` | release 2.1 under `build/eco/error_flag/`: the patched copy (`eco/error_flag/design.patch`, `bench.patch`) and its synthesis, the ECO on release 2.0's final database (`eco/error_flag/eco.tcl`, the router's check in a session of its own, `timing.tcl`), finish, GDS and the views under `build/eco/error_flag/views` |
| `make error-flag-signoff` | sign-off of release 2.1 alone, with its own checks (the spare check with the list of used spares and its broken copies among them) |
| `make error-flag-function` | design, testbench, coverage, mutants and the three faults of the error flag on the patched copy, by sign-off |
| `make error-flag-tap-trial` | the ECO script with a tap of the bit-16 net, whose wire carries M5 and M6: the stop before routing must fire |
| `make error-flag-trial`, `error-flag-picture` | `make trial` on release 2.1's views, and the layout picture drawn from its final database |
| `make fifo-reset`, `fifo-reset-views` | release 2.2 under `build/eco/fifo_reset/`: the copy with release 2.1's patches and then `eco/fifo_reset/design.patch` and `bench.patch`, its synthesis, the ECO on release 2.1's final database (`eco/fifo_reset/eco.tcl` with `flow/spare_eco.tcl`, the router's check in a session of its own, `flow/spare_eco_timing.tcl`), finish, GDS and the views under `build/eco/fifo_reset/views` |
| `make fifo-reset-signoff` | sign-off of release 2.2 alone, with its own checks (the spare check with the used spares of both ECOs, and the skew test both ways, among them) |
| `make fifo-reset-function` | design, testbench, coverage, mutants and release 2.1's three faults on release 2.2's copy, by sign-off, then the skew test both ways (part of `make ci`) |
| `make fifo-reset-skew`, `fifo-reset-skew-broken` | the crossing FIFO alone under Icarus (`scripts/check_fifo_skew.sh`), with one handshake wire into the other side's synchronizer delayed by 0, 100 and 300 ps in the bench and the egress phase swept in 10 ps steps, seven cases; it must pass on release 2.2's copy, and must fail on release 2.1's RTL (about 18 s each) |
| `make fifo-reset-trial`, `fifo-reset-picture` | `make trial` on release 2.2's views, and the layout picture drawn from its final database |
| `make check` | floorplan and scan rules (frozen outline, utilization, macros, pins, supplies, constraints, chains) on the global placement |
| `make early` | `signoff run --early` on the global placement |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-gds-layers`, `check-clock-tree` | the project's own checks beside sign-off |
| `make check-spares` | the spare clusters on the newest database (`CHECK_DB`): counts by type against `flow/spares.tcl`, boxes, ties, open outputs, each spare flip-flop on a chain and on an ungated leaf of its clock, and every standard cell within 30 um of a cluster (not judged before legalization). `make check-spares-broken` must see it fail on a copy without a cluster and on one with a spare output connected. On an ECO's database, `CHECK_SPARES_USED` names the list of the spare pins that the ECO rewired (`<instance> <pin> <net>` on each line), each used spare must sit on exactly those nets, and `make check-spares-used-broken` must see the check fail on copies with an unlisted gate of the used cluster connected |
| `make contract-compare` | the build's LEF abstract against one written from a floorplan of release 1.2's commit (`make contract-floorplan`), pin by pin and the outline; `make contract-compare-broken` must see it fail on a pin moved by one track |
| `SPARE_CELLS=0` | a build without the spare clusters (for example `make cts FLOW_DIR=build/flow-nospares SPARE_CELLS=0`), to compare the clock tree with |
| `make clock-paths` | the latest, earliest and latest undelayed sink of a clock at SS, stage by stage (`CHECK_DB`, `CHECK_SPEF`, `CHECK_CLOCK`) |
| `make model-check` | self-check of the reference model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make thread-trial` | one stage (`THREAD_TRIAL_STAGE`) rerun with another thread count (`THREAD_TRIAL_THREADS`) from the main build's input, its database compared with the main build's as DEF text |
| `make eco-spacing-trial` | the eco stage twice on a copy of the routed database, with a new wire beside a clock wire under a spacing rule: it must keep the rule with the held clock metal widened and break it without |
| `make integration-tables RUN=...` | regenerates the pin, port cell, feed point, clock and spare cluster tables of the integration notes from the final database and the own checks' log of a `make signoff` |
| `make mask-table GDS_BEFORE=... GDS_AFTER=...` | rewrites the mask table of the integration notes: every layer of two GDS streams with its shape count in each, the area in only one of them after a flat XOR and whether it changes. It fails on a missing or unreadable stream (about 4.5 minutes for two streams of release 2.0 on three threads) |
| `make drive-path REPORT_PIN=...` | the buffers from a port to one pin with their slews, loads and wire, on the eco stage's database at `REPORT_CORNER` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen at release 2.0 |
| `tb/`, `tests/cases/` | self-checking testbench and the model's test vectors |
| `model/` | Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | platform derivation and the project's own checks |
| `signoff/` | sign-off configuration of each release, its shared part, locked limits and open items |
| `views/` | the LEF abstract of release 2.0, the chip's pin contract, which sign-off compares every build with |
| `tests/faults/` | deliberate faults that the testbench must catch |
| `eco/error_flag/`, `eco/fifo_reset/` | the metal-only ECOs of releases 2.1 and 2.2: RTL and test patches applied to a copy, the ECO scripts and make rules, and 2.1's faults |
| `doc/` | implementation plan, interface specification, integration notes for the chip, design review |
| `runs/` | run table, run records and pictures |
