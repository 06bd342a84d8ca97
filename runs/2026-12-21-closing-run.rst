===========
Closing run
===========

``make signoff NUM_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran in
a clean clone with an empty build. It started at commit ``5d102dc`` and
built synthesis to detailed routing (synth-3 to route-5). It was stopped
after routing, and ``make`` was run again at ``34de13e``, ``4a06511`` and
``fb908f3`` as the eco stage changed (eco-4a, eco-4b, then eco-4). The stages
up to routing have the same input hashes at all four commits, so ``make``
kept them. Sign-off (signoff-4) and the project's own checks ran on the
final database of eco-4, with ``signoff/pending`` of ``b1da682``.

Flow
====

.. list-table::
   :header-rows: 1

   * - Run
     - Core setup (SS)
     - Hold (FF)
     - Cells
   * - cts-6
     - +3.5 ps
     - +4.6 ps
     - 71,460
   * - grt-7
     - +0.9 ps
     - +9.8 ps
     - 72,261
   * - route-5
     - +7.3 ps
     - -4.8 ps (``scan_in[7]``)
     - 72,261
   * - eco-4
     - +14.9 ps
     - +7.8 ps
     - 72,280

Detailed routing ended without violations in 53 minutes, and so did the
eco stage's reroute along the kept guides (3,198 s). Every one of the 1,935
clock nets came out with changed wires, so the clock wires are not kept,
but the worst hold moved by 0.6 ps from the repair's reading of +8.4 ps.

Sign-off
========

signoff 1.6d, with 12 jobs, in 28 minutes::

   FAIL  electrical   11 of 13 items passed, 950 s
   PASS  slack        36 of 36 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  clocks       16 of 16 items passed, 1605 s
   PASS  routing      7 of 7 items passed, 1662 s
   SIGNOFF FAIL agg_combiner (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (eco-2)
     - signoff-4 (eco-4)
   * - core setup, SS
     - +7.4 ps
     - +14.9 ps
   * - hold, FF
     - -13.0 ps (4 SRAM inputs)
     - +7.8 ps
   * - static drop, VDD and VSS
     - 2.13%, 2.77%
     - 2.16%, 1.82%
   * - core insertion delay, SS (own check)
     - 406.5 ps
     - 329.8 ps
   * - clock pin slew
     - 51.3 ps
     - 45.7 ps
   * - slew at SS
     - passes
     - 10 pins over, worst 323.4 ps
   * - power at SS (estimate)
     - 72.1 mW
     - 71.0 mW
   * - placed cells
     - 73,488
     - 72,280

The figures are in ``runs/signoff.csv``.

Worst paths of each clock in ``func`` (signoff-4, ``timing/func/CORNER``)::

   setup SS core_clk    g_bank[1].u_bank/u_pipe/s2_near -> g_bank[1].u_bank/u_pipe/count_write_data[68]       +14.9 ps
   setup SS egress_clk  out_ready (port) -> u_egress/u_out_stage/out_data[140]                                +227.7 ps
   hold  FF core_clk    g_bank[0].u_bank/u_pipe/emit_group[130] -> u_egress/g_emit[0].u_emit_queue/arrival_group[130]   +7.8 ps
   hold  FF egress_clk  u_egress/u_out_stage/spare_data[233] -> u_egress/u_out_stage/spare_data[207]            +11.7 ps
   hold  TT core_clk    the same as at FF                                                                       +13.3 ps
   hold  SS core_clk    the same as at FF                                                                       +25.0 ps

In ``shift`` the worst setup is +4.61 ns and hold is the same as in
``func``.

The electrical check failed on the maximum slew at SS, in both modes::

   fail slew/func/SS: 10 pins over; worst g_bank[0].u_bank/u_queue/_4206_/C 0.3234 ns (at most 0.32)

The ten pins are C inputs of cells in the bank 0 queue, from 0.55 to 3.38 ps
over the 320 ps limit. The eco stage's own report after its reroute shows
the same ten pins (``6_eco_electrical.txt``). The repair had read no slew
miss on the extraction of route-5, and the stage does not repair again
after its reroute. This stays open.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - passes, 12 chains of 1,634 or 1,635 flip-flops
   * - four-state reset simulation
     - passes
   * - clock trees (SPEF of each corner)
     - passes. ``core_clk`` 329.8 ps and 56.8 ps of skew at SS, 265.2 ps
       and 44.6 ps at TT, 238.6 ps and 45.9 ps at FF. ``egress_clk``
       212.0 ps and 34.0 ps at SS, 172.6 ps and 30.4 ps at TT, 153.4 ps
       and 29.6 ps at FF
   * - SLVT share
     - passes, 18.1% of 72,280 cells (16.9% with fill)
   * - no M8, M9, V7 or V8 shape in the GDS
     - passes
   * - floorplan and scan rules on the final database
     - passes
   * - placement trial of the views
     - fails, see below

The core insertion delay at SS fell from 406.5 ps (eco-2) to 329.8 ps, with
the skew rounds on global routes (record "Core clock insertion delay").

Placement trial
===============

``make trial`` on the views of eco-4 placed both blocks and routed every
probe net from the chip's edge without violations. The Liberty model matched
the netlist within 0.4 ps at every port but ``scan_out[11]``, whose late
clock-to-output the model reads 6.4, 7.5 and 8.6 ps early at SS, TT and FF,
over the 5 ps bound::

   SS     scan_out[11]   core_clk   late       453.5     459.9    -6.4  FAIL
   TT     scan_out[11]   core_clk   late       346.3     353.8    -7.5  FAIL
   FF     scan_out[11]   core_clk   late       289.7     298.3    -8.6  FAIL

The buffer of each ``scan_out`` port stands beside the chain's last
flip-flop, and its long wire to the north edge is not in the model's arc.
This stays open with the figure, and the bound stays at 5 ps.
