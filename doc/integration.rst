==============================
agg_combiner integration notes
==============================

``agg_combiner`` is the partial-aggregate combiner of the query-offload
SmartNIC, built as one flat hard block on the ASAP7 stack cut to seven metal
layers (M1 to M7). The NIC carries two of them, one for each 200G port.
Records from the receive parser enter on a 256-bit valid/ready stream along
the west edge, and evicted and flushed groups leave for the DMA engine on a
second 256-bit stream along the east edge. The core clock runs at 1.1 GHz and
the egress clock at 800 MHz, asynchronous to it. The block is closed at SS
0.63 V 100 C. Its behaviour at the ports is given in the agg_combiner
interface specification, and its construction in the agg_combiner
implementation plan.

Sign-off, clock, scan and trial figures come from the third closing run
(runs synth-5, place-8, cts-9, grt-9, route-7 and eco-7, and signoff-6 on
eco-7). The block is signed off. Sign-off gave SIGNOFF PASS with 29 checks
passed, and the placement trial of the views of eco-7 passes. Pin positions
were read from the final database of eco-6 of the second closing run, and
were not read again from eco-7.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 257.904 um
     - 173.340 um
     - 44,705.1 um2
   * - core
     - 253.584 um
     - 169.020 um
     - 42,860.8 um2

The core is a 3:2 rectangle set 2.16 um inside the die on every side. The
eight ``fakeram_256x128`` macros stand in one row across its middle. The
block's cells lie within the core, and its rails and straps end within
0.02 um of the core edge, so only the port wires cross the margin.

Orientation and placement
-------------------------

Only R0 and MY are allowed. MY mirrors the block about its vertical axis, so
a point at x in the tables of this document lies at 257.904 - x in an MY
instance, and y is unchanged. Sign-off ran on the block in R0.

.. list-table::
   :header-rows: 1

   * - Orientation
     - West edge
     - East edge
     - North edge
   * - R0
     - ``in_*``
     - ``out_*``
     - clock, reset and test pins, ``core_clk`` at x = 128.940 um
   * - MY
     - ``out_*``
     - ``in_*``
     - the same pins in reverse order, ``core_clk`` at x = 128.964 um

Both orientations are placed with y on a multiple of 2.16 um. An R0 instance
takes x on a multiple of 0.432 um, and an MY instance takes x at 0.216 um
plus a multiple of 0.432 um. These grids put the block's sites (0.054 um),
rows (0.27 um) and M4 and M5 pin tracks (0.048 um) on those of the kit,
counted from the chip origin. The mirror moves the north pins by half an M5
pitch, and the 0.216 um offset takes it back.

A halo of 2.16 um is kept free of chip cells around the outline. It repeats
the block's own margin and leaves the chip room to bring 258 wires onto the
M4 pins of each side edge and 30 onto the M5 pins of the north edge. The LEF
abstract obstructs M1 to M7 over the whole outline except a band of 2.10 um
along the south edge, which holds no metal of the block, so chip wires can
cross there.

Pins
====

Each signal pin is a rectangle at the outline, 0.200 um deep and 0.024 um
wide, on M4 along the west and east edges and on M5 along the north edge.
The south edge has no pin. Positions are pin centres in R0, along y on the
side edges and along x on the north edge, read from the final database of
eco-6. Each data port has a BUFx4, each ``scan_in`` and ``scan_out`` port a
BUFx2 (a BUFx3 on ``scan_in[6]``, ``scan_in[9:8]``, ``scan_out[1]``,
``scan_out[4]`` and ``scan_out[9]``), and each clock pin a BUFx24. The buffer
of every ``scan_out`` port is placed at the port, in the top row of the core
directly below its pin. Hold repair has put a delay cell (HB4xp67) between
the pin and the buffer on 248 ``in_data`` ports and on five ``scan_in``
ports. The reserved bits ``in_data[254:248]`` reach no cell.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
     - Spacing
   * - west
     - M4
     - ``in_data[255:0]``
     - y = 2.508 um (bit 0) to 169.548 um (bit 255)
     - 0.624 or 0.672 um
   * -
     - M4
     - ``in_ready``
     - y = 170.220 um
     -
   * -
     - M4
     - ``in_valid``
     - y = 170.844 um
     -
   * - north
     - M5
     - ``scan_en``
     - x = 15.996 um
     -
   * -
     - M5
     - ``test_mode``
     - x = 23.580 um
     -
   * -
     - M5
     - ``scan_in[11:0]``
     - x = 31.212 um (bit 0) to 115.116 um (bit 11)
     - 7.584 or 7.632 um
   * -
     - M5
     - ``core_clk``
     - x = 128.940 um
     -
   * -
     - M5
     - ``core_rst_n``
     - x = 130.956 um
     -
   * -
     - M5
     - ``scan_out[11:0]``
     - x = 142.332 um (bit 0) to 216.876 um (bit 11)
     - 6.768 or 6.816 um
   * -
     - M5
     - ``egress_clk``
     - x = 230.268 um
     -
   * -
     - M5
     - ``egress_rst_n``
     - x = 232.236 um
     -
   * - east
     - M4
     - ``out_data[255:0]``
     - y = 2.508 um (bit 0) to 169.548 um (bit 255)
     - 0.624 or 0.672 um
   * -
     - M4
     - ``out_ready``
     - y = 170.220 um
     -
   * -
     - M4
     - ``out_valid``
     - y = 170.844 um
     -
   * - over the core
     - M7
     - ``VDD`` (31 straps), ``VSS`` (32 straps)
     - see Power feed
     - 8 um for each pair

Power feed
==========

The block takes its supplies only on its M7 straps, which are its supply
pins. The straps are 0.544 um wide and run from y = 2.151 um to 171.189 um,
with one VDD and VSS pair every 8 um. M6 straps of the same width and pitch
cross them, and M5 straps carry the supply down to the rails and the SRAM
supply pins. The chip's grid feeds the M7 straps at the points of two
arrays of 40 um pitch, each VSS point 4 um east and 4 um north of a VDD
point, and both arrays reach to within 10 um of every core edge. Each point
lies on an M7 and an M6 strap of its own net, which the pdn stage checks
when it writes the points into ``signoff/agg_combiner.power.toml``. The LEF
abstract carries a VDD or VSS pin at each point.

.. list-table:: Straps and feed points in R0, from ``flow/pdn.tcl`` and ``signoff/agg_combiner.power.toml``
   :header-rows: 1

   * - Net
     - M7 strap centres
     - Feed columns
     - Feed rows
     - Feed points
   * - VDD
     - x = 9.888 to 249.888 um, every 8 um (31)
     - x = 9.888 to 249.888 um, every 40 um (7)
     - y = 4.160 to 164.160 um, every 40 um (5)
     - 35
   * - VSS
     - x = 5.888 to 253.888 um, every 8 um (32)
     - x = 13.888 to 253.888 um, every 40 um (7)
     - y = 8.160 to 168.160 um, every 40 um (5)
     - 35

In an MY instance the feed columns lie at 8.016 to 248.016 um (VDD) and
4.016 to 244.016 um (VSS), and the rows are unchanged.

The static drop is judged at SS with ideal supplies at the feed points and
3 mW for each SRAM, against 2.5% of the 0.63 V supply (15.75 mV) on each
rail. That limit is the block's share, and the drop of the chip's grid up to
the feed points adds to it.

.. list-table:: Static drop (signoff-6, estimate)
   :header-rows: 1

   * - Net
     - Drop
     - Worst point
     - Result
   * - VDD
     - 2.15% (13.6 mV)
     - ``clkbuf_2_2_0_core_clk_regs`` at 137.97, 62.91 um
     - passes
   * - VSS
     - 1.83% (11.5 mV)
     - ``clkbuf_leaf_1_core_clk`` at 10.962, 99.36 um
     - passes

Power
=====

Power at SS is taken from the sustained workload of the testbench in
functional mode, with both clocks at their functional periods. The activity
comes from a simulation without cell delays, so glitch power is left out.
The SRAM figure is what the macro's Liberty and the 3 mW for each active
macro in ``signoff/agg_combiner.limits.toml`` state, so it and the total are
estimates.

.. list-table:: Power at SS (signoff-6)
   :header-rows: 1

   * - Group
     - Power
   * - SRAM macros (estimate)
     - 49.4 mW
   * - clock network
     - 8.1 mW
   * - flip-flops and latches
     - 6.9 mW
   * - other logic
     - 6.5 mW
   * - total (estimate), leakage 3.5 mW included
     - 71.0 mW

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27.3 ps, 300 ps in shift
     - 8 ps
   * - ``egress_clk``
     - 1250 ps (800 MHz)
     - 10 ns
     - 37.5 ps, 300 ps in shift
     - 8 ps

The two clocks are asynchronous in functional mode, and only Gray pointers,
FIFO words and the reset handshake cross between them. Each clock is built
as one tree from its pin, and the SRAM clock pins are balanced with the
registers. Insertion delay is the latest arrival at any sink, measured from
the clock pin, and skew is the spread between the earliest and the latest
sink. Both count every sink, the SRAM clock pins included. The figures below
come from ``make check-clock-tree`` on the extracted parasitics of eco-7,
without derates, and the chip balances its own sinks against them. The
block's limit is 350 ps of insertion delay and 80 ps of skew for each clock
at every corner, and both clocks meet it.

.. list-table:: Insertion delay and skew (eco-7)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 332.3 ps, 58.9 ps
     - 268.8 ps, 45.3 ps
     - 241.7 ps, 46.1 ps
   * - ``egress_clk``
     - 212.5 ps, 34.1 ps
     - 173.0 ps, 30.5 ps
     - 153.8 ps, 29.7 ps

Port budgets
============

The budgets are set in ``signoff/agg_combiner.limits.toml`` and
``constraints/func.sdc``. Input and output delays count from the mean clock
arrival at the block's registers, not from the clock pin, and the minimum
delay is 0 on every port. A port without a budget of its own takes 30% of
the period. Every input is driven by a BUFx4 in the block's constraints and
every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - receive parser
     - ``in_data[255:0]``, ``in_valid``
     - ``core_clk``
     - 400 ps
     -
   * -
     - ``in_ready``
     - ``core_clk``
     -
     - 380 ps
   * - DMA engine
     - ``out_ready``
     - ``egress_clk``
     - 520 ps
     -
   * -
     - ``out_data[255:0]``, ``out_valid``
     - ``egress_clk``
     -
     - 560 ps
   * - resets
     - ``core_rst_n``
     - ``core_clk``
     - 273 ps, and at most 909 ps to the synchronizer, no hold check
     -
   * -
     - ``egress_rst_n``
     - ``egress_clk``
     - 375 ps, and at most 1250 ps to the synchronizer, no hold check
     -
   * - test, functional mode
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``
     - both
     - 273 ps (``core_clk``), 375 ps (``egress_clk``)
     -
   * -
     - ``scan_out[11:0]``
     - both
     -
     - 273 ps (``core_clk``), 375 ps (``egress_clk``)
   * - shift mode
     - every port
     - ``core_clk`` for the test ports, their own clock for the others
     - 3,000 ps
     - 3,000 ps

Sign-off holds ``scan_en`` and ``test_mode`` low by case analysis in
functional mode and high in shift. In shift the reset ports are bounded at
10 ns without a hold check.

Resets
======

Each domain has its own active-low reset, ``core_rst_n`` and
``egress_rst_n``, which may be asserted alone at any time without regard to
the clocks. Each port passes through a three-flop synchronizer. The domain's
internal reset is asserted from the third rising edge of its clock after the
port falls and released from the third rising edge after the port rises. A
pulse of one cycle has the full effect.

Every flip-flop resets synchronously, so the domain's clock must run while
its reset is asserted. The other clock must run too, because the crossing
FIFO is emptied by a request and acknowledge handshake between the two
sides, and neither side resumes until the handshake has ended.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect at the ports
   * - core alone
     - ``in_ready`` is low while the internal core reset is asserted. It can
       stay high for up to three cycles after ``core_rst_n`` falls, and beats
       taken then are discarded. The tables, queues, counters and epoch are
       cleared, and the groups held in the tables are lost. After the
       release each bank clears its 256 slots, and ``in_ready`` stays low for
       at least 256 core cycles. The output stage keeps the words it has
       taken and offers them until the DMA engine takes them.
   * - egress alone
     - ``out_valid`` is low while the internal egress reset is asserted and
       until the crossing FIFO has been cleared. The words in the FIFO are
       dropped and counted in the STATS dropped counter, and the up to two
       words in the output stage are dropped uncounted. The core domain keeps
       its state and may hold ``in_ready`` low meanwhile.

Scan and test
=============

Every flip-flop is a scan flip-flop on one of 12 chains, each from
``scan_in[i]`` to ``scan_out[i]``. In functional mode ``scan_en`` and
``test_mode`` must be held low. In shift both are high, and both clock
ports carry the one 100 MHz tester clock. The clock gates then pass the
clock and the reset synchronizers are bypassed, so the reset ports drive
the domain resets directly.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Length
   * - 0 to 10
     - core flip-flops
     - 1,634 or 1,635
   * - 11
     - 546 egress flip-flops, the lockup latch, 1,088 core flip-flops
     - 1,634 and the latch

The chains hold 19,611 flip-flops in all. The lockup latch (DLLx1) is
transparent while ``egress_clk`` is low. It holds the last egress bit for
half a cycle and adds no shift cycle. The scan flip-flop (SDFH) has only an
inverting output, so the data is inverted at every flip-flop along a chain,
and the pattern tool must take the order and inversions from the netlist.
The shift simulation of every chain passes on the final netlist of eco-7
(``make check-scan``).

Seven-layer platform
====================

The block's extraction, GDS and sign-off use a seven-layer copy of the
installed ASAP7 platform, derived at build time. ``make platform`` runs
``scripts/make_platform.py``, which copies ``$FLOW_HOME/platforms/asap7``
into ``build/platform/asap7_7lm`` and edits the copy. It runs again when the
script or any of the kit files it edits changes. No kit file is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``lef/asap7_tech_1x_201209.lef``
     - layers V7, M8, V8, M9, V9 and Pad removed, with every via and via rule
       that uses one of them
   * - ``setRC.tcl``
     - layer and via RC of the removed layers deleted
   * - ``rcx_patterns.rules``
     - layer count cut from 10 to 7, and every table of a metal above M7 or
       with one above it removed
   * - ``openRoad/make_tracks.tcl``
     - tracks of M8, M9 and Pad removed
   * - ``config.mk``
     - routing layers M2 to M7
   * - ``KLayout/asap7.lyt``, ``asap7.lyp``
     - stream map entries, connections and layer properties of the removed
       layers deleted

V9 and the pad layer go with M8 and M9, because V9 would otherwise stand
directly on M7. The script stops if a file is left unchanged or still names a
removed layer. Nothing else differs from the kit, so the kit's DRC and LVS
decks apply as they stand.

Any extraction of the block must use
``build/platform/asap7_7lm/rcx_patterns.rules``. It reads 5.3% more
capacitance than the kit's ten-layer rules on the same database. The SPEF
views are extracted with it, and sign-off takes it for every corner
(``[[corner]]`` in ``signoff/agg_combiner.toml``) together with the
platform's LEF and GDS under ``[platform]``. ``make gds`` streams the GDS
with the seven-layer layer map and then checks it for M8, M9, V7 and V8
shapes.

Hand-off views
==============

``make views`` writes the views below under ``build/views`` from the final
database. The LEF, the SPEF and each corner's Liberty are written in a
session of their own. The fakeram macros have no layout in the
kit, so they stay empty cells in the GDS, and the chip's own SRAM layout
replaces them.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Make target
   * - GDS, streamed with the seven-layer map
     - ``agg_combiner.gds``
     - ``views``
   * - netlist
     - ``agg_combiner.v``
     - ``netlist``
   * - netlist with supplies, for LVS
     - ``agg_combiner_pg.v``
     - ``netlist``
   * - parasitics, one rule set, so the three files are equal
     - ``agg_combiner_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``spef``
   * - LEF abstract
     - ``agg_combiner.lef``
     - ``lef``
   * - Liberty, one session a corner, functional mode, without the input
       drive
     - ``agg_combiner_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``liberty``
   * - constraints in functional and shift mode
     - ``agg_combiner_func.sdc``, ``agg_combiner_shift.sdc``
     - ``sdc``

``make trial`` places the views of eco-7 twice in a small chip, once in R0
and once in MY, routes nets from the chip edge to ``in_data[0]``,
``out_data[0]`` and ``core_clk`` of each instance, and times the Liberty
model against the netlist at every corner. It passes. Every late
clock-to-output arc of the model is within 0.4 ps of the netlist at SS, TT
and FF, and the setup and hold figures of the inputs agree. The model has no
early clock-to-output arc, so the trial lists the early output arrivals as
not bounded. The model's figure for them is 7.7 to 19.0 ps later than the
netlist's, which a chip-level hold check on an output must allow for.

Estimates
=========

The ``fakeram_256x128`` macro has only a typical Liberty view, which the
constraints derate by 10% instead of the cells' 5%. Every figure that rests
on it is an estimate:

- the power of the SRAMs and the total power,
- the static drop on both rails, whose SRAM currents come from the same
  stated power,
- slack on paths into and out of the SRAMs, and so the worst core slacks of
  signoff-6 where an SRAM is on the path. The worst core setup (+5.1 ps at
  SS) and hold (+4.2 ps at FF) of signoff-6 are between registers.

The Liberty views of the block do not rest on the SRAM model, because the
path from every input port ends at a register of the ingress unit (for
example ``u_ingress/skid_data[0]`` for ``in_data[0]``) and every output port
is driven from a register of the egress output stage, with no SRAM between. The clock figures count the SRAM
clock pins as sinks, but the earliest and latest sinks at every corner are
registers.
