==================
Second closing run
==================

``make signoff NUM_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran in
a clean clone with an empty build, started at commit ``b7b3aac``. Synthesis
and placement came out byte-identical to synth-3 and place-6 of the first
closing run. The clock tree (cts-8) is that of cts-7, with the ``scan_out``
buffers at their ports. After routing (route-6), the eco stage stopped
twice on a segmentation fault inside ``repair_timing`` with only its
threshold-voltage move (eco-6a, at ``fee2597`` and ``2259182``). ``make``
was run again at ``2c76cb2``, whose eco stage makes its own swaps, and went
on from the routed database to sign-off (signoff-5). The stages up to
routing have the same input hashes at all these commits. Sign-off read
``signoff/pending`` of ``7ff0b44``, which still listed the placement trial.

Flow
====

.. list-table::
   :header-rows: 1

   * - Run
     - Core setup (SS)
     - Hold (FF)
     - Cells
   * - cts-8
     - +3.5 ps
     - +4.6 ps
     - 71,468
   * - grt-8
     - +2.1 ps
     - +9.8 ps
     - 72,294
   * - route-6
     - -9.2 ps (23 endpoints)
     - -1.8 ps (1 endpoint)
     - 72,294
   * - eco-6
     - +6.5 ps
     - +4.1 ps
     - 72,295

Detailed routing ended without violations in 44 minutes, 9.2 ps short of
setup where route-5 had been 7.3 ps over. The worst path runs from
``g_bank[1].u_bank/u_pipe/s2_near`` through two LVT buffers with 62 and 24
loads into ``count_write_data[67]``. The eco stage swapped four cells of
that path to SLVT and one hold buffer went in::

   eco: read 6_route, worst setup slack -9.2 ps, worst hold slack -1.8 ps, 0 slew misses
   eco: 4 threshold-voltage swaps (0 for slew, 4 for setup, 0 for hold)
   eco: after the swaps, worst setup slack 5.1 ps, worst hold slack -1.8 ps, 0 slew misses
   eco: 1 cells added or resized, 2 nets on them, 1993 nets joining pins away from access, wires taken off 1993 nets
   eco: detailed routing took 1808 s
   eco: 0 routing violations
   eco: 1413 of 73527 routed nets changed their wires, 178 of 1935 clock nets
   eco: result, worst setup slack 6.5 ps, worst hold slack 4.1 ps, 0 slew misses

The router took up 1,413 nets, among them 178 clock nets, against 73,494
nets and every clock net in eco-4. The clock nets that changed are the
router's neighbours of the rerouted nets, as in eco-5j (record "Eco stage:
threshold-voltage swaps and pin joins").

Sign-off
========

signoff 1.6d, with 12 jobs, in 29 minutes::

   PASS  electrical   13 of 13 items passed, 642 s
   PASS  slack        36 of 36 items passed, 653 s
   PASS  ir           2 of 2 items passed, 1201 s
   PASS  clocks       16 of 16 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  routing      7 of 7 items passed, 1761 s
   SIGNOFF PASS agg_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (eco-4)
     - signoff-5 (eco-6)
   * - core setup, SS
     - +14.9 ps
     - +6.5 ps
   * - egress setup, SS
     - +227.7 ps
     - +233.3 ps
   * - hold, FF, TT, SS
     - +7.8, +13.3, +25.0 ps
     - +4.1, +14.4, +25.7 ps
   * - worst slew, SS
     - 323.4 ps (10 pins over)
     - 289.2 ps
   * - static drop, VDD and VSS
     - 2.16%, 1.82%
     - 2.15%, 1.83%
   * - clock pin slew
     - 45.7 ps
     - 45.3 ps
   * - power at SS (estimate)
     - 71.0 mW
     - 71.0 mW
   * - placed cells
     - 72,280
     - 72,295

The figures are in ``runs/signoff.csv``.

Worst paths of each clock in ``func`` (signoff-5, ``timing/func/CORNER``)::

   setup SS core_clk    g_bank[1].u_bank/u_pipe/s2_near -> g_bank[1].u_bank/u_pipe/count_write_data[67]       +6.5 ps
   setup SS egress_clk  out_ready (port) -> u_egress/u_out_stage/out_data[140]                                +233.3 ps
   hold  FF core_clk    u_egress/u_cdc_fifo/g_entry[4].word[28] -> u_egress/g_emit[3].u_emit_queue/g_entry[3].group[91]   +4.1 ps
   hold  FF egress_clk  u_egress/u_out_stage/spare_data[233] -> u_egress/u_out_stage/spare_data[207]           +12.4 ps
   hold  TT core_clk    g_bank[0].u_bank/u_pipe/emit_group[130] -> u_egress/g_emit[0].u_emit_queue/arrival_group[130]   +14.4 ps
   hold  SS core_clk    u_egress/u_cdc_fifo/g_entry[2].word[246] -> g_bank[3].u_bank/u_pipe/written_entry[115]     +25.7 ps

In ``shift`` the worst setup is +4.62 ns and hold is the same as in
``func``.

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
     - passes. ``core_clk`` 331.0 ps and 58.8 ps of skew at SS, 267.9 ps
       and 45.3 ps at TT, 240.8 ps and 45.3 ps at FF. ``egress_clk``
       212.9 ps and 34.1 ps at SS, 173.4 ps and 30.5 ps at TT, 154.2 ps
       and 29.7 ps at FF
   * - SLVT share
     - passes, 18.1% of 72,295 cells (16.9% with fill)
   * - no M8, M9, V7 or V8 shape in the GDS
     - passes
   * - floorplan and scan rules on the final database
     - passes
   * - placement trial of the views
     - passes

Placement trial
===============

``make trial NUM_THREADS=2`` on the views of eco-6 placed both blocks,
routed every probe net from the chip's edge, and compared the Liberty model
with the netlist at every corner. The late clock to output of
``scan_out[11]`` now matches within 0.4 ps::

   SS     scan_out[11]   core_clk   late       516.7     517.0    -0.3  pass
   TT     scan_out[11]   core_clk   late       389.4     389.8    -0.4  pass
   FF     scan_out[11]   core_clk   late       319.8     320.1    -0.3  pass
   trial: model and netlist agree within 5.0 ps at every probe

``make trial-broken`` on a copy of the views with a pin moved to M8 and an
arc left out failed as it must::

   FLOW-ERROR: build/trial-broken/views/agg_combiner.lef uses layers beyond M7: {M8 (pin in_data[0])}
   FLOW-ERROR: 6 differences or missing arcs (bound 5.0 ps)

The model has no early clock-to-output arc, so the early output times are
listed without a bound, as before.

What was not checked
====================

Every slack through an SRAM, the static drop and the power rest on the
macro's typical-only model and are estimates. The eco stage still lets the
router take up neighbours of the rerouted nets, the clock nets among them.
The core insertion delay at SS (331.0 ps) leaves 19 ps to the limit.
