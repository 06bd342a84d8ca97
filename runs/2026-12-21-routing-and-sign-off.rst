=====================================
Routing and the first whole sign-off
=====================================

The second pass (scripts of ``35e9987`` through global routing) was routed
in detail, repaired on its extracted parasitics and streamed to GDS, and the
whole ``signoff run`` was made on it in both modes. This record gives what
each step showed and what the next pass changes.

Detailed routing (route-2)
==========================

With the trunk at minimum width and double spacing, detailed routing ended
clean at iteration 6, 48 minutes after it started::

   iteration   0      1     2     3    4   5  6
   violations  24603  3552  2218  180  30  1  0

The route stage's own summary, with the parasitics left in the session after
extraction, read core setup at +142.1 ps and hold at FF at -46.7 ps on 701
endpoints. Written to SPEF and read back into the slow and the fast corner,
the same extraction gave +8.5 ps and -19.1 ps on 25 endpoints, and sign-off's
own extraction agreed with the second reading (-19.1 ps, 26 endpoints, see
below). The route stage now reads its extraction back into each corner.

Repair on the routed database (eco-1)
=====================================

The misses were SRAM data and address inputs at FF. Global routing had
estimated the clock wires slower than extraction found them, which moved the
SRAM clocks against their launching registers, so the 50 ps macro hold
(55 ps with the derate) was no longer covered everywhere. The new eco stage repairs them on the
extracted parasitics with a 5 ps margin.

Its first version ran the detailed router on the routed database after
legalizing 89 new delay cells. The router does not take over the wires of an
earlier session, so it laid every net again over the old wires::

   [INFO DRT-0199]   Number of violations = 2365639.

That run was stopped. The stage now removes every wire and routes the whole
design again along its guides, which the incremental global routing has
updated for the changed nets. The reroute of round 1 ended clean in
54 minutes (24675, 3653, 2376, 133, 11, 0 violations)::

   eco round 0: worst setup slack 8.5 ps, worst hold slack -19.1 ps
   eco round 1: 89 cells added or resized
   eco round 1: 0 routing violations
   eco round 1: worst setup slack 10.1 ps, worst hold slack 3.9 ps
   eco round 2: 3 cells added or resized

Round 1 left hold at +3.9 ps, under the 5 ps that the stage then asked for
before it stopped, so two more rounds of the same kind followed, each with a
whole reroute of about 50 minutes (at eight threads, beside other runs)::

   eco round 2: 3 cells added or resized
   eco round 2: 0 routing violations
   eco round 2: worst setup slack 12.3 ps, worst hold slack 3.5 ps
   eco round 3: 4 cells added or resized
   eco round 3: 0 routing violations

The stage stopped at its limit of three rounds. The final database (eco-1)
reads core setup at +11.1 ps, egress setup at +106.4 ps and hold at FF at
+4.6 ps (core) and +8.9 ps (egress), with 83,845 cells (96 delay cells more
than route-2). The stage judged hold at FF only. Read at SS in ``func``, one
endpoint stayed at -2.4 ps: ``scan_in[11]`` into the first scan flop of
chain 11, where a delay cell does not fit the port's setup budget. Two
rounds for seven cells did not repay their reroutes, so from commit
``3fde72b`` on the stage starts a round only on a miss at the slow or the
fast corner, or on a slew over its limit, and it repairs slew as well.

Sign-off on the routed database before the repair (signoff-1)
==============================================================

A copy of the build, with the finish, GDS and view stages run on the
route-2 database as it stood, went through the whole ``signoff run`` first
(63 minutes at five threads). Every check that ran passed except these,
besides the rows of ``signoff/pending`` that no longer had a miss under them:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - slack, hold, ``func``
     - -19.1 ps at FF (26 endpoints), -5.9 ps at TT, -3.3 ps at SS
     - SRAM inputs at FF and TT, the ``scan_in[11]`` input and two shift
       hops at SS, which the flow's hold repair at FF alone did not see
   * - slack, hold, ``shift``
     - -78.0 ps at SS, -71.2 ps at FF (46 endpoints)
     - every scan input held against the egress tree's mean arrival as
       well as the core tree's, and the synchronizers' first stages timed
       between the two trees
   * - clocks
     - clock pin slew 61.7 ps at TT on 3 pins (limit 60)
     - the leaf of ``u_ingress/head_clk``
   * - electrical
     - slew 332.8 ps at SS on 2 pins (limit 320); 22 ports meet logic with
       no buffer between
     - no port buffers in the flow; the others were buffered only by repair
   * - ir
     - 3.16% on VDD, 3.44% on VSS (limit 2.5%)
     - within 3 um of a feed point the cells already see 1.5 to 2.4%, so the
       drop sits in the path from M7 down to the rails
   * - record
     - no ``runs/signoff.csv`` yet
     -

Structure, crossings, equiv, rtl (117 of 60,307 compare points on random
cycles), gatesim, bench, coverage, mutants, faults, placement, macros, grid,
routing, antenna (the kit has no rules), power (70.8 mW), drc (the deck on 94
of 468 windows, with 45,383 markers of the 15 rules that stock blocks break),
lvs (the fakeram macros as black boxes), corners, parasitics, sdc,
constrained and exceptions passed.

The ``shift`` constraints were changed after this run. The test ports count
from the core tree alone, because the tester drives and samples them on one
clock, the reset ports have no hold check as in ``func``, and the first stage
of each synchronizer has no hold check between the two trees, as in
``func``, because it captures its scan input while ``scan_en`` is high. With
them, the shift-mode hold misses on this database were the SRAM inputs at FF
(the same as in ``func``) and the two shift hops at SS.

Sign-off on the repaired database (signoff-2)
=============================================

``make signoff SIGNOFF_ARGS=--record`` then streamed the eco-1 database,
wrote the views and ran the whole sign-off with the own checks beside it
(48 minutes at ten jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (route-2)
     - signoff-2 (eco-1)
   * - setup, ``func`` at SS
     - +8.5 ps
     - +11.1 ps core, +124.8 ps egress
   * - hold, ``func``
     - -19.1 ps at FF (26 endpoints)
     - -2.4 ps at SS (1 endpoint), +0.6 ps at TT, +0.1 ps at FF
   * - hold, ``shift``
     - -78.0 ps at SS (18 endpoints)
     - +4.4 ps at worst
   * - clocks
     - 61.7 ps clock pin slew at TT
     - 60.5 ps clock pin slew at TT on 2 pins
   * - electrical
     - 22 ports unbuffered, 332.8 ps slew
     - 22 ports unbuffered, 333.4 ps slew
   * - ir
     - 3.16%, 3.44%
     - 3.16%, 3.44%
   * - drc
     - pass
     - V1.M2.EN.2 at 17,170 places, M2.S.6 at 6, M3.S.6 at 9
   * - lvs
     - pass
     - 11 M2 wire ends missing from the GDS (gds/wires)
   * - routing
     - pass
     - Min_Area 24,178 (21,701 on M2), corner spacing 70

The one hold miss left is the port path from ``scan_in[11]`` at SS. The
eco stage of this run judged hold at FF only, and a delay cell there does
not fit the port's setup budget.

The verdict was ``SIGNOFF FAIL agg_combiner (not signed off): 22 passed;
failed: routing, drc, lvs; open: ir, slack, clocks, electrical``. The new
routing, DRC and LVS misses come from the eco stage's own write: it wrote the
database after its last extraction, which drops the router's patches, the
trap that the route stage already avoids. Sign-off's routing check says so::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

At 224.574, 10.143 um the
database's M2 wire reaches x = 224.571 um and the GDS's 224.577 um, where the
DEF ends the path after a via with a point of zero extension. From commit
``50c617d`` on, the stage writes each round's database ahead of extraction.

The project's own checks passed on eco-1: the shift simulation on every
chain (3,278 shift cycles in 135 s), the four-state reset simulation, the
SLVT share (15.6% of 83,845 cells), no M8, M9, V7 or V8 shape in the GDS, the
floorplan and scan rules on the final database, and the clock trees on the
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion, skew
     - TT insertion, skew
     - FF insertion, skew
   * - ``core_clk``
     - 325.5 ps, 58.7 ps
     - 265.7 ps, 46.7 ps
     - 238.2 ps, 46.7 ps
   * - ``egress_clk``
     - 210.3 ps, 35.6 ps
     - 171.7 ps, 32.4 ps
     - 152.9 ps, 31.6 ps

The worst path of each clock in ``func`` (signoff-2, from its
``timing/func/CORNER`` reports)::

   setup SS  core_clk    g_bank[1].u_bank/u_queue/read_index[0] -> g_bank[1].u_bank/u_pipe/s1_record[67]    +11.1 ps
   setup SS  egress_clk  out_ready (port) -> u_egress/u_out_stage/out_data[5]                            +124.8 ps
   hold  FF  core_clk    scan_in[10] (port) -> g_bank[3].u_bank/u_queue/g_entry[1].data[195] SI              +4.4 ps
   hold  FF  egress_clk  scan_in[11] (port) -> u_egress/u_out_stage/out_data[241] SI                          +0.1 ps
   hold  SS  core_clk    g_bank[1].u_bank/u_queue/g_entry[3].data[227] -> g_bank[1].u_bank/u_queue/write_index[0]  +8.9 ps
   hold  SS  egress_clk  scan_in[11] (port) -> u_egress/u_out_stage/out_data[241] SI                          -2.4 ps

Every other sign-off check passed again. The figures of this run are in
``runs/signoff.csv``.

Next pass
=========

The third pass adds port buffers and puts the scan chains in clock tree
order (record "Scan chains in clock tree order"), and the pdn stage builds a
grid with M6 on the M7 pitch and wider M5 (record "Power grid for the IR
limit"). Still open for it: the clock pin slew at TT on the
``u_ingress/head_clk`` leaf, the ``scan_in[11]`` hold at SS, the route
stage's and the eco stage's run time, and the DRC of the new grid.
