===========================
Feed array for the VSS drop
===========================

Sign-off's ir check on the fourth pass (run signoff-3 on eco-2) read a static
drop of 2.77% on VSS against the 2.5% of the specification, and 2.13% on
VDD::

   Net              : VSS
   Worstcase voltage: 1.74e-02 V
   Percentage drop  : 2.77 %

The peak lay at ``clkbuf_leaf_1_core_clk`` (10.96, 99.36 um), 11 um from the
west edge of the die. The pdn stage placed the VSS feed array 20 um east and
20 um north of the VDD array, so its columns ran from x 29.9 to 229.9 um and
its rows from y 32.2 to 152.2 um. The west edge lay 1 um from a VDD column
and 19 um from the nearest VSS column, and the north strip 39 um from the
nearest VDD row.

Cause
=====

The drop analysis of signoff-3 was repeated on its own database and script,
with the resistance of one group of layers set to 0.1 mOhm a square and
nothing else changed. The peak read:

.. list-table::
   :header-rows: 1

   * - Layers taken as ideal
     - VSS peak drop
   * - none
     - 2.77%
   * - M1, V1, M2 (rails)
     - 1.60%
   * - V2, M3, V3, M4, V4 (via stack to M5)
     - 2.03%
   * - M5
     - 2.05%
   * - M6, V5
     - 1.39%
   * - M7, V6
     - 1.64%
   * - M5, V5, M6, V6, M7 (straps)
     - 0.90%

The straps carry two thirds of the drop at the peak. The straps are within
the 20% track share (17.7%, 17.5% and 17.5% on M5 to M7), so they cannot
widen. The cause is the distance to a feed, since the current of the cells
along the west edge crosses 19 um of strap to the first VSS column.

Change and result
=================

Each VSS feed point now stands 4 um east and 4 um north of a VDD point, on
the neighbouring M7 strap and M6 strap of the pair, and both arrays cover the
core to within 10 um of every edge: VDD at x = 9.888 + 40 i, y = 4.160 + 40 j,
VSS at x = 13.888 + 40 i, y = 8.160 + 40 j, for i = 0 to 6 and j = 0 to 4,
35 points each (52 points in all before). The pitch stays 40 um. The pdn
stage writes the points into ``signoff/agg_combiner.power.toml`` and checks
that each lies on an M6 and an M7 strap of its net. The grid itself is
unchanged.

The same analysis on the same database with the new points:

.. list-table::
   :header-rows: 1

   * - Array
     - VDD
     - VSS
   * - VSS 20 um from VDD (signoff-3)
     - 2.13%
     - 2.77%
   * - VSS 4 um from VDD (analysis on eco-2)
     - 2.07%
     - 1.89%

The last row's figures come from the analysis script that sign-off wrote for
signoff-3, run by hand with other sources. Sign-off itself read the drop of
the closing run (signoff-4 on eco-4) at 2.16% on VDD (at
``clkbuf_2_2_0_core_clk_regs``, 137.97, 62.91 um) and 1.82% on VSS, and the
ir check passes::

   PASS  ir           2 of 2 items passed, 1371 s
           note: static, with ideal supplies: VDD at the 35 points of power.sources; VSS at the 35 points of power.sources

The SRAM power is the stated 3 mW a macro, so the drop is an estimate.
