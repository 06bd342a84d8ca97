=====================
Statistics-clear ECO
=====================

Release 1.3 adds STATS_CLEAR (opcode 0x03) to the final database of release
1.2 as an all-layer ECO. The RTL change is a patch to a copy, and the copy's
synthesis is the reference for equivalence. The ECO script
(``eco/stats_clear/eco.tcl``, checked by ``check.tcl``, then
``repair.tcl``) edits the database by query from the register names. Runs
sc-1 to sc-5 were made on the build of release 1.2 (the database of eco-8),
sc-6 in a first release build of 1.3 and sc-7 in the release build, all at
ten threads.

Netlist change
==============

The decode of release 1.2 was read before the script was written, by
tracing the D cone of ``u_ingress/request_kind[0]``. ABC had shared one
XOR2 of the inverted opcode bits 1 and 0 between the FLUSH and STATS
compares. It asks for the barrier among the opcodes 0x00 to 0x03, and an
OR4 clears kind bit 0 for STATS. The script finds both by query and
changes them with no new cell::

   stats clear: barrier decode u_ingress/_1804_ XOR2x2_ASAP7_75t_SL becomes NAND2x2_ASAP7_75t_SL
   stats clear: kind decode u_ingress/_3062_ pin B moves from u_ingress/_1666_ to u_ingress/net5005

The path through the XOR2 had 314 ps of setup slack at SS, and the counter
D pins had 279 ps at least and 68 ps of hold, so the gates at the D pins
cost no margin. The clear decode takes the egress reset copy behind the
buffer nearest to it (``u_egress/net6757``, 18.1 um away). The 224 new cells
equal the plan's estimate, and detailed placement put each within 1.03 um
of its target with every other cell locked.

Routing
=======

The final database has 621,913 filler cells, which the script removes
first. The new cells then sit where filler was, under wires that had passed
over the filler freely.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets opened
     - Result
   * - sc-1
     - 447, the nets of the new and changed cells
     - 18 violations on M2 (11 shorts) stayed over the later iterations.
       Stopped by hand, with no report written.
   * - sc-2
     - 840, with the 393 nets whose M1 or M2 metal lies over a new cell
       (54 nm along the row)
     - 7 violations on M2 (corner spacing, end of line) between rerouted
       and held nets. A second detailed route in the same session, with the
       named nets open, stopped on DRT-0218 (guide not connected).
   * - sc-3
     - 1,052, with 605 nets over or within six M2 tracks of a new cell along
       the row and one across it
     - The same 7 violations on the same four pairs. The second route in
       the session stopped on DRT-0053.
   * - sc-4
     - 1,056, sc-3's and the 4 held nets that sc-3's violations named, in a
       new session from the release database
     - 0 violations after 7 iterations, detailed routing 224 s. The
       script's check found no wire of a held net changed.

The four violation pairs of sc-2 and sc-3 are a rerouted net beside a held
net whose wire end it cannot pass within the end-of-line rule, for example::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:u_egress/u_resp_queue/_0232_ net:u_egress/u_resp_queue/net5762
   	bbox = (179.3250, 28.8000) - (179.3470, 28.8180) on Layer M2

The stage then ran the script again from the release database with the
nets that the violations name open from the start, three attempts at most
(``eco/stats_clear/eco.mk``). sc-4 is that second attempt run by hand with
the eight nets of the four pairs, four of which were already open. The
stamp of the stage on the build of release 1.2 was written by hand after
sc-4, so the make recipe's two attempts run first in the release build.

Sign-off of sc-4 and the router's blind spot
============================================

The ECO configuration was run on sc-4 after the finish stage and the views
(run signoff-sc-1, signoff 1.6d, six jobs, without ``--record``). Frozen,
equivalence against the copy's synthesis, rtl, structure, placement, slack,
electrical, clocks, power, ir, lvs, gatesim, bench, coverage, mutants and
the goals passed. Routing and DRC failed::

   FAIL  routing      6 of 8 items passed, 1826 s
           fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: u_egress/u_resp_queue/_0175_ and u_egress/u_resp_queue/net5761 at 198.462 12.861 um, ...
           fail rules/Corner_Spacing/M3: 8 in .../routing/violations.txt: ...
   FAIL  drc          3 of 4 items passed, 1994 s
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (204.11, 32.30) in agg_combiner, ...

Each of the 12 pairs is a rerouted net beside a held one. The router had
reported no violation, because it judges its new wires against held
wiring, which is special wiring in the round, by fewer rules than against
its own. The router's checker (``check_drc``) on the released layout finds
the pair at 198.46, 12.85 um in a 20 um tile in 6 s. On the release
database the same checker also reports 18 pairs between held nets that
sign-off passes, and spacing within single nets at tile edges.

In run sc-5 the 31 nets of these pairs and of sc-3's were open from the
start. The router again reported none, and the checker found 5 new pairs,
one of them between two open nets that the router had routed and judged
itself, the rest between an open and a held net. The script then checked
the tiles around every open net once the wires were released (in sc-6),
counting only a pair of an open and a held net and opening the held net in
the next attempt; that check now runs in a session of its own (release
build below).

First release build
===================

A clean clone of ``67f5f70`` with an empty build and an empty home ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``. Synthesis to the
views of release 1.2 repeated release 1.2's stage hashes (floorplan
``1c345995``, pdn ``3e07adde``, gpl ``c4b10da5``, finish ``f74bbf2d``), and
its final DEF is byte-equal to that of release 1.2's build. The
run was stopped before the ECO stage once sc-4's sign-off had shown the
corner-spacing pairs, the clone was moved to ``95d2644``, which adds the
script's check, and ``make signoff`` ran again. The ECO stage (sc-6) took two
attempts::

   stats clear: 1052 nets open, wires taken off 828
   stats clear: 7 routing violations
   ...
   stats clear: 4 nets named by an earlier attempt's violations are open too
   stats clear: 0 routing violations
   stats clear: 53 tiles around the open nets checked in 178 s, 0 violations between an open and a held net
   stats clear: result, worst setup slack 13.0 ps, worst hold slack 5.3 ps, 0 slew misses

Its final DEF is byte-equal to that of sc-4. Sign-off of the same build::

   SIGNOFF PASS agg_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  routing      6 of 8 items passed, 1685 s
   FAIL  drc          3 of 4 items passed, 1474 s
   SIGNOFF FAIL agg_combiner_stats_clear (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

signoff-8 (release 1.2's configuration) wrote the same figures to
``runs/signoff.csv`` as signoff-7. signoff-sc-2 found the same 12 pairs as
signoff-sc-1. The script's check had run and found none, so it does not
see what sign-off sees. The same check in a session of its own (run sc-6c, the
script's two procedures on sc-6's routed database, with the 992 nets whose
DEF entry changed as the open nets) found 13 pairs in the same 53 tiles in
about 3 minutes, the 12 of sign-off and one more on M3 at 233.41, 52.97 um::

   FRESH 53 tiles, 13 violations between an open and a held net
   V {Corner Spacing} M2 198.4600 12.8520 198.4630 12.8700 {u_egress/u_resp_queue/_0175_ u_egress/u_resp_queue/net5761}

So the in-session check reads the router's state of that session, in which
the held nets are still special wiring, and the check must run in a session
of its own. The own checks
on the ECO's database and netlist pass: scan shift on all 12 chains,
four-state reset, clock tree (insertion and skew within 350 and 80 ps at
SS, TT and FF), SLVT share 18.1% of 72,519 cells, GDS layers and floorplan.
The LEF abstract of sc-6 equals release 1.2's in 548 pins, 616 shapes and
the outline.

Release build
=============

The build of sc-6 was lost when the build machine was replaced, before the
``--release`` runs started on it had been read; they are not recorded.

The ECO stage now runs the router's checker in a session of its own
(``eco/stats_clear/check.tcl``) on the database that each attempt writes,
and the script's own check in its session is gone (commit ``c0baa94``). A
clean clone of ``1699739``, with an empty build and an empty home, ran
``make finish gds views``, which rebuilt release 1.2 from synthesis to its
views (stage hashes floorplan ``1c345995``, pdn ``3e07adde``, gpl
``c4b10da5``, finish ``f74bbf2d``, as release 1.2's) in 72 minutes. The
clone was then moved to ``c0baa94``, which changes only the ECO's scripts
and documents, and ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``. The ECO stage (sc-7) took four attempts and 40.5 minutes
in all, each attempt 6 to 7 minutes of edit and routing and 3 to 3.5
minutes of the check::

   attempt 1: stats clear: 1052 nets open, wires taken off 828
              stats clear: 7 routing violations
   attempt 2: stats clear: 1056 nets open, wires taken off 832
              stats clear: 0 routing violations
              stats clear check: 1056 open nets, 53 tiles checked in 208 s, 13 violations between an open and a held net
   attempt 3: stats clear: 1069 nets open, wires taken off 845
              stats clear: 0 routing violations
              stats clear check: 1069 open nets, 53 tiles checked in 189 s, 3 violations between an open and a held net
   attempt 4: stats clear: 1072 nets open, wires taken off 848
              stats clear: 0 routing violations
              stats clear check: 1072 open nets, 53 tiles checked in 194 s, 0 violations between an open and a held net
   stats clear: 0 threshold-voltage swaps (0 for slew, 0 for setup, 0 for hold)
   stats clear: worst slew on the new cells 261.1 ps at u_egress/u_stats/stats_clear_load_dropped_0/A, 0 pins over 288 ps
   stats clear: result, worst setup slack 13.0 ps, worst hold slack 4.9 ps, 0 slew misses

Attempt 2 opened the same 1,056 nets as sc-4 and sc-6, and its check found
13 pairs, the count and places of sc-6c, so the check is seen to fail on a
layout that sign-off fails. Its pairs named 13 held nets, and attempt 3's
three more, which with attempt 1's four make the 20 nets of
``stats_clear_open_nets.txt`` that attempt 4 opened from the start. One of
the 13 pairs is between a clock leaf net of the crossing FIFO
(``clknet_leaf_9_u_egress/u_cdc_fifo/g_entry[7].entry_clk_split``), open
from the first attempt because its wires pass over a new cell, and a held
signal net.

That ``make signoff`` gave SIGNOFF PASS for release 1.2's configuration
(signoff-9, 29 passed) and SIGNOFF FAIL for the ECO's (signoff-sc-3, 28
passed), in which routing and DRC failed only because their pending rows
named nothing that failed::

   FAIL  routing      7 of 8 items passed, 1465 s
           fail pending/*: nothing fails under the pending row agg_combiner_stats_clear:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1649 s
           fail pending/*: nothing fails under the pending row agg_combiner_stats_clear:drc: remove the row

The rows were removed (commit ``51e24a5``), the clone moved there, and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` ran again on the same
build, which rebuilt nothing and ran both sign-offs and the own checks
(lines of the two interleaved logs, in their order)::

   PASS  frozen       6 of 6 items passed, 291 s
   SIGNOFF PASS agg_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  routing      7 of 7 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS agg_combiner_stats_clear: 30 passed; not applicable: antenna, rebuilt, levels, record

These are signoff-10 and signoff-sc-4. In signoff-sc-4, ``[frozen]`` counts
224 cells added, 0 removed, 1 resized, 0 moved and 1,020 nets rerouted; the
router's checker, sign-off's routing rules and shorts find 0, and DRC 0 on
the 94 windows of the default draw (65,296 stock-rule markers not judged).
Setup is +13.0 ps at SS, hold +4.9 ps at FF, +14.5 ps at TT and +25.9 ps at
SS, the worst slew 298.6 ps at SS and 303.4 ps at FF (the release's
scan-enable pin), IR drop 2.17% on VDD, power 71.0 mW (an estimate, since
it rests on the typical-only SRAM view), 72,519 cells and 12,463.5 um2.
signoff-10 wrote the same figures for release 1.2 as signoff-7 (no change
to ``runs/signoff.csv``), and signoff-sc-4 wrote the ECO's rows there.

The own checks on the ECO's database and netlist pass: scan shift on all 12
chains, four-state reset, clock tree (core 332.3 ps insertion and 58.9 ps
skew at SS; egress 212.5 and 34.1 ps), SLVT share 18.1% of 72,519 cells,
GDS layers and floorplan. ``make stats-clear-lef-compare`` passes (548 pins,
616 shapes and the outline equal to release 1.2's), ``make
stats-clear-lef-compare-broken`` fails as it must, and ``make
stats-clear-trial`` passes on the views of sc-7 with release 1.2's figures.

``signoff run --release`` then ran on both configurations of the same build,
each with its own ``--out``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS agg_combiner_stats_clear: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

These are runs release-1.3 and release-1.2b.

DRC on further seeds
====================

The drc group of the ECO's configuration ran on the same build with
``--seed 1``, ``2`` and ``3``, each with its own ``--out`` and five jobs::

   PASS  drc          3 of 3 items passed, 659 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 66677 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 647 s
           note: 66388 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 622 s
           note: 64700 markers lie in 15 rules that stock blocks break too, and are not judged

Each draw of 94 windows found 0 violations. Which windows the draws share,
and whether together with the default draw they cover the change, was not
read; the routing check, which passed, covers the whole die.

Timing and slew
===============

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.2 (eco-8)
     - ECO (sc-4, sc-6)
     - ECO (sc-7)
   * - worst setup slack, SS
     - +13.0 ps
     - +13.0 ps
     - +13.0 ps
   * - worst hold slack, SS and FF
     - +4.2 ps
     - +5.3 ps
     - +4.9 ps
   * - pins over the 320 ps limit
     - 0
     - 0
     - 0
   * - worst slew on a pin of a new cell
     - none
     - 261.1 ps (NOR3 input from ``drop_count[0]``)
     - 261.1 ps, the same pin
   * - threshold-voltage swaps by the repair
     - none
     - 0
     - 0

Hold moved because rerouted neighbour nets changed their wires. The worst
new-cell slew is on an input driven by an existing register of the crossing
FIFO, and every pin of the clear's distribution reads less.

Not done or not checked
=======================

- The ``--release`` runs of the first release build (sc-6) were not read
  before that build was lost.
- The release build's stages up to release 1.2's views were built by ``make
  finish gds views`` at ``1699739``, and the ECO, the views of release 1.3
  and both sign-offs by ``make signoff`` at ``c0baa94`` and ``51e24a5``, in
  the same clone and build. The stage hashes decide what reruns, and the
  moves changed no input of release 1.2's stages.
- Which windows the four DRC draws covered (see "DRC on further seeds").

Noticed and left
================

- The finish stage renamed 17 nets apart from instances, because the script
  gives each increment gate's output net the gate's own name.
- The first attempt of the stage always ends with the same four violation
  pairs of the router, and the checker then finds 13 and 3 more, so the
  stage takes four attempts, 40.5 minutes in all.
- The ECO rerouted a clock leaf net of the crossing FIFO whose wires pass
  over a new cell. ``[frozen]`` clock_tree and the clock checks pass, but
  insertion and skew of that leaf were not compared with release 1.2's on
  their own.
- The checker's reports between open nets that the router judged itself
  are not counted. Sign-off's routing and DRC checks decide them, and passed.
- ``eco/stats_clear/check.tcl`` was run once by hand on release 1.2's
  database with two nets as the open list (0 pairs, 36 s), to see it read
  the database, before it ran in the stage.
