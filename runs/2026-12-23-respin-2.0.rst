=====================
Re-spin: release 2.0
=====================

Release 2.0 is the re-spin of the block: release 1.3's function in the RTL,
51 clusters of spare cells, and the high-fanout leaf nets picked by rule.
This record covers the first builds of 2.0 in the main build folder, all on
the flow's pinned ten threads, and the changes to the flow that they led
to. None of them is a release build: no clean clone has run ``make
signoff`` at a 2.0 commit yet.

Function
========

The RTL freeze for 2.0 is ``6ff1ee7``, which folds release 1.3's design and
bench patches into ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``. The
folded trees were compared with a clean checkout of ``51e24a5`` with both
patches applied and were equal. The clear-to-zero fault is
``tests/faults/clear_to_zero.patch``, a ``[[fault]]`` of the main
configuration. The bench caught the early-second-flush fault (DR-14) again
after the fold (``18f9b27``: the flush segment of the random run now has 12
groups, then 4), and the dropped-count half of the clear-to-zero fault at
13 of 56 quarter-cycle offsets of the egress reset instead of one.

Sign-off on the first full build (signoff-11, on eco-10) passed bench (16
of 16), coverage, mutants (2 of 2), faults (3 of 3), equivalence, gate-level
simulation, design and the RTL checks; the uniform, hot-group and one-bank
rates read 0.9965, 1 and 0.5. Three mutants survive, as in release 1.3
(``mutants.csv`` of signoff-11, and of a mutants-only run on ``65b2ce7``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Finding
   * - 9
     - ``agg_bank.sv`` line 106, bank 1: ``~bcast_valid`` stuck at 1 in
       the idle term
     - no change at the ports found. In every bank, free credits, the
       broadcast valid, the queue occupancy and the pending credit return
       add up to 4, so the barrier's credit check is closed whenever the
       mutated term would open it.
   * - 90
     - ``agg_bank_pipe.sv`` line 200, bank 2: ``free_credits > 1`` becomes
       ``> 0``
     - seen at the ports, but only as differences that the interface
       specification allows: FLUSH_DONE moves by -404 to +336 cycles, and
       EVICT against FLUSH for a group and the order of beats across banks
       change. The walk bound leaves out cycles in which a bank waits for
       emission room, and the mutant's extra cycles are such waits
       (longest walk without them 1,016 cycles in both).
   * - 109
     - ``agg_bank_pipe.sv`` line 121, bank 3: bit 6 of ``init_index``
       inverted
     - no change at the ports found. The init walk writes slot n XOR 64 on
       even steps, so it still writes all 256 slots with zero once and ends
       in the same cycle, and nothing reads the table before
       ``init_done``.

These findings come from analyses run outside the repository, so they are
not repeated by any make target. On a reduced model of ingress, the four
bank queues and the barrier (bank pipelines as free inputs), k-induction
(SBY, depth 6) proved the original and mutated barriers equal in every
cycle. The init walker, extracted with reset as a free input, was proved by
PDR to give the same ``init_done`` and to write every slot before it. Each
property failed on a deliberately broken copy. Both are proofs of those
models, not of the whole design. A comparison of every port value over 12
random seeds of 200,000 core cycles on sign-off's mutated netlists (with
records, FLUSH, STATS, STATS_CLEAR, unknown opcodes, throttled egress, and
1,092 core resets, 625 of them inside an init sweep) found no difference
for 9 and 109, and one in every seed for 90. For 90, 2,000 walks of bank 2
compared against the original showed the timings above. A bench that
catches 90 would need the emission credit state, which only internal
probes reach, or a walk bound that counts every cycle. The bench was left
as it is.

2.0's synthesis (synth-7) was compared with the synthesis of release 1.3's
patched copy, built from a clean archive of ``51e24a5`` with ``make
sc_synth``. The netlists differ in 20,214 lines, each a source-path
attribute that names the copy's folder; with those attributes taken out
both have 440,651 lines and are equal.

Spare cells
===========

``flow/spares.tcl`` placed 51 clusters of 17 cells (867 cells, 99.7 um2, all
RVT), four of them with ``egress_clk`` flip-flops, after global placement
and before scan stitching. The chains hold 19,662 flip-flops, of 1,638 or
1,639 each, 550 on ``egress_clk``. The floorplan and scan rules and
sign-off's early check pass on that database, in CI too. ``make
check-spares`` passes on the final database of eco-10: every cluster
within 3.73 x 2.16 um, 1,632 gate inputs tied, 765 outputs open, every
spare flip-flop on a chain of its clock, and every standard cell within
27.65 um of a cluster. Repair sized four spare flip-flops up (SDFHx2 and
SDFHx3), those at the end of long scan hops. ``make check-spares-broken``
fails, as it must, on the copy without a cluster (items 1 and 5) and on the
copy with a spare output on a design net (item 4).

Clock tree
==========

The clock tree stage of 2.0 went through four changes, each found from the
stage's worst paths or its skew rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (estimates at SS)
   * - cts-11
     - the flow of release 1.2, spares joined after the skew rounds
     - setup -48.4 ps. The worst paths run from bank 2's count write-data
       flip-flops, 53 of which stand in bank 3's channel, 40 um from the
       logic in bank 2's channel. Hold repair put delay cells halfway, on
       the macro between them, and legalization moved them beside the
       flip-flops, where they drove the 37 um wire back (204 ps at SS).
   * - cts-12
     - hold buffers on a macro or its halo go to the centre of their loads
       (``flow/hold.tcl``)
     - setup -5.3 ps, 115 of 3,518 hold cells moved; skew target 393.4 ps,
       latest leaf 409.3 ps
   * - cts-13
     - skew rounds: a delay buffer that drives registers counts as delayed
       when the target is set, and for its leaf when chains are trimmed
     - setup -0.3 ps; target 379.1 ps, latest leaf 395.0 ps. The first
       round's latest leaf (473.9 ps) hangs on a second-level net whose
       far loads stand 147 um from its buffer.
   * - cts-14
     - second-level nets of the register trees split where the far load
       lies over 60 um from the buffer (four nets); a spare more than 15 um
       from a register of its leaf gets a buffer of its own beside the
       leaf's buffer (24 spares)
     - setup +10.8 ps, hold -4.3 ps; first round's latest leaf 370.1 ps,
       target 358.4 ps, latest sink 367.8 ps (a spare)
   * - cts-15
     - as cts-14, with the spares' own buffers joined before the rounds
     - target 374.5 ps, set by the spares' buffers; stopped
   * - cts-16
     - as cts-14, with the spare's buffer above the last delay buffer of
       the leaf's chain, since its buffer and long wire took about one
       delay buffer longer than the leaf's buffer (38.6 and 14.1 against
       28.7 ps for a spare 68 um away)
     - setup -1.2 ps, hold -4.3 ps; target 358.4 ps, latest sink 346.6 ps,
       earliest 302.3 ps (both spares)

Two attempts were stopped in the first round: joining the spares before
the split of long leaves, with the split repeated, put one leaf at 566 ps,
and a buffer placed at the spare itself, fed from the leaf's input net,
put its leaf at 568 ps. Both move the long wire onto a net that feeds other
leaves.

A build without spares (``SPARE_CELLS=0``, ns-3, the scripts of cts-14,
which differ from cts-16's only in how a spare is joined) gives 925 leaves
from the tree and its split as the build with spares does (cts-16 adds the
24 spare clock buffers), the same SRAM feeder
leaves for all eight macros, a final skew target of 357.2 ps against
358.4 ps, and its latest sink at 342.7 ps against the spares' 367.8 ps
(``make clock-paths``, estimates). Since cts-14 one SRAM clock is fed
beside the split copy of a second-level buffer, in both builds, where
release 1.2 fed it beside leaf 11.

After extraction (``make check-clock-tree`` on the eco stage's parasitics,
no derates), the core clock read:

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion SS
     - Skew SS
     - Skew TT
     - Skew FF
     - Latest sink at SS
   * - eco-10 (cts-13)
     - 391.5 ps
     - 102.3 ps
     - 89.1 ps
     - 80.8 ps
     - spare_w_2 (registers up to 368.1 ps)
   * - eco-11 (cts-14)
     - 348.4 ps
     - 84.1 ps
     - 59.7 ps
     - 52.8 ps
     - spare_0_1
   * - eco-12 (cts-16)
     - 342.5 ps
     - 77.6 ps
     - 66.7 ps
     - 60.6 ps
     - a crossing FIFO word register; the earliest sink is a spare
   * - release 1.2 (eco-8)
     - 332.3 ps
     - 58.9 ps
     - 45.3 ps
     - 46.1 ps
     - a register

The limits are 350 ps and 80 ps at every corner. eco-11 missed the skew
at SS by 4.1 ps, with a spare flip-flop as the latest sink and a bank 2
pipeline register as the earliest (264.4 ps); sign-off's own clocks check
on eco-11 (``--only clocks,electrical``) passed, since it judges port skew
and clock pin slew, not the tree's spread. eco-12 meets both limits at
every corner, with 7.5 ps of insertion and 2.4 ps of skew to spare at SS.

High-fanout nets
================

``flow/fanout.tcl`` picks nets after each repair pass: 563 at placement
(1,132 tree buffers, no clone), none at the clock tree stage, three to five
at global routing, and global routing then finds none left. Placement
ended at +84.4 ps of setup and +3.7 ps of hold (release 1.2: +40.1 and
-0.8 ps).

Routing and the eco stage
=========================

.. list-table::
   :header-rows: 1

   * - Run
     - Global routing
     - Detailed routing
     - Eco stage
   * - eco-9 (cts-12)
     - grt-11: +0.5 ps, hold +0.6 ps
     - route-9: +16.6 ps, 0 violations
     - +16.6 ps, hold +4.3 ps, 2 slew misses on clock nets (330.9 ps)
   * - eco-10 (cts-13)
     - grt-12: +3.3 ps, hold +4.9 ps
     - route-10: +22.2 ps, 0 violations
     - +22.2 ps, hold +2.2 ps, 11 slew misses up to 427.9 ps, all inputs
       of leaf buffers on the long second-level net; 13 pins over 288 ps
   * - eco-11 (cts-14)
     - grt-13: +2.0 ps, hold -4.4 ps (85 endpoints)
     - route-11: +20.9 ps, 0 violations
     - +20.9 ps, hold +1.0 ps after 62 threshold-voltage swaps, 0 slew
       misses, 0 pins over 288 ps
   * - eco-12 (cts-16)
     - grt-14: -3.3 ps (8 endpoints), hold -4.6 ps (77 endpoints)
     - route-12: +31.9 ps, hold -7.4 ps, 0 violations
     - +31.9 ps, hold +2.0 ps after 115 swaps for hold and 11 cells added
       or resized, 0 slew misses, 0 pins over 288 ps

Global routing of cts-14 and cts-16 closed neither setup nor hold in the
stage (2.0 and -3.3 ps, 85 and 77 hold endpoints), where release 1.2's
grt-10 left +2.1 and +9.8 ps; detailed routing and the eco stage then
closed both on the flow's extraction. Why the stage's hold repair, which
reached +10 ps on its own estimate, ended under zero after the incremental
routing was not looked into.

eco-12 has 74,654 cells without taps and fill and 12,732.0 um2 of cells:
55.9% of the core with the macros, 40.3% of the area beside them, and
18.6% SLVT. Less the 867 spare cells (99.7 um2) and the 24 spare clock
buffers (2.4 um2), the same database has 73,763 cells and 12,629.9 um2,
55.7% and 39.9%. Those figures take the spares out of eco-12; no build
without spares was routed. Utilization at floorplan is 50.03% of the
frozen core (release 1.2: 49.97%).

Sign-off
========

``signoff run signoff/agg_combiner.toml --record`` on eco-12 (signoff-12,
ten jobs) gave SIGNOFF PASS with 30 checks passed, ``[[rebuilt]]`` against
the committed LEF abstract among them, and wrote ``runs/signoff.csv``. The
project's own checks pass on the same build: scan shift on all 12 chains,
reset, clock tree, SLVT share, GDS layers, final floorplan and the spare
check. The stages from the clock tree to the eco stage of that build ran in
a trial folder (cts-16 to eco-12) with the scripts of ``d7b4293`` and the
main build's placement, and were copied into the main build folder, where
the stage hashes matched; finish, GDS and views ran there. Sign-off on
eco-10 (signoff-11) had failed clocks (port skew and clock pin slew at
spare flip-flops), electrical (11 clock-net pins up to 428 ps) and record
(the recorded figures were release 1.2's).

Flow extraction against sign-off
================================

The eco stage of eco-12 read +31.9 ps of setup where sign-off read +8.3 ps.
Timing the final database of the first release build with its views' SPEF
read +8.3 ps, and the eco stage's database with its own SPEF read +31.9 ps.
Crossing the two (each database with the other's SPEF) read +31.9 ps both
ways, so the difference lay in net names, not in the extraction. The worst
path differed in one net, the output of ``net6599_fanout1`` in bank 1's
pipeline: 21.2 fF and 66.1 ps of slew on the eco stage's parasitics, 30.4 fF
and 98.7 ps on the views'. That net and its buffer share a name, since
``flow/fanout.tcl`` names each tree buffer after its net. In the eco
stage's SPEF the net and the instance are written under the same name, and
``read_spef`` attaches no parasitics to the net, which then carries only
its pin loads. The finish stage renamed 1,148 such nets for the netlist's
sake, so the views and sign-off saw the full load. Release 1.2 had no
fanout trees, and there both read +13.0 ps.

``cd30cba`` renames those nets in the route stage, before extraction. The
route stage's database of the first release build, renamed and extracted,
read +8.3 ps of setup and -7.4 ps of hold, against +31.9 and -7.4 ps
before. In the second release build the route and eco stages read +8.3 ps,
as sign-off does.

Release build
=============

The first release build, one ``make signoff SIGNOFF_ARGS=--record
NUM_THREADS=5 SIGNOFF_JOBS=10`` in a clean clone of ``65b2ce7`` with an
empty build and home (rb-1, 110 minutes), repeated the main build exactly.
Every stage reported the figures of place-10, cts-16, grt-14, route-12 and
eco-12, sign-off (signoff-13) gave SIGNOFF PASS with 29 checks passed (the lock check
had no lock to compare in the clone, where signoff-12 passed it) and the same ``runs/signoff.csv`` as signoff-12, and every own check passed
with signoff-12's figures. ``make trial`` passed on its views.

The second release build (rb-2) ran the same way at ``cd30cba``, which
renames the nets above; the stages up to global routing are the same.
Its route stage renamed 1,148 nets and read +8.3 ps of setup and -7.4 ps
of hold, and the eco stage made 114 swaps for hold and one for slew (eco-12:
115 and one), added or resized the same 11 cells and ended at +8.3 ps and
+2.0 ps. Sign-off (signoff-14) gave SIGNOFF PASS with 29 checks passed, and
its figures equal signoff-12's except power, 71.7157 mW against 71.7156 mW.
``runs/signoff.csv`` is the one that it wrote. Every own check passed with
signoff-12's figures, the spare check among them, and the tables of the
integration notes, generated from eco-13, equal those of eco-12 but for the
run's name. The layout picture drawn from eco-13 is the same file.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran on rb-2
     - Result
   * - signoff-14
     - ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=5 SIGNOFF_JOBS=10``
       from an empty build and home
     - SIGNOFF PASS, 29 passed (lock, frozen, antenna, levels, record not
       applicable), 107 minutes from synthesis
   * - release-2.0
     - ``signoff run signoff/agg_combiner.toml --release -j 10``
     - SIGNOFF PASS, 30 passed, record 18 of 18 equal
   * - drc-s1, drc-s2, drc-s3
     - ``--only drc --seed`` 1, 2 and 3
     - pass, 0 violations on each draw of 94 windows
   * - trial
     - ``make trial``, then ``make trial-broken``
     - pass: late arcs within 0.2 to 0.5 ps of the netlist, early arcs
       1.2 to 1.6 ps before it, setup and hold arcs equal. The broken copy
       fails on the early arc 18.6 ps late and the missing arcs of
       ``out_valid``, as it must

``--release`` on rb-1 (release-2.0a) also passed with 30 checks.


Against release 1.2
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eco-8, signoff-7)
     - 2.0 (eco-13, signoff-14)
   * - core setup WNS at SS
     - +13.0 ps
     - +8.3 ps (the eco stage of eco-12 read +31.9 ps)
   * - hold WNS at FF, TT, SS
     - +4.2, +14.5, +25.9 ps
     - +2.0, +10.0, +22.2 ps
   * - worst slew at SS, FF
     - 298.6, 303.4 ps
     - 287.3, 232.5 ps; 0 pins over 288 ps
   * - core insertion and skew at SS
     - 332.3 ps, 58.9 ps
     - 342.5 ps, 77.6 ps
   * - core insertion and skew at FF
     - 241.7 ps, 46.1 ps
     - 254.7 ps, 66.2 ps
   * - cells without taps and fill
     - 72,295
     - 74,654 (867 spares)
   * - cell area
     - 12,443.2 um2
     - 12,732.0 um2
   * - SLVT share
     - 18.1%
     - 18.6%
   * - IR drop VDD, VSS
     - 2.15%, 1.83%
     - 1.94%, 1.67%
   * - power at SS (estimate)
     - 71.0 mW
     - 71.7 mW
   * - wire
     - 694,713 um
     - 709,732 um

The re-spin gives up 4.7 ps of setup, 2.2 ps of hold at FF, 10.2 ps of
insertion and 18.7 ps of skew at SS against release 1.2. The skew's ends
are a spare flip-flop (earliest) and a crossing FIFO register (latest); the
spares' clocks reach them over up to 73 um of wire. Whether the setup and
hold losses come from the spares, the fanout trees or the clock tree
changes was not separated; a build without spares was taken only to the
clock tree stage. The worst setup path starts at bank 1's ``s2_near``
register, whose net the placement repair buffered and the fanout rule then
split into a tree (a register driver with over 40 ps of slack on the
placement estimate). The tree buffer drives 30.4 fF at 98.7 ps of slew
after extraction, and its stage and the inverter after it take 108.8 ps.

Open
====

- 2.4 ps of skew margin at SS remain.
- Hold at global routing ends under zero (77 endpoints), and the eco stage
  closes it with threshold-voltage swaps; why the stage's own repair,
  which reached +10 ps on its estimate, ends below zero after incremental
  routing was not looked into.
- Once in this record a clock tree stage of the build without spares
  stopped with a Tcl error in the scan reorder (``can't read "path"``),
  on scripts that were then changed; its cause was not found.
- The mutant analyses above ran outside the repository and are not
  repeated by any make target.
