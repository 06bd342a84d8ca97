========================
Release 1.0, first build
========================

The first build of release 1.0 was the closing run's build: the flow of
commit ``b1da682`` (record "Closing run"), its final database of eco-4, the
GDS and the views that ``make views`` wrote from that database. ``signoff run
signoff/agg_combiner.toml --release -j 12 --out build/signoff/release`` ran on
the same build after signoff-4, in 35 minutes, with ``signoff/pending``
still holding only the ``clock_tree`` row of the fourth pass::

   FAIL  electrical   11 of 13 items passed, 784 s
   FAIL  record       17 of 18 items passed, 0 s
           fail hold_slack_ns: 0.007773, recorded as -0.012982 (within 0.0182)
   SIGNOFF FAIL agg_combiner (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels

That build is not signed off, and release 1.0 was built again from the
second closing run (record "Release 1.0"). The electrical failure is the slew at SS of
signoff-4. The record check compared the figures with the clone's
``runs/signoff.csv``, which still held those of signoff-3, because the new
figures of signoff-4 were committed only after this run. Every other figure
matched. The record failure is therefore one of that order, and the
committed ``runs/signoff.csv`` holds the figures of signoff-4.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - electrical: maximum slew at SS
     - 10 pins over 320 ps, worst 323.4 ps at
       ``g_bank[0].u_bank/u_queue/_4206_/C``, in ``func`` and ``shift``
     - signoff-4
   * - placement trial of the views (own check)
     - late clock to output of ``scan_out[11]`` read 6.4, 7.5 and 8.6 ps
       early by the model at SS, TT and FF, against 5 ps
     - ``make trial`` on eco-4
   * - eco stage keeping every untouched net's wires
     - rerouting only the changed nets stopped in five attempts on pins
       without an access point (DRT-1231); the stage reroutes every net
       along the kept guides, and all 1,935 clock nets changed their wires
     - eco-3, eco-4a, eco-4b, eco-4
   * - CI time
     - 31 minutes on four threads beside other jobs, against an aim of 20
     - clean clone of ``34de13e``

Every other check of sign-off passes on the release build, and so do the
project's scan shift, reset, clock tree, SLVT, GDS layer and floorplan
checks. Power (71.0 mW at SS), the static drop and every slack on a path
through an SRAM rest on the macro's typical-only model and are estimates.
