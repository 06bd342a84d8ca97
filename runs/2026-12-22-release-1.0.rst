===========
Release 1.0
===========

Release 1.0 is the build of the second closing run: the flow and sign-off
configuration of commit ``58c2aa7`` (record "Second closing run"), its
final database of eco-6, the GDS and the views that ``make views`` wrote
from that database. ``signoff run signoff/agg_combiner.toml --release -j 12
--out build/signoff/release`` ran on the same build after signoff-5, in 35
minutes, with ``signoff/pending`` empty and the clone's ``runs/signoff.csv``
holding the figures that signoff-5 recorded::

   PASS  electrical   13 of 13 items passed, 881 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  routing      7 of 7 items passed, 1810 s
   PASS  clocks       16 of 16 items passed, 1876 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.0 is signed off. The record check compared every figure of the
release run with those of signoff-5 and found them equal within its bars.
The project's scan shift, reset, clock tree, SLVT, GDS layer and floorplan
checks pass on the same build, and so does the placement trial of the
views, which ``make trial-broken`` showed to fail on a pin moved to M8 and
an arc left out.

Open items
==========

Nothing is open on the sign-off list. These stay open as work on the flow:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - eco stage keeping the wires of every untouched net
     - the stage takes the wires off the nets of new cells and the 1,993
       nets that join a pin away from its access points, and the router
       takes up neighbours as well; 1,413 nets changed their wires, 178 of
       them clock nets
     - eco-6
   * - CI time
     - 26 minutes on the last landing, against an aim of 20
     - CI
   * - core insertion delay margin
     - 331.0 ps at SS against 350 ps
     - own check on eco-6

Power (71.0 mW at SS), the static drop and every slack on a path through an
SRAM rest on the macro's typical-only model and are estimates.
