===================================================
Eco stage: threshold-voltage swaps and pin joins
===================================================

The closing run of release 1.0 (eco-4 and signoff-4) left two faults in the
eco stage. Rerouting only the nets of the new cells had stopped five times
on a pin without an access point (DRT-1231), so the stage took every wire
off and routed the design again. That reroute then left ten pins of the
bank 0 queue over the slew limit at SS (323.4 ps against 320 ps), which the
stage's repair before the reroute could not see.

Threshold-voltage swaps
=======================

The R, L and SL cells of one function and size differ only in their implant
layers. The LEF of ``BUFx5_ASAP7_75t_L`` and ``BUFx5_ASAP7_75t_SL`` differ in
the macro name and the two implant layers of the obstruction, and so do all
212 cell pairs of the kit. A swap therefore keeps every pin and wire where
it is, needs no routing and leaves the extraction valid.

The ten pins are loads of one net, ``g_bank[0].u_bank/u_queue/net4803``,
driven by ``place4803`` (BUFx5, LVT) with 61 loads and 52.4 fF. A second
pass of the new stage on the database of eco-4 (run eco-4s) found the driver
and swapped it::

   eco: read 6_eco, worst setup slack 14.9 ps, worst hold slack 7.8 ps, 10 slew misses
   eco: 1 threshold-voltage swaps (1 for slew, 0 for hold)
   eco: after the swaps, worst setup slack 14.9 ps, worst hold slack 7.8 ps, 0 slew misses

The eco stage now swaps first. The driver of every pin within 6 ps of the
slew limit takes SL, setup is repaired by swaps alone, and the cells along a
path under the hold margin take R while the setup slack through them stays
above 30 ps. Cells are added only for what the swaps leave. On the database
of route-5 the swaps found nothing to do: the one hold miss, -4.8 ps at a
scan input fed from ``scan_in[7]``, runs through the port buffer alone,
which is already RVT.

Pins joined away from their access points
=========================================

With the hold margin at 2 ps, the repair on route-5 added a single hold
buffer (run eco-5), and the router still stopped on the pin that the first
closing attempt had met with 19 buffers::

   eco: 1 cells added or resized, 2 nets on them
   [ERROR DRT-1231] Pin g_bank\[0\].u_bank/u_queue/g_entry\[3\].data\[39\]$_DFF_P_/SE does not have access point

The pin lies in bank 0, and the edit in bank 2. Two router options were
tried on the same database. With ``-no_pin_access`` the router aborted on
an assertion in its pin access table before routing. With
``-min_access_points 8`` it stopped on the same pin.

The geometry shows the cause. The scan enable pin of SDFHx1 has an M2 bar
from x = 27.913 to 28.931 um. Its net comes in on M2 from the west and
ends at x = 27.930 um, inside the bar, while the pin's access point is at
x = 28.917 um. The router's workers cut the die into boxes of 7 gcells
(3.99 um), and x = 27.930 um is the edge of one. On a routed database the
worker west of that edge finds the pin through the net's wire, and none of
the pin's access points lies in its box, so it stops (``initNet_term`` in
the router raises DRT-1231 when a pin has no access point inside the
worker's box). The routing stage, which starts with no wires, did not stop
on it.

``flow/eco_pin_joins.py`` reads the routed database and lists every net
whose wire overlaps a pin shape on the same layer where a worker box of the
first three iterations (offsets 0, 2 and 5 gcells) holds none of that pin's
access points. On route-5 that is 2,010 nets, 6 of them clock nets, with
2,669 pins among 11,183 joins of wires and pins::

   eco_pin_joins: 11183 joins of wires and pins, 2010 nets join 2669 pins away from their access points

These nets now lose their wires beside the nets of the new and resized
cells. Run eco-5j repeated eco-5 with them. The router passed the iteration
at which every earlier attempt had stopped and ended clean after 58
minutes on five threads (3,504 s), where eco-4's full reroute took 53
minutes on ten::

   eco: 1 cells added or resized, 2 nets on them, 2010 nets joining pins away from access, wires taken off 2010 nets
   [INFO DRT-0199]   Number of violations = 8645.
   eco: 0 routing violations
   eco: result, worst setup slack 8.5 ps, worst hold slack 3.9 ps, 0 slew misses

The size of each net's wire encoding, compared between route-5 and eco-5j,
changed on 1,421 of 73,561 nets. 1,179 of them are nets of the list, and
242 are neighbours that the router took up to clear its violations, among
them 173 clock nets (179 of 1,935 clock nets changed in all). The router
has no setting that keeps a routed net out of its repair. Nets whose
encoding kept its size are counted as unchanged. The stage's own count of
changed wires was wrong until then: it compared the wire's length and
bounding box, which reach Tcl only as pointers, so eco-4's figure of 1,935
changed clock nets (true there, since every wire was laid again) was not
a measurement.

If the router stops all the same, the stage runs again with every wire
taken off and an 8 ps hold margin, as eco-4 did, and a second pass on that
result swaps threshold voltages only.

scan_out buffers
================

The placement trial of release 1.0 read the late clock to output of
``scan_out[11]`` 6.4, 7.5 and 8.6 ps early in the Liberty model at SS, TT
and FF. The clock tree stage put each ``scan_out`` buffer beside the last
flop of its chain after the chains were put in tree order, so the buffer
drove up to 100 um of wire to the port, which the model reads less well
than a wire inside the block. The buffers now stand at their ports (run
cts-7 from place-6, for example ``scan_out_buffer_0`` at x = 142.344 um,
beside its port at 142.320 um, where it stood at x = 59.940 um before).
Timing after the tree was the same to 0.1 ps (core setup +3.5 ps, hold
+4.6 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Change
     - Result
   * - eco-4s
     - eco-4
     - swaps only
     - 1 swap, slew misses 10 to 0, setup +14.9 ps and hold +7.8 ps unchanged
   * - eco-5
     - route-5
     - swaps, then 1 hold buffer with its 2 nets rerouted
     - stopped on DRT-1231 (scan enable pin of ``g_entry[3].data[39]``)
   * - eco-5n
     - route-5
     - as eco-5, router with ``-no_pin_access``
     - aborted on an assertion in the router
   * - eco-5m
     - route-5
     - as eco-5, router with ``-min_access_points 8``
     - stopped on DRT-1231 on the same pin
   * - eco-5j
     - route-5
     - as eco-5, with the 2,010 nets of ``eco_pin_joins.py``
     - passed the first iteration (8,645 violations left to repair)
   * - cts-7
     - place-6
     - scan_out buffers at their ports
     - setup +3.5 ps, hold +4.6 ps, as cts-6
