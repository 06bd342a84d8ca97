=================================
Scan enable: slew at the SE pins
=================================

Release 1.1 met the Liberty slew limit of 320 ps with 11 ps to spare. Its
worst pin, at SS and nearly as bad at FF, is the SE pin of
``g_bank[2].u_bank/u_pipe/s1_record[112]$_SDFF_PP0_``. A rebuild of
release 1.1 on ten threads (at ``a302232``, whose route and eco logs equal
those of route-7 and eco-7) gives the same figure. The
distribution from the port to that pin was read with ``make drive-path`` on
its routed database and extracted parasitics, one corner a session::

   stage              cell          location     in     out   load fanout  wire
   scan_en            port             -          -    15.7     -     1     4.2
   hold8621/Y         HB4xp67_R    18.0,170.9  15.7    48.9    1.1    1     2.3
   input254/Y         BUFx12_R     20.1,170.4  48.9   177.2    5.9   10   186.2
   place6755/Y        BUFx2_L     121.1,132.3 177.2   123.4    2.3    4    81.3
   place6596/Y        BUFx3_L     135.2,141.2 115.4   129.4    4.8    7    96.2
   place6568/Y        BUFx5_L     169.9,155.5 120.6   187.9   30.2   29    53.8
   place6561/Y        BUFx10_L    145.4,160.7 170.5   309.0   79.8   77    73.9

   (SS; slews in ps, in at the stage's input and out at the worst of its
   loads, pin load in fF, routed wire in um)

At FF the last stage reads 149.0 ps in and 306.6 ps out, on 91.1 fF of pin
load. The enable reaches its 19,684 pins through the buffers that
repair_design left, and the last net drives 77 SE pins over 74 um of wire.
In this kit the lower metals carry 36 to 46 ohm/um, so on such a net the
wire, not the BUFx10, sets the transition at the far pins, and the wire's
resistance does not change between corners. Repair judged the net on its
estimate after global routing, under the 288 ps that its 10% margin allows,
and the extraction of the routed wire took it to 309 ps. The worst slew of
release 1.0 (289.2 ps) was a different placement of the same kind of net.
The same holds beyond the enable. After the eco stage's swaps the stage
counts 45 pins over 288 ps, and its list of candidates names 70 pins at
either corner: 49 SE pins and 21 loads of ``g_bank[1].u_bank/u_pipe/net6106``,
a BUFx10 driving 62 pins.

The enable's own tree
=====================

``flow/scan_enable.tcl`` (``SCAN_ENABLE_TREE=1``) takes the enable's pins
from the repair pass's buffers before legalization and gives them a tree of
their own. The pins are split at the median of the longer side of their box
down to 512 groups of at most 40, each with a BUFx4f at its centre; above
them a buffer drives four children, and near the root two. Every buffer is
then sized until each of its loads reads at most 150 ps at SS on the
placement estimate::

   scan enable: 19684 pins, 528 earlier buffers removed, 687 buffers in 7 levels (512 leaves of at most 40 pins)
   scan enable: sizing round 1, worst load transition 221.2 ps, 114 buffers sized up
   scan enable: sizing round 2, worst load transition 164.2 ps, 2 buffers sized up
   scan enable: sizing round 3, worst load transition 150.0 ps, 0 buffers sized up

In run se-1 (the tree alone, four threads, from the global placement of
the rebuild) no SE pin was left over 288 ps after routing. The pin above now
sits on a leaf of 39 pins and 31 um of wire and reads 157.7 ps at SS. The
clock tree stage of se-1 first stopped on ``[ERROR EST-0104] inconsistent
parasitics state``, because buffers that a skew round took out by odb left
the estimate stale for the next insert_buffer. The stage now estimates again
after such a removal. No run of the release flow removes one, so the change
leaves its result as it was.

The new placement, however, moved the same problem elsewhere. After the
eco stage's swaps se-1 read 55 pins over 320 ps and 129 over 288 ps, 108 of
them loads of ``u_egress/u_cdc_fifo/net5230``, a BUFx5 driving 132 pins
over 26.7 fF of wire with 215 ps at its input, up to 390.9 ps. Sign-off
would fail on them, and the eco stage cannot split a routed net (its
repair_design stops on RSZ-0074). The cause is the same for every net of
this kind, a leaf with no fanout limit, so run se-2 adds a fanout limit of
40 to every repair pass (``REPAIR_MAX_FANOUT=40``) on top of the tree.

In se-2 (three threads for routing and the eco stage) the fanout limit cost
placement 43.5 ps of setup, which repair won back by global routing
(+1.7 ps). Routing ended with 0 violations at -8.5 ps, and the eco stage's
swaps alone closed it, so no wire changed::

   eco: read 6_route, worst setup slack -8.5 ps, worst hold slack 1.9 ps, 0 slew misses
   eco: 11 threshold-voltage swaps (4 for slew, 6 for setup, 1 for hold), listed in /var/cache/agg_combiner/se2/reports/6_eco_swaps.txt
   eco: after the swaps, worst setup slack 3.5 ps, worst hold slack 2.6 ps, 0 pins over 288 ps of slew
   eco: no wire changed

On the flow's extraction the worst pin of se-2 reads 287.9 ps, a load of a
select in the pipeline of bank 0. Neither finish, views nor sign-off ran
on se-2.

.. list-table::
   :header-rows: 1

   * - Run
     - Legal placement
     - Clock tree
     - Global routing
     - Detailed routing
     - After the eco stage
   * - rebuild of release 1.1
     - +40.1 ps, 66,985 cells
     - +3.5 ps
     - +2.1 ps, 72,294 cells
     - -9.2 ps, hold -1.8 ps
     - +13.0 ps, hold +4.2 ps; 45 pins over 288 ps, worst 309.0 ps
   * - se-1, tree
     - +40.1 ps, 67,144 cells
     - +5.2 ps
     - +3.1 ps, 72,556 cells
     - -7.4 ps, hold -12.8 ps
     - +3.6 ps after swaps; 129 pins over 288 ps, 55 over 320 ps, worst 390.9 ps
   * - se-2, tree and fanout limit 40
     - -3.4 ps, 67,549 cells
     - -4.8 ps
     - +1.7 ps, 72,790 cells
     - -8.5 ps, hold +1.9 ps
     - +3.5 ps, hold +2.6 ps; 0 pins over 288 ps, worst 287.9 ps

Core setup slack at SS, on estimated parasitics up to global routing and
extracted ones after.

Release 1.2 keeps the repair pass's distribution, and both trials stay off,
because the release build had started before se-2 was routed, and se-2 has
not been through sign-off. The eco stage's wider slew margin gave the
drivers of three of release 1.1's worst pins SL cells, which took the worst
slew at SS from 309.0 to 298.6 ps (303.4 ps at FF) in signoff-7. Turning
both trials on for the next release costs about 500 cells (72,790 against
72,294 after global routing) and gives up most of the setup margin that
release 1.2 has after its eco stage (+3.5 against +13.0 ps).
