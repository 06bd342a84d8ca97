=================================
Eco stage: held wiring
=================================

In the second closing run the eco stage added one hold buffer, yet the
wires of 1,413 nets came out changed, 178 of them clock nets (run eco-6).
Two causes were at work. The stage took the wires off about 2,000 nets
whose wires join a pin away from its access points, since the router stops
on those (DRT-1231). The router also rips up and lays again neighbours of
the nets that it routes, and no router option holds a routed net.

Held wiring
===========

The stage now holds every routed net outside the touched ones while the
router works. Each held net's wire is detached from the net and kept, and
its shapes become special wiring of the same net: the segments and vias
from the database's path iterator, and the router's patches, which that
iterator leaves out. A patch is stored in the wire as four offsets from
the point ahead of it, and the stage decodes it as the database's own
decoder does. On route-6 the 73,526 held nets gave 618,174 segments,
770,146 vias and 105,722 patches. The patches agree with the ``RECT``
statements of a DEF written from route-6, for example on
``bcast_record[137]``::

   DEF     NEW M3 ( 13761 168060 ) RECT ( -9 0 9 20 )
   stage   M3 13752 168060 13770 168080

The router neither rips up nor reroutes special wiring. After routing the
special wiring is removed and the kept wire is attached to its net again,
so the held nets keep their encoding exactly. The stage then compares the
size of every net's wire encoding with the one before the round and fails
when a net outside the touched ones differs.

Two faults of the router had to be passed on the way (runs eco-6g and
eco-6p, on the database of route-6 of the second closing run):

1. The router reads the global routes of special nets too, and stopped on
   them::

      [ERROR DRT-0229] genGuides_split split_indices is empty on M1.

   The held nets now lose their global routes. Nothing after the eco stage
   reads them.

2. The router routed the two open nets in one second and then stopped with
   a segmentation fault while writing access points::

      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   The four swapped cells had no record of pin access, beside the records
   of every other cell from the routing stage. The stage now clears that
   record for every cell before routing, and the router finds the access
   points again (3,607 pins of 517 unique cell placements).

Result on route-6
=================

Run eco-6h is the new stage on the database of route-6 of the second
closing run, on five threads::

   eco: 4 threshold-voltage swaps (0 for slew, 4 for setup, 0 for hold)
   eco: after the swaps, worst setup slack 5.1 ps, worst hold slack -1.8 ps, 0 slew misses
   eco: 1 cells added or resized, 2 nets on them, wires taken off 0 nets
   eco: 73526 routed nets held as special wiring in 34 s
   eco: detailed routing took 30 s
   eco: 0 routing violations
   eco: 0 of the 73527 untouched routed nets changed their wires, 0 of 1935 clock nets
   eco: result, worst setup slack 5.1 ps, worst hold slack 4.2 ps, 0 slew misses

The hold buffer's two nets (``scan_in[7]`` and the new net) had already
lost their wires when the buffer was inserted, so the stage took none off.
The NETS sections of DEF written from route-6 and from eco-6h were compared
net by net: ``scan_in[7]`` differs, the buffer's net is new, and the other
73,593 nets are identical.

Run eco-6f checked the stage's own guard. It is eco-6h with one held net
left without its wire after routing, and it failed as it must::

   eco: 1 of the 73526 untouched routed nets changed their wires, 0 of 1935 clock nets
   FLOW-ERROR: the eco round changed the wires of 1 nets that it did not touch, such as scan_in_buffered_0

(The message was reworded after that run.)

.. list-table::
   :header-rows: 1

   * - Run
     - Eco stage
     - Nets rerouted
     - Other nets changed
     - Setup
     - Hold
     - Time
   * - eco-6
     - swaps, 1 hold buffer, pin joins rerouted
     - 1,995
     - 1,413 (178 clock nets)
     - +6.5 ps
     - +4.1 ps
     - about 40 min on ten threads (router 30 min)
   * - eco-6h
     - swaps, 1 hold buffer, held wiring
     - 2
     - 0
     - +5.1 ps
     - +4.2 ps
     - 10.5 min on five threads (router 30 s)

Setup is 1.4 ps lower than after eco-6, which had rerouted about 2,000
nets. The cause of that difference was not traced. The pin-join list (``flow/eco_pin_joins.py``), the full
reroute and the second pass that swapped threshold voltages after it are
gone from the stage.

Clock spacing
=============

Special wiring carries no non-default rule. The 179 clock nets with a
rule (the tree builder's and the trunk rule) double the layer's spacing,
on M1 to M7 for the tree builder's rules. Their held metal is therefore
widened by the spacing that the rule adds, on wires, patches and the metal
of vias, so that the router keeps new wires at the clock's spacing. On
route-6 this widens, for example, 12 M4 shapes of ``core_clk_input6773``
from 0.024 to 0.072 um. Run eco-6w repeats eco-6h with the widening and
gave the same result: 4 swaps, 1 hold buffer, 0 routing violations, 0
other nets changed, setup +5.1 ps and hold +4.2 ps.

Not covered
===========

In eco-6h the nearest wire of a net with a clock rule lies 15.1 um from
the new wires (measured by a probe script outside the flow), so neither
eco-6h nor eco-6w shows the widening keeping a new wire away from a clock
wire. No test exercises it.
