==================================
Hand-off views and placement trial
==================================

The hand-off views were written by ``make views`` from the final database of
run eco-2 (flow of commit ``b08d31b``), the database that signoff-3 judged.
The earlier stages were not rerun. ``make trial`` then placed the views twice
in a small chip and timed the Liberty model against the block's own netlist
and SPEF at SS, TT and FF. Every tool ran on four threads.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Stage
     - Time
   * - GDS, copied from the gds stage
     - ``agg_combiner.gds``
     - ``gds_view``
     - 1 s
   * - netlist, and the netlist with supplies
     - ``agg_combiner.v``, ``agg_combiner_pg.v``
     - ``netlist``
     - 1 s
   * - LEF abstract, checked in the same session
     - ``agg_combiner.lef``
     - ``lef``
     - 27 s
   * - SPEF, one rule set for the three corners
     - ``agg_combiner_SS.spef``, ``_TT``, ``_FF``
     - ``spef``
     - 79 s
   * - Liberty, one session a corner
     - ``agg_combiner_SS.lib``, ``_TT``, ``_FF``
     - ``liberty_SS``, ``_TT``, ``_FF``
     - 107 s, 111 s, 148 s
   * - SDC in each mode, standing alone
     - ``agg_combiner_func.sdc``, ``agg_combiner_shift.sdc``
     - ``sdc_func``, ``sdc_shift``
     - 283 s, 272 s

The abstract holds the 546 signal pins as the database places them (M4 on
the west and east edges, M5 on the north edge), one 0.544 x 2.0 um M7 pin on
the strap under each of the 28 VDD and 24 VSS feed points of
``signoff/agg_combiner.power.toml``, and obstructions on M1 to M7. The
obstructions leave each signal pin open by two tracks on every side and each
supply pin by its own outline. Metal of another net inside an opening is
written as obstruction too. There are three such shapes, all of
``in_data[71]``, whose wire turns on M4 two tracks below ``in_data[72]``.
The stage's own check read::

   lef check: build/views/agg_combiner.lef passes (548 pins, obstructions on M1, M2, M3, M4, M5, M6, M7)

The SDC of each mode was read as sign-off reads it, with the port budgets
resolved against the SPEF at all three corners, and written out by
``write_sdc``. Neither file sources another or reads the environment.

Placement and routing
=====================

The chip is 584.368 x 207.900 um. One block is placed R0 and the other MY,
with their egress edges facing across a 30 um channel. Each block is placed
at the first site, on every second row, where the probe pins are centred on
tracks of their layers::

   trial: u_port0 R0 at 17.280 17.280 (320 sites, 64 rows from the die corner)
   trial: u_port1 MY at 305.400 17.280 (5655 sites, 64 rows from the die corner)

The block is 5,373 M5 pitches wide, and the M5 tracks sit 12 nm from the
origin, so a mirrored block's tracks fall half a pitch (24 nm) off the
chip's. The MY origin is therefore 24 nm off the M5 pitch. M7 cannot be
matched in MY at the same time, which only moves the supply straps off the
chip's M7 tracks.

One net from a chip port reaches ``in_data[0]``, ``out_data[0]`` and
``core_clk`` of each block, six nets in all, routed by the global and the
detailed router with nothing else in the design. Routing along the pin's own
layer shows that the pin can be reached there without a via, which a check
of track positions alone would not::

   [INFO DRT-0199]   Number of violations = 0.
   trial: port0_in_data0 to u_port0/in_data[0] on M4: wires on M4, pin reached 1, port reached 1
   trial: port0_out_data0 to u_port0/out_data[0] on M4: wires on M4 M5, pin reached 1, port reached 1
   trial: port0_core_clk to u_port0/core_clk on M5: wires on M5, pin reached 1, port reached 1
   trial: port1_in_data0 to u_port1/in_data[0] on M4: wires on M4 M5, pin reached 1, port reached 1
   trial: port1_out_data0 to u_port1/out_data[0] on M4: wires on M4 M5, pin reached 1, port reached 1
   trial: port1_core_clk to u_port1/core_clk on M5: wires on M5, pin reached 1, port reached 1

With the openings one track wide the detailed router stopped on
``[ERROR DRT-0073] No access point for u_port0/core_clk``. The north M5 pins
need the second track.

Liberty against the netlist
===========================

Each model was read by OpenSTA on its own, in a wrapper with the block's
ports and the clocks on the block's clock pins. The netlist and SPEF of the
same corner were read in a second session with ``constraints/func.sdc``
without the input drive. The derates and port budgets were then removed,
because ``write_timing_model`` leaves them out. Setup and hold are taken as
``write_timing_model`` defines them: the data delay from the port, less the
capture clock's insertion, plus the register's check (the reverse for hold),
the largest over the port's endpoints. Clock to output is the arrival at the
port after the clock edge at the block's clock pin, with 5 fF on the port.

The bound is 5 ps on every figure. Setup and hold come from the same timing
graph as the model and should agree to its rounding. Clock to output differs
only by how the model's table takes the load. 5 ps is under the 8 ps hold
uncertainty of both clocks, so a model within it cannot use up that margin.

The first trial failed on 14 of the 18 late clock to output figures, with
the model late by 4.5 to 16.1 ps. Read at no load, the model gave the
netlist's figure at 5 fF, so the constraints' load was in the model twice.
The liberty stage read the SPEF before the constraints, whose port budgets
time the design once. A load set to 0 after that changed neither the arrival
at the port nor the model, while the same load set before the SPEF is read
did, so the 5 fF stays in the reduced parasitics of the port nets that the
first timing made. The stage now reads the constraints, sets the output
load to 0 and then reads the SPEF. The setup and hold figures did not change.

.. list-table:: Late clock to output at SS, model less netlist
   :header-rows: 1

   * - Port
     - Before
     - After
   * - ``in_ready``
     - +10.6 ps
     - -0.4 ps
   * - ``out_data[0]``
     - +9.6 ps
     - -0.3 ps
   * - ``out_valid``
     - +9.6 ps
     - -0.3 ps
   * - ``scan_out[11]``
     - +16.1 ps
     - -3.8 ps

The run on the views of this record (ps, model, netlist and their
difference, setup and hold against the clock named):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - SS
     - TT
     - FF
   * - ``in_data[0]``
     - setup, core_clk
     - -62.3, -62.3, 0.0
     - -85.5, -85.5, 0.0
     - -102.5, -102.5, 0.0
   * - ``in_data[0]``
     - hold, core_clk
     - 199.6, 199.6, 0.0
     - 179.0, 179.0, 0.0
     - 170.7, 170.7, 0.0
   * - ``in_data[128]``
     - setup, core_clk
     - -23.1, -23.1, 0.0
     - -66.3, -66.3, 0.0
     - -91.8, -91.8, 0.0
   * - ``in_data[128]``
     - hold, core_clk
     - 102.9, 102.9, 0.0
     - 120.9, 120.9, 0.0
     - 136.9, 136.9, 0.0
   * - ``in_valid``
     - setup, core_clk
     - -153.2, -153.2, 0.0
     - -145.2, -145.2, 0.0
     - -141.0, -141.0, 0.0
   * - ``in_valid``
     - hold, core_clk
     - 227.1, 227.1, 0.0
     - 198.9, 198.9, 0.0
     - 182.8, 182.8, 0.0
   * - ``out_ready``
     - setup, egress_clk
     - 229.0, 229.0, 0.0
     - 157.6, 157.6, 0.0
     - 120.6, 120.6, 0.0
   * - ``out_ready``
     - hold, egress_clk
     - 102.6, 102.6, 0.0
     - 92.2, 92.2, 0.0
     - 91.3, 91.3, 0.0
   * - ``scan_in[0]``
     - setup, core_clk
     - -186.9, -186.9, 0.0
     - -173.5, -173.5, 0.0
     - -165.5, -165.5, 0.0
   * - ``scan_in[0]``
     - hold, core_clk
     - 242.5, 242.5, 0.0
     - 210.5, 210.5, 0.0
     - 194.6, 194.6, 0.0
   * - ``scan_in[11]``
     - setup, egress_clk
     - -44.6, -44.6, 0.0
     - -22.9, -22.9, 0.0
     - -12.4, -12.4, 0.0
   * - ``scan_in[11]``
     - hold, egress_clk
     - 95.9, 95.9, 0.0
     - 62.4, 62.4, 0.0
     - 46.6, 46.6, 0.0
   * - ``in_ready``
     - clock to output, core_clk
     - 590.0, 590.4, -0.4
     - 445.4, 445.7, -0.3
     - 366.6, 367.0, -0.4
   * - ``out_data[0]``
     - clock to output, egress_clk
     - 410.9, 411.2, -0.3
     - 300.2, 300.5, -0.3
     - 239.5, 239.8, -0.3
   * - ``out_data[255]``
     - clock to output, egress_clk
     - 355.2, 355.5, -0.3
     - 265.5, 265.8, -0.3
     - 216.4, 216.7, -0.3
   * - ``out_valid``
     - clock to output, egress_clk
     - 365.1, 365.4, -0.3
     - 272.1, 272.4, -0.3
     - 220.9, 221.2, -0.3
   * - ``scan_out[0]``
     - clock to output, core_clk
     - 529.6, 532.6, -3.0
     - 407.5, 410.9, -3.4
     - 342.4, 346.8, -4.4
   * - ``scan_out[11]``
     - clock to output, core_clk
     - 582.5, 586.3, -3.8
     - 452.2, 456.9, -4.7
     - 382.5, 388.4, **-5.9**

The trial still fails on ``scan_out[11]`` at FF::

   trial: FF scan_out[11] core_clk late: model 382.5 ps, netlist 388.4 ps
   FLOW-ERROR: 1 differences or missing arcs (bound 5.0 ps)

The scan outputs are driven over a long wire. ``scan_out_buffer_11``
(BUFx2) carries 18.5 fF of wire besides the 5 fF load, and the port sees
152 ps of slew at FF. The model adds the chip's load through the table of the
driving cell alone, so it misses what the load adds to the wire's delay,
and it reads early. The functional outputs are buffered at the port and
agree within 0.4 ps. The bound is not widened for the scan outputs here.

Broken copy
===========

``make trial-broken`` copies the views with ``in_data[0]`` moved to M8 in
the LEF and the clock to output arc of ``out_valid`` left out of the three
Liberty files, and runs the same trial. It failed as it must::

   FLOW-ERROR: build/trial-broken/views/agg_combiner.lef uses layers beyond M7: {M8 (pin in_data[0])}
   trial: SS out_valid: the model has no late arc to egress_clk
   trial: TT out_valid: the model has no late arc to egress_clk
   trial: FF out_valid: the model has no late arc to egress_clk
   FLOW-ERROR: 7 differences or missing arcs (bound 5.0 ps)

The abstract check of the lef stage, run on the broken LEF, and the SDC
check, run on ``constraints/func.sdc``, failed as well::

   lef check: layer M8 in the LEF is not one of M1 M2 M3 M4 M5 M6 M7
   lef check: pin in_data[0] M8 0.000 2.496 0.200 2.520 is not where the database has it ({M4 0.000 2.496 0.200 2.520})
   sdc check: source /opt/signoff/sdc.tcl
   FLOW-ERROR: constraints/func.sdc refers outside itself or defines no clock

Open and unchecked
==================

- The trial fails on ``scan_out[11]`` at FF by 0.9 ps over the bound.
- The model holds one clock to output arc, the late one, because
  ``write_timing_model`` writes no early arc. The netlist's earliest arrival
  is 7.3 to 21.2 ps before the model's, so a chip-level hold check on a path
  that leaves the block through these ports is optimistic by that much.
- The supply pins were not connected in the trial, and no chip-level DRC or
  LVS was run on the placed blocks.
- The abstract carries no antenna figures.
- The three SPEF files are equal, because the extraction rules hold one
  process corner.
- The route check and the reach check of the trial were not seen to fail.
- ``make signoff`` was not run on these views.

Closing run
===========

The views of the closing run (eco-4) were written by ``make views`` inside
its ``make signoff``. ``make trial`` on them placed and routed both blocks
cleanly, and the model again read the late clock to output of
``scan_out[11]`` early, by 6.4, 7.5 and 8.6 ps at SS, TT and FF, so the trial
fails there. ``make trial-broken`` failed as it must, on the pin moved to
M8. The record "Closing run" gives the lines.
