=================
Third closing run
=================

``make signoff NUM_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran in
a clean clone of commit ``276b04f`` with an empty build, from 09:33 to 11:30
on 2026-12-22. It is the first closing run whose eco stage holds the
routed wiring of every net that it does not touch (record "Eco stage: held
wiring"). No stage was run again by hand. An earlier start of the same
commit's flow, on a machine that was later replaced, had written the same
``runs/signoff.csv``; its build is lost, and nothing else of it is used
here.

Flow
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage, finished at
     - Core setup (SS)
     - Hold (FF)
     - Cells
   * - synth-5
     - synthesis, 09:48
     -
     -
     - 68,526 (sign-off's count)
   * - place-8
     - floorplan to legal placement, 10:00
     -
     -
     -
   * - cts-9
     - clock tree, 10:10
     - +3.5 ps (stage report)
     -
     -
   * - grt-9
     - global routing, 10:16
     - +2.1 ps (stage report)
     -
     -
   * - route-7
     - detailed routing, 10:53
     - -9.2 ps
     - -1.8 ps
     - 72,294
   * - eco-7
     - eco stage, 10:57
     - +5.1 ps
     - +4.2 ps
     - 72,295

The eco stage on route-7, as it logged::

   eco: read 6_route, worst setup slack -9.2 ps, worst hold slack -1.8 ps, 0 slew misses
   eco: 4 threshold-voltage swaps (0 for slew, 4 for setup, 0 for hold), listed in build/flow/reports/6_eco_swaps.txt
   eco: after the swaps, worst setup slack 5.1 ps, worst hold slack -1.8 ps, 0 slew misses
   eco: 1 cells added or resized, 2 nets on them, wires taken off 0 nets
   eco: 73526 routed nets held as special wiring in 29 s
   eco: detailed routing took 13 s
   eco: 0 routing violations
   eco: 0 of the 73526 untouched routed nets changed their wires, 0 of 1935 clock nets
   eco: result, worst setup slack 5.1 ps, worst hold slack 4.2 ps, 0 slew misses

The eco stage took 4 minutes where eco-6 of the second closing run took
about 40. Route-7 gave the same slack and the same counts as route-6; the
two databases were not compared byte by byte in this run.

Sign-off
========

signoff 1.6d, with 12 jobs, in 22 minutes (signoff-6)::

   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1036 s
   PASS  routing      7 of 7 items passed, 1205 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   SIGNOFF PASS agg_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (eco-6)
     - signoff-6 (eco-7)
   * - core setup, SS
     - +6.5 ps
     - +5.1 ps
   * - egress setup, SS
     - +233.3 ps
     - +232.4 ps
   * - hold, FF, TT, SS (core)
     - +4.1, +14.4, +25.7 ps
     - +4.2, +14.5, +25.9 ps
   * - hold, FF (egress)
     - +12.4 ps
     - +12.4 ps
   * - worst slew, SS
     - 289.2 ps
     - 309.0 ps (limit 320)
   * - static drop, VDD and VSS
     - 2.15%, 1.83%
     - 2.15%, 1.83%
   * - clock pin slew
     - 45.3 ps
     - 45.3 ps
   * - power at SS (estimate)
     - 71.0 mW
     - 71.0 mW
   * - placed cells, cell area
     - 72,295, 12,443.2 um2
     - 72,295, 12,443.2 um2

The figures are in ``runs/signoff.csv``. The worst slew is at
``g_bank[2].u_bank/u_pipe/s1_record[112]``, pin SE, at SS; eco-6 had
rerouted about 2,000 nets, eco-7 keeps the wires of route-7, and the cause
of the 19.8 ps between them was not traced.

Worst paths of each clock in ``func`` (signoff-6, ``timing/func/CORNER``)::

   setup SS core_clk    g_bank[1].u_bank/u_pipe/s2_near -> g_bank[1].u_bank/u_pipe/count_write_data[67]       +5.1 ps
   setup SS egress_clk  out_ready (port) -> u_egress/u_out_stage/out_data[143]                                +232.4 ps
   hold  FF core_clk    u_egress/u_cdc_fifo/g_entry[4].word[28] -> u_egress/g_emit[3].u_emit_queue/g_entry[3].group[91]   +4.2 ps
   hold  FF egress_clk  u_egress/u_out_stage/spare_data[233] -> u_egress/u_out_stage/spare_data[207]           +12.4 ps
   hold  TT core_clk    g_bank[0].u_bank/u_pipe/emit_group[130] -> u_egress/g_emit[0].u_emit_queue/arrival_group[130]   +14.5 ps
   hold  SS core_clk    u_egress/u_cdc_fifo/g_entry[2].word[246] -> g_bank[3].u_bank/u_pipe/written_entry[115]     +25.9 ps

In ``shift`` the worst setup is +4.62 ns and hold is the same as in
``func``.

Own checks
==========

Beside sign-off, on the final database, netlist and SPEF of eco-7, every
own check passed (``build/checks/own.log``)::

   check_scan_shift: PASS: build/flow/final.v
   check_reset_x: PASS: build/flow/final.v
   check_clock_tree: SS core_clk   insertion  332.3 ps  earliest  273.4 ps  skew  58.9 ps
   check_clock_tree: TT core_clk   insertion  268.8 ps  earliest  223.5 ps  skew  45.3 ps
   check_clock_tree: FF core_clk   insertion  241.7 ps  earliest  195.5 ps  skew  46.1 ps
   check_clock_tree: SS egress_clk insertion  212.5 ps  earliest  178.4 ps  skew  34.1 ps
   check_clock_tree: TT egress_clk insertion  173.0 ps  earliest  142.6 ps  skew  30.5 ps
   check_clock_tree: FF egress_clk insertion  153.8 ps  earliest  124.2 ps  skew  29.7 ps
   check_clock_tree: PASS, insertion delay at most 350 ps and skew at most 80 ps for core_clk and egress_clk at SS, TT, FF
   check_vt_share: PASS, SLVT 16.9% of 700370 placed standard cells (18.1% of 72295 without physical-only cells), limit 35%
   check_gds_layers: PASS, no shape on M8, M9, V7, V8 in build/flow/final.gds
   check: constraints/func.sdc matches the netlist and leaves no endpoint unconstrained
   check_floorplan: build/flow/final.odb passes

The core insertion delay at SS is 332.3 ps, 1.3 ps more than on eco-6,
whose rerouting had moved clock wires; it is 17.7 ps from the limit.

Placement trial
===============

``make trial`` on the views of eco-7 (four threads) passed: both blocks
placed and every probe pin routed from the chip edge, and every late arc
of the Liberty model within 0.4 ps of the netlist at SS, TT and FF. The
early clock-to-output arc of ``scan_out[11]`` at FF is 11.1 ps apart and is
not bounded by the trial. ``make trial-broken`` failed, as it must, with 6
differences or missing arcs.

Not run
=======

``signoff run --release`` was not run on this build; release 1.0's
release record stands for the second closing run only.
