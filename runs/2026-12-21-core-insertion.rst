===========================
Core clock insertion delay
===========================

The project's clock tree check on the fourth pass (the SPEF of eco-2) read a
core insertion delay of 406.5 ps at SS, against 350 ps, where the second
pass had read 325.5 ps::

   check_clock_tree: SS core_clk   insertion  406.5 ps  earliest  344.3 ps  skew  62.3 ps

The tree builder's settings and its result were the same in both passes: 72
clock gates in 26 clusters on the gate tree, and 796 ungated registers in 52
clusters on the register tree, two H-tree levels each. The difference lies
in the skew rounds that follow it. ``make clock-paths``
(``scripts/report_clock_paths.tcl``) prints the latest, the earliest and the
latest undelayed sink of ``core_clk`` at SS, stage by stage. The second
pass's tree was rebuilt for it from the flow of ``9fa4c35`` on the frozen
netlist (run cts-2b), since its database was gone.

Diagnosis
=========

With the skew delay buffers taken out in the session, the trees as built
read on placement estimates (``CHECK_WITHOUT_DELAYS=1``)::

   second pass (cts-2b), latest sink u_egress/u_stats/evict_sum[2] at 343.8 ps
     clkbuf_1_1_0_core_clk_regs   BUFx24   25.0     1.5     9.5   134.7  (138.3, 50.1)
     clkbuf_2_2_0_core_clk_regs   BUFx24   24.5   129.9   104.1   289.1  (132.4, 52.5)
     clkbuf_leaf_30_core_clk_regs BUFx24   52.2     2.5    13.5   343.8  (224.9, 39.8)

   fourth pass (cts-4), latest sink g_bank[2].u_bank/u_pipe/s3_valid at 438.4 ps
     clkbuf_1_1_0_core_clk_regs   BUFx24   24.1     1.4     9.2   134.4  (138.3, 52.0)
     clkbuf_2_3_0_core_clk_regs   BUFx24   24.2   214.6   113.8   373.1  (132.4, 54.1)
     clkbuf_leaf_14_core_clk_regs BUFx24   63.0     2.3    10.3   438.4  (167.9, 133.5)

(cell delay, wire delay, distance from the driver in um, arrival at the load,
driver location). In both passes the latest leaf hangs on a second-level net
of the register tree whose buffer stands in a channel of the macro row. In
the fourth pass that net reaches a cluster in the north strip, and placement
estimates read 214.6 ps of wire on it. Between the second and the third pass
only the placement changed ahead of the tree (a buffer at every port at
global placement and at each scan port), which moved that cluster.

The skew rounds balance every leaf to the latest one on placement
estimates. The fourth pass started them at 468.4 ps. As the chains of BUFx2
unloaded the long nets, the target leaf itself came early and was delayed
in a later round, and the rounds ended near 434 ps. Every one of the 926
core leaves had delay buffers above it (812 of 890 in the second pass), and
the clock gates took chains of five or six BUFx2 (80 to 100 ps) ahead of
them. Routed, the same nets were far faster than estimated: the latest sink
of eco-2 passes clkbuf_2_2_0 with 68.6 ps of wire and then nine delay
buffers (156.4 ps)::

   fourth pass (eco-2 SPEF), latest sink u_egress/u_stats/installed[14] at 406.5 ps
     clkbuf_2_2_0_core_clk_regs   BUFx24   22.9    68.6   113.2   220.4  (138.3, 62.8)
     skew_delay_7407515 ... skew_delay_12268001   nine BUFx2, 156.4 ps
     clkbuf_leaf_28_core_clk_regs BUFx24   25.1     4.5    12.7   406.5  (225.4, 36.3)

The 80 ps came from the target of the skew rounds, set by a leaf whose
placement estimate was far above its routed delay, and from the rounds
raising the leaves that had already been delayed.

Change
======

The clock tree stage now measures the leaves in each round on a fresh global
route of the design (``estimate_parasitics -global_routing``), and switches
back to placement parasitics for the edits, because ``insert_buffer`` stopped
on a floating point exception in the legalizer with global-route parasitics
in place (and so did it with incremental global routing on). The target of
a round is the latest leaf that carries no delay of its own, and a leaf or a
gate that its chain has taken more than 12.5 ps past the target gives back a
buffer for each 16 ps. The rounds run up to six times.

On the placement of the fourth pass (run cts-5):

.. list-table::
   :header-rows: 1

   * - Round
     - Leaves end between (global routes, SS)
     - Target
   * - 1
     - 213.3 to 374.0 ps
     - 374.0 ps (clkbuf_leaf_14_core_clk_regs)
   * - 2
     - 297.2 to 367.8 ps
     - 367.4 ps
   * - 3
     - 311.7 to 372.9 ps
     - 366.0 ps
   * - 4 to 6
     - 338.5 to 367.1 ps, then 339.8 to 367.1 ps
     - 365.9 ps

The latest undelayed leaf is now a gated branch of the emission queues
(``u_egress/g_emit[1].u_emit_queue/arrival_clk``), whose sinks spread along
the south strip.

Result
======

The closing run built the same tree (cts-6 repeats cts-5 round for round,
with 664 delay buffers, against 1,252 in cts-4). On the extracted parasitics
of eco-4 the project's check read::

   check_clock_tree: SS core_clk   insertion  329.8 ps  earliest  273.0 ps  skew  56.8 ps
   check_clock_tree: TT core_clk   insertion  265.2 ps  earliest  220.6 ps  skew  44.6 ps
   check_clock_tree: FF core_clk   insertion  238.6 ps  earliest  192.7 ps  skew  45.9 ps
   check_clock_tree: SS egress_clk insertion  212.0 ps  earliest  178.0 ps  skew  34.0 ps
   check_clock_tree: PASS, insertion delay at most 350 ps and skew at most 80 ps for core_clk and egress_clk at SS, TT, FF

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-4, eco-2
     - cts-6, eco-4
   * - delay buffers in the tree
     - 1,252
     - 664
   * - core insertion delay, SS
     - 406.5 ps
     - 329.8 ps
   * - core skew, SS
     - 62.3 ps
     - 56.8 ps
   * - core setup after the tree
     - -33.3 ps
     - +3.5 ps
   * - cells after the tree
     - 73,133
     - 71,460

The latest sink is still a gated branch, so a further cut needs the gate
tree or the gated branches of the emission queues to be shorter.

