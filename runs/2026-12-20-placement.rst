=====================================
Placement on the designed floorplan
=====================================

The full netlist (run synth-1) was placed on the designed floorplan at the
real clocks: core 253.584 x 169.020 um at 50.0% utilization, the macro row of
four bank tiles with 14.384 um channels, a west zone of 10.8 um and an east
zone of 51.0 um. Every flip-flop was swapped to its scan twin (SDFH) before
placement, with the scan inputs tied until the chains are stitched.
Placement used eight threads. Timing is at SS with estimated parasitics and
ideal clocks, hold at FF, with the SDC's uncertainty and derates.

Zones
=====

In place-1 the placer started every cell at the middle of the core with the
stock initial density penalty. The cells first collapsed into one clump and
then spread, which put the egress in the north strip and the bank queues in
the south, the opposite of the data flow. The placement script now starts
each unit's cells in its zone (ingress west, bank queues north, pipelines in
their tile's channel, emission queues south, egress east) and runs global
placement from there with an initial density penalty of 0.05. The zones are
guides and not fences, because repair buffers join no fence. The picture of
place-3 shows the queues north, the egress south and east, and the ingress
west.

Test inputs
===========

With ``test_mode`` free in the flow, the reset synchronizer's bypass reached
every register of its domain at the functional period and read about
-250 ps. Those paths only run at the 10 ns tester clock, so the flow's copy
of the constraints bounds the reset and test inputs at 10 ns. Sign-off holds
``scan_en`` and ``test_mode`` by case analysis, where the bound is the
domain's period.

Result
======

.. code-block:: text

   setup core_clk   slow  worst slack     37.0 ps  tns        0.0 ps       0 failing endpoints
   hold  core_clk   fast  worst slack      8.8 ps  tns        0.0 ps       0 failing endpoints
   setup egress_clk slow  worst slack    271.6 ps  tns        0.0 ps       0 failing endpoints
   hold  egress_clk fast  worst slack     19.5 ps  tns        0.0 ps       0 failing endpoints
   setup path delay slow  worst slack    606.8 ps  tns        0.0 ps       0 failing endpoints
   cells 67726 (without taps), macros 8, cell area 11531.9 um2
   threshold voltages: lvt 38.2%, rvt 45.4%, slvt 16.5% of 67726 cells

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS
     - Egress WNS
     - Hold WNS
     - Cells
   * - place-1 (stock start)
     - met, no positive figure reported
     - met
     - met
     - 68,317
   * - place-3 (zones, test bounds)
     - +37.0 ps
     - +271.6 ps
     - +8.8 ps
     - 67,726

Both clocks are inside the 5% that the RTL freeze needs (-45 ps and
-62 ps).

Worst paths
===========

The worst core path is the core reset, from the last synchronizer stage to
about 15,000 registers through a chain of eight buffers:

.. code-block:: text

   u_core_reset_sync/stage3_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          53.4
   u_core_reset_sync/_08_/Y (AO21x2_ASAP7_75t_SL)                        96.0
   place4473/Y (BUFx5_ASAP7_75t_L)                                      163.0
   ...
   g_bank[1].u_bank/u_pipe/place4420/Y (BUFx5_ASAP7_75t_L)              765.2
   g_bank[1].u_bank/u_pipe/emit_group[239]$_SDFF_PP0_/D                822.0
   slack (MET)                                                           37.0

It needs a copy of the last synchronizer stage in each unit, so that each
reset net is short, before the clock tree takes its share of the margin. The
next paths are the bank queue's read pointer through the slot compare into
the queue occupancy (+107.6 ps) and the SRAM read into the key compare
(+184.7 ps, with the macro's typical view derated by 10%).

Not checked
===========

The clock tree is not built, so insertion delay, skew and hold with a real
tree are not known. The scan chains are not stitched. Shift-mode hold between
the two domains cannot be judged before the tree exists.
