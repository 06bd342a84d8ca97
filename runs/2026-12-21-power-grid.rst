===========================
Power grid for the IR limit
===========================

Sign-off's ir check on the second pass read a static drop of 3.16% on VDD
(19.9 mV at ``clkbuf_leaf_6_u_ingress/head_clk``, 11.1, 162.3) and 3.44% on
VSS (21.7 mV at ``clkbuf_leaf_1_core_clk``, 11.0, 98.3), against the 2.5% of
the specification, at 70.8 mW. This record gives the cause and the grid that
the pdn stage builds from commit ``8871eb7`` on.

Measurement
===========

The grid was rebuilt by the pdn stage's own commands on a copy of the routed
database of the second pass, after its supply wiring was removed, and the
copy went through ``signoff run --only ir``. Rebuilt unchanged, the grid
matched the original shape for shape and sign-off read 3.1595% and 3.4398%
again, so the loop is faithful. The new straps overlap the signal wires in
that copy, which the IR analysis does not read, so the copy is no legal
layout.

Cause
=====

Each feed point lies on one M7 strap, and the nearest M6 strap of its net was
up to 3 um away, so a point's current ran along a single 0.544 um M7 strap
before it spread. With one layer made nearly ideal in the solver, the VDD drop
read:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - VDD drop
   * - nothing
     - 3.16%
   * - V5 or V6 cuts
     - 3.13%, 3.10%
   * - V2 to V4 stacks with M3 and M4
     - 2.91%
   * - M1 and M2 rails
     - 2.47%
   * - M5
     - 2.19%
   * - M6
     - 1.78%
   * - M7
     - 1.42%

M7 took 46% (VDD) and 52% (VSS) of the resistive loss, and M6 31% and 24%.

Change and result
=================

M7 is already at the widest width of the kit's table and keeps its pitch.
M6 goes from 0.288 um at 6.48 um to 0.544 um on the 8 um pitch of M7, placed
so that every feed point sits on an M6 and an M7 strap of its net, which the
pdn stage now checks. M5 goes from 0.12 um to 0.216 um at the same 4.32 um
pitch. The feed array is unchanged.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Shares M5, M6, M7
   * - second pass
     - 3.16%
     - 3.44%
     - 13.3%, 14.0%, 17.5%
   * - M6 on the feed rows, M5 as before
     - 2.54%
     - 2.61%
     -
   * - M6 at 0.544 um on 7.2 um, M5 0.216 um
     - 2.71%
     - 2.72%
     -
   * - M6 on the feed rows, M5 0.216 um (kept)
     - 2.20%
     - 2.32%
     - 17.7%, 17.5%, 17.5%

Wider and sparser M5 straps read worse (up to 3.5%), because the cells in
the channels between the SRAMs then had too few taps.

Not checked yet
===============

The new grid has not been routed with signals. The straps take 4.4 more
points of the M5 tracks and 3.5 more of M6. On the 0.544 um M6, pdngen joins
M5 to M6 with arrays of small VIA56 cuts, where it used one cut as wide as
the 0.288 um strap before, and the deck's V5.M6.AUX.2 wants V5 cuts as wide
as M6, so the DRC of the next routed pass may flag them. Power and timing are
not measured on a routing of the new grid, and place-5 to grt-3 were run on
the grid of the second pass.
