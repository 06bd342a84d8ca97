==============================
Eco stage: clock spacing trial
==============================

The eco stage holds every routed net outside the touched ones as special
wiring while the detailed router completes the touched nets (record "Eco
stage: held wiring"). Special wiring carries no non-default rule, and the
router applies a net's rule spacing only to the wires that it lays itself,
not to fixed shapes. The held metal of a clock net under a spacing rule is
therefore widened on each side by the spacing that the rule adds (0.024 um
on M4), and ``ECO_WIDEN_HELD=0`` leaves it at drawn width. No earlier eco
run placed a new wire near such a clock wire, so this trial makes one.

Trial edit
==========

The trial edit (``scripts/eco_spacing_trial.tcl``, sourced by the stage
through ``ECO_TRIAL_TCL`` after hold repair) takes the clock nets under a
rule that widens M4 spacing in name order. It picks the first straight M4
segment at least 10 um long whose cell row has room for a
BUFx2_ASAP7_75t_R between 0.5 and 3 um inside each end. A buffer is placed
at each end, and a new net joins the output of the west buffer to the
input of the east one. The new net is typed as a clock, so that the global
router keeps it on M4 to M7 and its run lies on the clock wire's layer. The
west input and the east output are left open.

On the routed database of the rebuild of release 1.1 the edit chose a
segment of a net under CTS_NDR_58, one of the tree builder's rules, which
doubles the spacing on M1 to M7::

   eco trial: eco_spacing_trial_west and eco_spacing_trial_east joined by eco_spacing_trial below the M4 wire of clknet_0_g_bank\[1\].u_bank\/u_queue\/g_entry\[1\].entry_clk (CTS_NDR_58) from (78.048, 154.272) to (88.392, 154.296), rule spacing 0.048 um

Along this segment the first M4 track on either side of the clock wire is
empty, because the main route kept the rule. The second and third tracks
carry other nets in places.

The measurement (``scripts/check_eco_spacing.tcl``) reads the written
database and finds the least edge-to-edge distance between the metal of
the new net and that of the clock net on every layer where the rule adds
spacing, counting wire segments, via metal and the router's patches. It
fails when no wire of the new net runs at least 1 um beside the chosen
segment within four tracks of it. ``make eco-spacing-trial`` runs the
stage once with the widening and once without, and fails unless the first
keeps the rule's spacing and the second breaks it.

The stage and its slew margin
=============================

A first form of the stage repaired slew with repair_design once the swaps
left pins over 288 ps. On this database 45 pins stay over 288 ps after the
swaps, and repair_design stopped on a net whose global route does not reach
every pin, before the trial edit::

   eco: after the swaps, worst setup slack 13.0 ps, worst hold slack -1.8 ps, 45 pins over 288 ps of slew
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_bank\[2\].u_bank/u_pipe/place3531/Y' and net 'g_bank\[2\].u_bank/u_pipe/net3531' at grid (134235, 73815): found route to 1 pins, expected 2

This is the fault for which the stage adds no cells for setup. The stage
now only reports the pins that its swaps leave over the margin, and runs
eco-t1 and eco-t2 are ``make eco-spacing-trial NUM_THREADS=2`` with the
stage as committed. Both end with::

   eco: result, worst setup slack 13.0 ps, worst hold slack 4.2 ps, 0 slew misses
   FLOW-WARNING: 45 pins over 288 ps of slew, inside the margin

Result
======

Run eco-t1, with the widening, on two threads::

   eco: 3 cells added or resized, 3 nets on them, wires taken off 0 nets
   eco: 73526 routed nets held as special wiring in 20 s
   eco: detailed routing took 23 s
   eco: 0 routing violations
   eco: 0 of the 73526 untouched routed nets changed their wires, 0 of 1935 clock nets
   check_eco_spacing: eco_spacing_trial runs 3.909 um beside the M4 segment of clknet_0_g_bank\[1\].u_bank\/u_queue\/g_entry\[1\].entry_clk at 0.120 um, rule spacing 0.048 um, layer spacing 0.024 um
   check_eco_spacing: PASS, the trial net keeps the rule's spacing as expected

Run eco-t2, the same with ``ECO_WIDEN_HELD=0``::

   eco: detailed routing took 20 s
   eco: 0 routing violations
   eco: 0 of the 73526 untouched routed nets changed their wires, 0 of 1935 clock nets
   check_eco_spacing: eco_spacing_trial runs 6.540 um beside the M4 segment of clknet_0_g_bank\[1\].u_bank\/u_queue\/g_entry\[1\].entry_clk at 0.024 um, rule spacing 0.048 um, layer spacing 0.024 um
   check_eco_spacing: PASS, the trial net breaks the rule's spacing as expected

The three cells are the two trial buffers and one hold buffer. In eco-t2
the new wire takes the first track below the clock wire from 81.1 to
87.6 um, at the layer's spacing and half the rule's, and the router
reports no violation. In eco-t1 it keeps to the third track below and
climbs to M6 between 82.2 and 83.4 um to pass a wire of
``g_bank[1].u_bank/u_pipe/_00071_`` on that track. Both runs end at
+13.0 ps setup and +4.2 ps hold. The measurement run with
``CHECK_EXPECT=keeps`` on eco-t2 failed, as it must.

.. list-table::
   :header-rows: 1

   * - Run
     - Held clock metal
     - Nearest on M4
     - Rule spacing
     - Layer spacing
     - Run beside the clock wire
     - Router violations
     - Untouched nets changed
     - Time
   * - eco-t1
     - widened
     - 0.120 um
     - 0.048 um
     - 0.024 um
     - 3.9 um
     - 0
     - 0 of 73,526
     - router 23 s
   * - eco-t2
     - drawn width
     - 0.024 um
     - 0.048 um
     - 0.024 um
     - 6.5 um
     - 0
     - 0 of 73,526
     - router 20 s

``make eco-spacing-trial`` passed. An earlier pair of runs on a copy of
the stage without the repair_design line, on four threads, gave the same
distances.

Wide metal
==========

The widening keeps new wires farther away than the rule asks. Widened M4
metal is 0.072 um wide, and the M4 spacing table asks 0.072 um beside
metal wider than 0.025 um, so a new wire must stay 0.096 um from the drawn
clock edge. The third track (0.120 um) is the first to allow that, where
the rule is met by the second (0.072 um). On M6 and M7 the widened metal is
0.096 um wide and gets the same 0.072 um from the table, 0.104 um from the
drawn edge against the rule's 0.064 um. Each widened clock wire thus takes
one track more on each side than its rule needs, which costs tracks where
the eco stage routes in a congested area.

Not covered
===========

The trial exercised one M4 segment under a tree builder's rule. The trunk rule,
M5 to M7 and the widened via metal were not passed by a new wire. The wide
metal figures for M6 and M7 come from the LEF, not from a run. On M2 and
M3 the new net came no closer than 0.090 and 0.126 um to the clock net in
either run. No sign-off DRC was run on eco-t1 or eco-t2, whose trial
buffers have open pins.
