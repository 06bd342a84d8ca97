=====================
Statistics-clear ECO
=====================

Release 1.3 adds STATS_CLEAR (opcode 0x03) to the final database of release
1.2 as an all-layer ECO. The RTL change is a patch to a copy, and the copy's
synthesis is the reference for equivalence. The ECO script
(``eco/stats_clear/eco.tcl``, then ``repair.tcl``) edits the database by
query from the register names. Runs sc-1 to sc-5 were made on the build of
release 1.2 (the database of eco-8), and sc-6 in the release build of 1.3,
all at ten threads.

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

The stage now runs the script again from the release database with the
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
itself, the rest between an open and a held net. The script now checks the
tiles around every open net once the wires are released, counts only a
pair of an open and a held net, and opens the held net in the next attempt.

Release build
=============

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

Timing and slew
===============

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.2 (eco-8)
     - ECO (sc-4)
   * - worst setup slack, SS
     - +13.0 ps
     - +13.0 ps
   * - worst hold slack, SS and FF
     - +4.2 ps
     - +5.3 ps
   * - pins over the 320 ps limit
     - 0
     - 0
   * - worst slew on a pin of a new cell
     - none
     - 261.1 ps (NOR3 input from ``drop_count[0]``)
   * - threshold-voltage swaps by the repair
     - none
     - 0

Hold moved because rerouted neighbour nets changed their wires. The worst
new-cell slew is on an input driven by an existing register of the crossing
FIFO, and every pin of the clear's distribution reads less.

Not done or not checked
=======================

- Routing and DRC of the ECO fail (pending list). The next step is the
  checker in a session of its own between attempts.
- ``make stats-clear-trial`` ran on the views of sc-4 and not again on
  those of sc-6, whose database is byte-equal.
- The ECO's in-session check was never seen to fail on a bad input. Run
  in a session of its own (sc-6c) it finds the pairs, which is the next
  step, not yet in the stage.

Noticed and left
================

- The finish stage renamed 17 nets apart from instances, because the script
  gives each increment gate's output net the gate's own name.
- The first attempt of the stage always ends with the same four violation
  pairs, and the checker adds more, so the stage takes several attempts of
  about 12 minutes each.
- The checker's reports between open nets that the router judged itself
  are not counted. Sign-off's routing and DRC checks decide them.
