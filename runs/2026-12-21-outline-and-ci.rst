=======================================
Frozen outline and CI through placement
=======================================

Outline
=======

The floorplan stage computed the outline from the synthesized area, so a
later synthesis would have moved it. It now states the die (257.904 x
173.340 um) and the core (253.584 x 169.020 um) as the figures fixed at RTL
freeze, and stops when the synthesized cells and macros fill the frozen core
to more than half a point from 50%. On the frozen netlist they fill 49.97%,
and the floorplan database came out byte for byte equal to the one that the
computed outline gave. The floorplan and scan rules check holds the die and
core to the same figures in database units.

Each new check was run once on a bad input, each a doctored copy of the
global placement database or of a script:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - floorplan stage with a core height of 160.110 um
     - fails: cells and macros of 21415.6 um2 fill 52.75% of the frozen core
   * - die 258.336 um wide
     - fails: die is not the frozen outline (every east pin fails too)
   * - core top at 170.910 um
     - fails: core is not the frozen outline
   * - synthesized area set to 10,500 um2
     - fails: utilization at the floorplan is 50.71%
   * - ``scan_in_buffer_3/VDD`` disconnected
     - fails: 1 supply pin open or on the wrong net
   * - an output delay on a port that does not exist
     - fails: ``get_ports out_stall`` matches nothing
   * - no output delays on ``scan_out``
     - fails: 12 unconstrained endpoints
   * - one macro moved by 27 nm (an earlier rule)
     - fails: off the placement grid
   * - ``CHECK_PLACEMENT`` set to an unknown value
     - fails

The unchanged database passes in 39 s.

CI
==

CI (``make ci``) ran the flow through legalized placement and repair and
took 28 minutes in a clean clone. It now stops after global placement with
the scan chains stitched, runs the floorplan and scan rules check and
``signoff run --early`` on that database, and leaves legalization and repair
to ``make signoff``. Because the place stage's supply check no longer runs
in CI, the rules check reads every supply pin itself, and it reads the
functional constraints on the stitched netlist with the flow's strict reader
to catch a constraint that matches nothing or an unconstrained endpoint.
Cells in a macro keep-out are judged only on legalized placement
(``check-final-floorplan`` in ``make signoff``), because 94 cells overlap a
macro and 392 reach into a keep-out before legalization.

A clean clone of the change, run as ``NUM_THREADS=4 HOME=$(mktemp -d)
.ci/run`` beside other jobs on this machine, passed in 1,967.5 s (32.8
minutes):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis, beside the function checks
     - 7.4 min
   * - floorplan
     - 0.5 min
   * - power grid
     - 2.6 min
   * - global placement with scan stitching
     - 18.8 min
   * - floorplan and scan rules
     - 0.7 min
   * - early sign-off check
     - 3 min

A second clean clone, of commit ``34de13e`` with the eco stage and the views
of the closing work, passed the same way in 1,879 s (31.3 minutes) beside the
closing run's eco stage. The aim of 20 minutes is not met. Global placement alone takes 18.8 minutes,
of which its two rounds of timing-driven repair took about 8. The old CI was
not rerun at the same thread count, so the saving of the cut is not
measured.
