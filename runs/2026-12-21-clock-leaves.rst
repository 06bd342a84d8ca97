===========================================
Third pass: clock leaves and the eco stage
===========================================

The flow of the third pass (port buffers, scan chains in clock tree order
and the wider power grid) was run from synthesis on a new build, and a
fourth pass changed only the clock tree stage. This record gives why, and
what each pass reached.

Clock pin slew
==============

Sign-off of the second pass found 60.5 ps of clock pin slew at TT on two
registers of an ingress leaf (limit 60 ps). A probe on the databases of
the third pass (placement parasitics, TT Liberty only) listed the slowest
clock pins and the spread of each clock buffer's loads:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Farthest load
     - Slew at TT (estimate)
   * - ``skew_delay_4547229`` (BUFx2)
     - 2 registers, 67 um apart
     - 99.0 um
     - 100.7 ps
   * - ``clkbuf_leaf_1_u_ingress/skid_clk`` (BUFx24)
     - 24 port registers in a line along the west edge
     - 52.4 um
     - 36.9 ps at global routing (60.5 ps after extraction in the second
       pass)

The skew balancing of the clock tree stage put one delay buffer at the
first of the pins that it delays, however far apart they were. Port
registers stand in a line next to their pins, so the tree builder's leaves
there were up to 100 um long despite the 25 um cluster diameter. 28 of the
919 leaves had a register more than 35 um from their buffer.

The clock tree stage now splits each leaf whose farthest register lies
more than 35 um from its buffer into two halves along its longer side,
each driven by a buffer of the same size at its centroid from the same
parent net. The skew delay buffers are inserted for each group of pins
within 20 um, at the group's centroid. The worst clock pin slew in the same
probe on the new tree (cts-4) fell from 100.7 ps to 35.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3, grt-4
     - cts-4, grt-5
   * - leaves split
     - none
     - 28
   * - worst clock pin slew at TT, placement parasitics
     - 100.7 ps
     - 35.2 ps
   * - core setup after the tree
     - -33.3 ps (30 endpoints)
     - -33.3 ps (30 endpoints)
   * - core setup, egress setup at global routing
     - +2.6 ps, +200.7 ps
     - +2.9 ps, +189.5 ps
   * - hold at FF at global routing, core and egress
     - +5.7 ps, +11.1 ps
     - +1.5 ps, +12.4 ps
   * - cells at global routing
     - 73,402
     - 73,406
   * - global routing usage, overflow
     - 23.63%, 0
     - 23.64%, 0

Detailed routing
================

Both passes routed clean, each in 68 minutes beside the other::

   route-3  iteration   0      1     2     3    4   5  6  7
            violations  26574  3942  2736  253  30  3  3  0
   route-4  iteration   0      1     2     3    4   5
            violations  26984  4119  2777  241  34  0

Read from the extraction in each corner, route-3 missed core setup by
4.4 ps (6 endpoints) and hold at FF by 12.9 ps (22 endpoints, SRAM data
inputs), route-4 by 9.2 ps (12 endpoints) and 7.9 ps (22 endpoints).

The eco stage
=============

The eco stage of this flow added ``repair_design`` to its round. In a new
session on the routed database the resizer stopped before any change::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_bank\[2\].u_bank/u_pipe/place3531/Y' and net 'g_bank\[2\].u_bank/u_pipe/net3531'
   at grid (134235, 73815): found route to 1 pins, expected 2

With ``repair_design`` run only on a slew miss, ``repair_timing`` stopped
the same way on a 62-pin net, and again after a new ``global_route`` of the
routed database. The global routes of a routed database reached only part
of some nets. Each round now removes every wire first (the reroute that
follows removed them anyway), routes the design globally and then
repairs, with 8 ps of hold margin and 3 ps of setup margin.

On route-4 (eco-2) the round added or resized 83 cells, and the repair read
hold at +8.0 ps and setup at +8.5 ps. The round ended clean after
about 75 minutes, but the extraction then read::

   eco round 1: 0 routing violations
   eco round 1: worst setup slack 7.4 ps, worst hold slack -13.0 ps, 0 slew misses

The whole reroute moves the clock wires as well, so hold after it no longer
matches the repair's reading (4 endpoints at FF, -21.8 ps in all). A second
round started on 53 cells, and was stopped, since it would move the clocks
again at the cost of another hour. The stage now runs one round. Its
database from that round, which the one-round stage writes unchanged, went
on to the GDS and sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco-2
   * - core setup (SS)
     - -9.2 ps (12 endpoints)
     - +7.4 ps
   * - egress setup (SS)
     - +222.7 ps
     - +208.2 ps
   * - core hold (FF)
     - -7.9 ps (22 endpoints)
     - -13.0 ps (4 endpoints)
   * - egress hold (FF)
     - +12.4 ps
     - +12.1 ps
   * - cells, cell area
     - 73,406, 12,538.4 um2
     - 73,488, 12,546.8 um2

A trial on the route-3 database showed why the round cannot reroute only
the changed nets. With three delay cells inserted and only their nets'
wires removed, the router assigned tracks to every net again::

   [INFO DRT-0184] Done with 328453 vertical wires in 10 frboxes and 251956 horizontal wires in 7 frboxes.

That trial was stopped at its first iteration.

The fourth pass ran from synthesis on an empty build with the scripts of
``05b126b`` through routing, which match those of ``b08d31b``, and with an
eco stage that allowed two rounds. Its second round was stopped, and the
database of the first round went on. It is the database that the one-round
stage of ``b08d31b`` writes.

Sign-off of the fourth pass (signoff-3)
=======================================

The whole ``signoff run`` took 48 minutes at 12 jobs. Routing, DRC, LVS,
clocks and electrical passed, the checks that signoff-2 had failed. The
verdict still read FAIL, because ``signoff/pending`` held rows for those
five checks, and a row with nothing under it fails::

   fail pending/*: nothing fails under the pending row agg_combiner:clocks: remove the row
   SIGNOFF FAIL agg_combiner (not signed off): 21 passed; failed: routing, drc, lvs, clocks, electrical; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

The rows are removed. Two checks stay open::

   fail hold/func/FF: -0.012982 ns (at least 0), g_bank[2].u_bank/u_pipe/count_write_data[60]$_SDFF_PP0_/QN to g_bank[2].u_bank/u_count_ram/u_macro/wd_in[60]; 4 of 40305 endpoints miss, by 0.02184 ns in all
   fail drop/VSS: 2.766 % (at most 2.5), 17.4 mV at clkbuf_leaf_1_core_clk (10.962, 99.36)

Worst paths of each clock:

.. code-block:: text

   setup SS  core_clk    g_bank[1].u_bank/u_pipe/s2_near -> g_bank[1].u_bank/u_pipe/count_write_data[70]               +7.4 ps
   setup SS  egress_clk  out_ready (port) -> u_egress/u_out_stage/out_data[140]                                  +224.1 ps
   hold  FF  core_clk    g_bank[2].u_bank/u_pipe/count_write_data[60] -> g_bank[2].u_bank/u_count_ram/u_macro wd_in  -13.0 ps
   hold  FF  egress_clk  u_egress/u_out_stage/spare_data[233] -> u_egress/u_out_stage/spare_data[207]              +12.1 ps
   hold  SS  core_clk    g_bank[0].u_bank/u_pipe/emit_group[203] -> u_egress/g_emit[0].u_emit_queue/arrival_group[203]  +23.2 ps
   hold  SS  egress_clk  u_egress/u_out_stage/out_data[248] -> u_egress/u_out_stage/out_data[255]                +37.3 ps

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (eco-1, second pass)
     - signoff-3 (eco-2, fourth pass)
   * - slack, setup at SS
     - +11.1 ps
     - +7.4 ps
   * - slack, hold
     - -2.4 ps at SS (``scan_in[11]``)
     - -13.0 ps at FF (4 SRAM data inputs); ``scan_in[11]`` passes
   * - clocks
     - 60.5 ps clock pin slew at TT
     - pass, 51.3 ps
   * - electrical
     - 22 ports unbuffered, 333.4 ps slew
     - pass
   * - ir
     - 3.16% VDD, 3.44% VSS
     - 2.13% VDD, 2.77% VSS
   * - drc, lvs, routing
     - fail (database written after extraction)
     - pass
   * - cells, cell area
     - 83,845, 13,790.8 um2
     - 73,488, 12,546.8 um2

The project's own checks ran beside it on the same database. Scan shift
passed on all 12 chains (3,278 shift cycles in 102 s), the four-state reset
simulation passed, SLVT was 18.6% of the cells without fill, and the GDS held
no M8, M9, V7 or V8 shape. The clock tree check failed on the core insertion
delay at SS::

   check_clock_tree: SS core_clk   insertion  406.5 ps  earliest  344.3 ps  skew  62.3 ps
   CHECK-FAIL: core_clk insertion delay at SS is 406.5 ps, above 350 ps

The second pass read 325.5 ps there. The skew rounds of the clock tree stage
delay every leaf to within 25 ps of the latest one (434 ps at the slow
corner on placement parasitics in both the third and the fourth pass), so
the latest leaf sets the insertion delay of the whole tree. It lies under
``u_egress/u_stats``, far from the north root. Not yet looked into: which
change of the third pass made that leaf later.

Not run
=======

The eco round's hold miss needs a repair that does not reroute the clocks,
either rounds inside the route stage's own session, where the router keeps
its state, or a reroute with the clock wires kept. Neither has been tried.
The IR miss on VSS lies at a core leaf buffer near the west edge, 10.96 um
from it; the VSS feed points there have not been looked at.
