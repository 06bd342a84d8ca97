===========
Release 1.2
===========

Release 1.2 is the build of commit ``051cdd8``: one plain ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone, with an empty
build under a cache folder and an empty home, 20:45 to 22:12. Every stage
ran on the flow's pinned ten threads. Runs synth-6 to eco-8 and signoff-7
are this build. Synthesis, global placement, legalization, the clock tree,
global and detailed routing gave the same reports as the rebuild of release
1.1 at ``a302232``, and the two global placements were equal byte for byte.
The eco stage differs from release 1.1's only in its slew margin, and gave
three more drivers SL cells::

   eco: 5 threshold-voltage swaps (3 for slew, 2 for setup, 0 for hold), listed in build/flow/reports/6_eco_swaps.txt
   eco: after the swaps, worst setup slack 13.0 ps, worst hold slack -1.8 ps, 45 pins over 288 ps of slew
   eco: 73526 routed nets held as special wiring in 19 s
   eco: 0 of the 73526 untouched routed nets changed their wires, 0 of 1935 clock nets
   eco: result, worst setup slack 13.0 ps, worst hold slack 4.2 ps, 0 slew misses
   FLOW-WARNING: 45 pins over 288 ps of slew, inside the margin

Sign-off (signoff 1.6d) gave SIGNOFF PASS with 29 checks passed. ``runs/signoff.csv`` differs
from release 1.1's only in setup slack (+13.03 against +5.15 ps) and power
(71.0011 against 71.0006 mW). The project's own checks pass: scan shift on
all 12 chains, reset, clock tree (core 332.3 ps and 58.9 ps of skew at SS),
SLVT share (18.1% of 72,295 cells), GDS layers and the final floorplan.
``make trial`` passes with every late arc within 0.4 ps of the netlist,
every early arc 1.2 to 1.4 ps earlier, and every hold arc equal, and ``make
trial-broken`` fails on the M8 pin, the missing arc and the early arc made
20 ps late, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - Release 1.2 (signoff-7)
   * - core setup WNS at SS
     - +5.1 ps
     - +13.0 ps
   * - egress setup WNS at SS
     - +232.4 ps
     - +232.4 ps
   * - hold WNS at FF
     - +4.2 ps
     - +4.2 ps
   * - worst slew
     - 309.0 ps at SS
     - 298.6 ps at SS, 303.4 ps at FF
   * - cells, cell area
     - 72,295, 12,443.2 um2
     - 72,295, 12,443.2 um2
   * - SLVT share
     - 18.1%
     - 18.1%

Release run
===========

``signoff run signoff/agg_combiner.toml --release -j 12 --out
build/signoff/release`` ran on the same build after signoff-7, 22:13 to
22:42, with ``signoff/pending`` empty and the clone's ``runs/signoff.csv``
holding signoff-7's figures. Its last lines, a group a line::

   PASS  slack        36 of 36 items passed, 425 s
   PASS  electrical   13 of 13 items passed, 419 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  routing      7 of 7 items passed, 920 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 is signed off. The record check compared every figure of the
release run with those of signoff-7 and found them equal within its bars.

DRC windows
===========

Sign-off runs the DRC deck on a sample of the die's 468 windows. On the
same build the drc group ran three more times, ``signoff run
signoff/agg_combiner.toml --only drc --seed N -j 1 --out
build/signoff/drc-seedN`` for N = 1, 2 and 3, beside the release run. Each
draw covered 94 windows and passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Violations
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - signoff-7 (default draw)
     - 94 of 468
     - 0
     - 65,269 in 14 rules
     - 916 s
   * - seed 1
     - 94 of 468
     - 0
     - 66,762 in 14 rules
     - 2,872 s
   * - seed 2
     - 94 of 468
     - 0
     - 66,378 in 14 rules
     - 2,824 s
   * - seed 3
     - 94 of 468
     - 0
     - 64,699 in 15 rules
     - 2,739 s

The four draws hold 376 window samples between them. Which windows they
share was not read, since the clipped layouts carry no window position
that the reports name, so the number of distinct windows covered is not
known; it lies between 94 and 376.

Not run
=======

The views were not rerun on another thread count. The eco stage and fill
of this build, rerun on four threads with ``make thread-trial``, wrote the
same DEF as the build's ten-thread runs.
Run se-2, which brought the worst slew under 288 ps in the flow, has not
been through sign-off and is not part of this release.
