===================================
agg_combiner implementation plan
===================================

The partial-aggregate combiner merges query records from the receive parser
into per-group partial aggregates held in SRAM, and sends evicted and flushed
groups to the DMA engine. It is one flat hard block, ``agg_combiner``, laid out
on the seven-layer ASAP7 stack (M1 to M7) and placed twice on the NIC, once per
200G port. The behaviour at the ports is specified in the agg_combiner
interface specification. This document specifies how the block is built: its
units, pipeline, clocks and resets, floorplan, power grid, scan and the
budgets behind them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Unit
     - Modules
     - Contents
   * - ingress
     - ``agg_ingress``, ``agg_hash``
     - input skid register with registered ``in_ready``, configuration
       decode, 64-to-10 bit XOR fold hash (2 bank bits, 8 slot bits), one
       credit counter for each bank queue and one for the response queue,
       FLUSH and STATS barrier, epoch register, broadcast register
   * - bank (four)
     - ``agg_bank``, ``agg_bank_queue``, ``agg_bank_pipe``,
       ``agg_table_ram``
     - bank queue of ``BANK_QUEUE_DEPTH`` records, four-stage bank pipeline,
       init and flush walkers, two SRAM wrappers
   * - egress
     - ``agg_egress``, ``agg_emit_queue``, ``agg_resp_queue``,
       ``agg_stats``, ``agg_cdc_fifo``, ``agg_out_stage``
     - one emission queue of 4 entries for each bank, response queue of 4
       entries, statistics counters, round-robin arbiter, 8-entry
       Gray-pointer FIFO to ``egress_clk``, two-entry output skid register
   * - common
     - ``agg_clock_gate``, ``agg_sync``, ``agg_reset_sync``
     - clock gate wrapper, two-flop synchronizer with clear, reset
       synchronizer

The SRAM, the clock gate cell and every synchronizer are instantiated only
through these wrappers.

Data flow
=========

Ingress registers each beat, decodes it and hashes the key of a record to a
bank and a slot. A record is steered by credit: ingress holds one credit for
each entry of each bank queue and moves the record into the broadcast
register only when its bank has a free credit. The broadcast register drives
one bus along the north strip, and each bank queue takes the records that are
addressed to it. No ready signal crosses the die.

Each bank pipeline takes its queue head, reads the table entry of its slot,
merges the record and writes the entry back. A valid entry that the record
replaces is pushed into the bank's emission queue. The egress arbiter takes
one beat a cycle from the four emission queues and the response queue, round
robin, and writes it into the crossing FIFO. The output stage in the egress
domain drives ``out_valid`` and ``out_data`` from flip-flops.

Credit loop
-----------

A credit is taken at cycle t when a record enters the broadcast register.
The record is written into the bank queue at the end of t+1 and can be issued
at t+2. The queue returns the credit through one register, so that the
credit can be spent again at t+4. The loop is therefore four cycles, and a
single bank can take one record a cycle only with a queue depth of at least
four. Depth 2 caps a hot group at 0.5 records a cycle and depth 3 at 0.75.

``BANK_QUEUE_DEPTH`` is accepted from 4 to 8. A model of four queues served
every two cycles gives 0.997 records a cycle at depth 4 for random hashing
and 0.9997 at depth 5, and 1.0 for a hot group at depth 4 or more. Each depth
step adds about 1,800 placed cells.

Bank pipeline
=============

Each bank has one single-port table of 256 slots, made of two
``fakeram_256x128`` macros that share address and control.

.. list-table:: Table layout
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - key and sum
     - 63:0
     - key
   * -
     - 127:64
     - sum
   * - count
     - 31:0
     - count
   * -
     - 63:32
     - minimum
   * -
     - 95:64
     - maximum
   * -
     - 96
     - valid
   * -
     - 112:97
     - epoch
   * -
     - 127:113
     - written as zero

.. list-table:: Stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - S0 issue
     - Pick the queue head or a walker operation. Compare its slot with every
       operation in flight. Reserve an emission credit. Then either read the
       SRAM or mark the operation as a hit on the youngest in-flight
       operation of that slot.
   * - S1 read
     - SRAM access. The read data is registered at the end of the stage.
   * - S2 merge
     - Take the entry from the read register or from the in-flight operation
       that was hit. Merge only if the entry is valid, its key is equal and
       its epoch is the current one. Otherwise install the record and evict a
       valid entry with its own epoch. Release the emission credit when
       nothing is evicted.
   * - S3 write
     - Write both macros and push an eviction or flush entry to the emission
       queue.

The read is sampled at the end of S0 and the write at the end of S3, so the
read-to-write window is four cycles. A read cannot take place in a cycle in
which S3 writes, since the write has priority. S0 compares the slot with the
operations in S1, S2 and S3. S1 to S3 never stall, so the distance between an
operation and the operation it hit is fixed at S0. A write at the end of S3
reaches the SRAM before any later read is sampled, so one written entry is
held for forwarding, not two.

For a hit at distance two or three, and for a read, the entry is already
present while the operation is in S1 (in S3, in the written-entry register or
at the SRAM output). S1 captures it, compares the keys and decides between
merge, install, eviction and flush. For a hit at distance one the key is
compared with the record of the operation ahead, which is always a record,
because the queue head is held for one cycle after every walker issue. S2
therefore selects only between the S3 result and the captured entry. An
install clears the adder's entry operand, and a walker operation carries a
zero record, so no select follows the adder. A hit never stalls, and a hot
group issues one operation a cycle and uses the port only for writes. A bank
fed distinct groups alternates reads and writes and takes one record every
two cycles. Four banks at half load give one record a cycle for uniformly
hashed groups.

The S3-to-S2 forwarding loop (entry select, 64-bit add, reset gate, register)
is the bank's critical path. The key compare and the decision sit on the SRAM
read path instead, which the typical-only SRAM view makes an estimate.

Emission credits
----------------

Each emission queue holds 4 entries, and its bank holds 4 emission credits.
S0 reserves one for every operation, S2 releases it when the operation emits
nothing, and the egress returns it when the entry leaves the queue. A hot
group holds at most three credits, so one entry can wait in the queue
without slowing it.

Walkers
-------

After a core reset the init walker writes the valid bit of all 256 entries
clear, and ``in_ready`` stays low until every bank has finished.

On FLUSH, once ingress has drained every queue and pipeline, the epoch
advances and every bank walks its table through its own pipeline, so walker
operations obey the same forwarding rules as records. A walker operation
emits a valid entry of an older epoch as FLUSH and writes the slot invalid.
It writes nothing for any other entry. While a walk runs, S0 holds the queue
head in the cycle after each walker issue and whenever the walker has waited
three cycles, and records leave one emission credit for the walker. The
walker therefore issues at least once in every four cycles. A walk of 256 slots therefore ends within
4 x 256 + 8 = 1,032 cycles of the epoch advance, not counting cycles in which
the bank waits for an emission credit.

Epochs and configuration
========================

FLUSH closes the current epoch. Ingress holds the beats behind it until all
bank queues and pipelines are empty, then advances the epoch and starts the
walks. S2 never merges into an entry of another epoch, so each valid entry of
the closed epoch is emitted once, by its walk or by a new-epoch record that
evicts it first. FLUSH_DONE enters arbitration only when every walk has ended
and no emission queue holds an entry of the closed epoch. A second FLUSH
waits at ingress until the first FLUSH_DONE has left the response queue,
because a walk can end while FLUSH_DONE is still held behind its epoch's
entries, and a new epoch advance at that point would let the first
FLUSH_DONE follow and count the second epoch's groups.

STATS waits for the same barrier as FLUSH, so that its counters cover
exactly the records before it. The barrier also counts a record that is
still in the broadcast register, and it stays closed for four cycles after an
epoch advance. A record that does not merge counts as an install, whether or
not it evicts. An unknown opcode gives an ERROR response at
once. Each configuration beat waits at ingress for a response-queue credit,
and FLUSH takes the credit for its FLUSH_DONE when it is accepted, so the
response queue can never overflow.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - ingress, banks, egress arbiter, FIFO write side
   * - ``egress_clk``
     - 800 MHz (1250 ps)
     - 100 MHz
     - FIFO read side, output stage

The clocks are asynchronous. Only Gray pointers, FIFO words and the reset
handshake cross between them, each through ``agg_sync``.

No ASAP7 scan flip-flop has an asynchronous reset, so every flip-flop resets
synchronously. Each reset port passes through its own three-flop
``agg_reset_sync``. ``in_ready`` is cleared from the second stage, one cycle
ahead of the stage that resets the core, so it is low in every cycle in which
the core reset is asserted.

Reset of one domain
-------------------

The crossing FIFO is emptied by a request and acknowledge handshake. The
side in reset holds its request until the other side has stopped pushing or
popping and has acknowledged. The words dropped at an egress reset are
counted from the stopped pointers. Both pointers and their synchronizers are
then cleared, and neither side resumes until request and acknowledge have
both fallen. An internal reset of one cycle is stretched to the full
handshake.

A reset never changes a pointer itself. Each pointer is cleared only while
the other side holds its synchronizer of that pointer in clear: the write
pointer when the write side sees the read side's acknowledge of its request
or raises its own acknowledge, and the read pointer while the read side sees
the write side's request or acknowledge. The pointer and the request cross
through separate synchronizers, so a pointer cleared at the reset edge could
reach the read side a cycle before the request and show it a non-Gray step
as a word to read.

A core reset alone empties the queues and pipelines, runs the init walk and
empties the crossing FIFO. The output stage keeps the words it has already
taken and offers them until the DMA engine takes them, because withdrawing
``out_valid`` without a transfer would break the valid/ready protocol on a
port whose domain is not in reset. An egress reset alone clears the output
stage and empties the crossing FIFO. The core domain keeps its state and
waits at the arbiter until the handshake has ended.

Clock gating
------------

Clock gates sit behind ``agg_clock_gate`` at the queue entries, FIFO entries
and pipeline register groups. Every gate enable is ORed with its domain's
reset, so a synchronous reset reaches every register behind a closed gate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 909 ps and 1250 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns on both clock ports

In ``shift`` the gates pass the clock and the reset synchronizers are
bypassed, so the reset ports drive the domain resets directly.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core period, setup uncertainty, hold uncertainty
     - 909 ps, 27.3 ps, 8 ps
   * - egress period, setup uncertainty
     - 1250 ps, 37.5 ps
   * - shift period, setup uncertainty
     - 10 ns, 300 ps
   * - ``in_data``, ``in_valid`` input delay
     - 400 ps
   * - ``in_ready`` output delay
     - 380 ps
   * - ``out_data``, ``out_valid`` output delay
     - 560 ps
   * - ``out_ready`` input delay
     - 520 ps
   * - OCV derate
     - 5% early and late, 10% on the SRAMs, whose Liberty is typical only
   * - SRAM clock to output, setup, hold (typical view)
     - 218 ps, 50 ps, 50 ps
   * - insertion delay, skew
     - at most 350 ps and 80 ps on each clock at every corner, counting every
       sink, SRAM clock pins included

Every port register sits next to its pin, and ``in_ready`` and ``out_ready``
touch only registers. Each data port meets a buffer (BUFx4) before any other
cell, inserted ahead of global placement, and each scan port a BUFx2 placed
when the chains are stitched. The port budgets leave 482 ps inside the block from
``in_data`` to its register, 502 ps from a clock edge to ``in_ready``, 693 ps
from ``out_ready`` and 653 ps from a clock edge to ``out_data``, before clock
latency. The SRAM read path leaves 909 - 1.1 x 218 - 27.3 = 642 ps after
the macro's output, which carries the entry select and the key compare into
the S1 decision registers.

Timing exceptions
-----------------

Every exception in the constraints is listed here with its reason. The
paths between the two clocks in ``shift`` are timed as synchronous, since
both clock ports then carry the one tester clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - max delay 909 ps between ``core_clk`` and ``egress_clk``, no hold
     - the clocks are asynchronous, and each crossing carries a Gray pointer
       or a word that a synchronized pointer qualifies. The bound keeps a
       pointer to one step in flight.
   * - both
     - max delay from ``core_rst_n`` and ``egress_rst_n``, no hold
     - asynchronous reset ports, each taken by its domain's reset
       synchronizer within one period (10 ns in ``shift``)
   * - flow only
     - max delay 10 ns from ``scan_en`` and ``test_mode``
     - sign-off holds them by case analysis in each mode, and the flow
       leaves them free so that shift paths get hold repair
   * - ``shift``
     - no hold check into the first stage of each synchronizer
     - the stage captures its scan input while ``scan_en`` is high. The scan
       shift simulation of every chain serves as the assertion, because each
       first stage lies on a chain and would break its pattern by taking
       its data input.

Placed timing at SS with scan flip-flops, clock gates, OCV and uncertainty
must be within 5% of the period before the RTL is frozen: core WNS at least
-45 ps and egress WNS at least -62 ps.

Size and floorplan
==================

The cells are estimated at 17,000 scan flip-flops of 0.3645 um2 and 31,000
other cells of about 0.09 um2, near 9,300 um2. The eight macros of
16.72 x 84.0 um take 11,236 um2. At 50% utilization the core is near
41,070 um2, which a 3:2 rectangle gives as about 248 x 166 um. The outline was
computed from the synthesized area at RTL freeze and is fixed since.

The first synthesis (run synth-1) gave 68,558 instances with 19,605
flip-flops and 10,180 um2 of cells at ``BANK_QUEUE_DEPTH`` 4, the smallest
depth that the credit loop allows. The depth therefore stays at 4, and the
planned size is corrected to the measured count of about 68,000 synthesized
cells, within the ceiling of 96,000. Scan, repair and the clock trees bring
the placed count to 66,985 after legalization and 72,294 after global
routing and hold repair (runs place-8 and grt-9 of the third closing run),
and the eco stage adds one hold buffer (eco-7, 72,295 cells and
12,443.2 um2).

RTL freeze
----------

The RTL is frozen at commit ``823dfb6``. Later RTL changes need a reason
from a report, a review or a failing test. The outline was computed from the
synthesized area of that RTL (68,534 instances) at 50% utilization, as a 3:2
core of whole rows with its width on the 0.432 um grid inside a 2.16 um
margin, and the floorplan script now states it as figures. The stage stops
when a synthesis fills the frozen core to more than half a point from 50%,
with utilization taken as the cell and macro area over the core area, and
the floorplan and scan rules check holds the die and core to these figures:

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

The eight macros stand in one row across the middle of the core, as four
bank tiles from west to east. In each tile the key and sum macro is mirrored
(MY), so that its pins face the count macro's pins across a channel of at
least 14 um, which holds the bank's SRAM-facing registers. The tiles stand
back to back, so the row is 8 x 16.72 + 4 x 14 = 189.8 um wide, and the west
and east zones share the rest of the core width. The east zone is wider,
because the egress holds four times the cells of the ingress.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west zone
     - ingress, ``in_*`` pins on the west edge
   * - north strip
     - broadcast bus and bank queues
   * - macro row
     - bank pipelines in the channels
   * - south strip
     - emission buses to the egress
   * - east zone
     - egress and the egress clock domain, ``out_*`` pins on the east edge

``core_clk`` enters at the middle of the north edge and ``egress_clk`` above
the east zone. The reset and scan pins are on the north edge. Only M5 to M7
cross the macros.

Seven-layer platform
====================

``scripts/make_platform.py`` writes the platform under ``build/`` from the
installed ASAP7 kit. It removes M8, M9, V7 and V8 from the technology LEF,
the layer RC, the extraction rules, the routing tracks and the KLayout stream
map and layer properties. V9 and the pad layer go with them, together with
the vias and via rules that use any removed layer, because V9 would otherwise
stand directly on M7. Routing is limited to M2 to M7. Nothing else differs
from the kit, so the kit's DRC and LVS decks apply as they stand. Sign-off
extracts with the platform's seven-layer rules, which read 5.3% more
capacitance than the kit's ten-layer rules on the same database.

Power grid
==========

M1 and M2 follow the rows. Straps run on M5 (vertical), M6 (horizontal) and
M7 (vertical), each within 20% of its layer's tracks, and none on M4 outside
the macros' own pins. M5 straps cross each macro's M4 supply pins. The chip
feeds the M7 straps at the points of a 40 um array for each supply net. Each
VSS point stands 4 um east and 4 um north of a VDD point, on the neighbouring
strap of the pair, and both arrays reach to within 12 um of every core edge.
This array is a requirement that the block puts on the chip's grid. The
points, in block coordinates with the die's lower left corner at the origin,
are these.

.. list-table::
   :header-rows: 1

   * - Net
     - x
     - y
     - Points
   * - VDD
     - 9.888 + 40 i um, i = 0 to 6
     - 4.160 + 40 j um, j = 0 to 4
     - 35
   * - VSS
     - 13.888 + 40 i um, i = 0 to 6
     - 8.160 + 40 j um, j = 0 to 4
     - 35

With the earlier array, in which the VSS points stood 20 um from the VDD ones
(VSS columns from x 29.9 to 229.9 um, rows from y 32.2 to 152.2 um), the west
edge lay 19 um from the nearest VSS column and the north strip 39 um from the
nearest VDD row, and VSS dropped 2.77% at a leaf clock buffer 11 um from the
west edge (run signoff-3). The drop analysis of that run, repeated with the
resistance of one group of layers set near zero, gave the share of each part
at the peak.

.. list-table::
   :header-rows: 1

   * - Layers taken as ideal
     - VSS peak drop
   * - none
     - 2.77%
   * - M1, V1 and M2 (rails)
     - 1.60%
   * - V2 to V4, M3 and M4 (via stack to M5)
     - 2.03%
   * - M5
     - 2.05%
   * - M6 and V5
     - 1.39%
   * - M7 and V6
     - 1.64%
   * - M5 to M7, V5 and V6 (straps)
     - 0.90%

The straps carry most of the drop, because the current of the cells along
the west edge crosses 19 um on them to the first VSS column. The same
analysis with the array above gave 2.07% on VDD and 1.89% on VSS on that
database. The drop rests on the SRAMs' stated 3 mW, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Share of the tracks
   * - M5
     - 0.216 um
     - 4.32 um
     - 17.7%
   * - M6
     - 0.544 um
     - 8 um
     - 17.5%
   * - M7
     - 0.544 um (the widest in the kit's table)
     - 8 um
     - 17.5%

M6 takes the M7 pitch and is placed so that every feed point sits on an M6
and an M7 strap of its own net. A point on an M7 strap alone sends its whole
current along that one strap before it meets M6, and most of the drop of the
second pass (3.2% and 3.4%) lay in M7 and M6 beside the feed points.

Static IR drop is judged at SS with 3 mW added for each SRAM, against 2.5% of
the 0.63 V supply (15.75 mV) a rail. This limit is the block's share. The
chip's own grid drop adds to it.

Clock tree
==========

Each clock is built as one tree from its north pin. A BUFx24 stands at each
pin, so that the port's driver charges only a short wire. The tree builder
then forms the gate tree (the 73 clock gates) and the register tree from
clusters of at most 24 registers within 25 um, with SLVT buffers, and
clusters the clock gates within 25 um too. The port nets and the first two
levels of each tree carry a double-spacing rule at the minimum width on M4
to M7, and every clock net routes on M4 to M7. A double width cannot
be drawn, because the kit's width tables allow no double width on M4 to M7
(M4 and M5 take 0.024 or 0.120 um, M6 and M7 0.032 or 0.160 um). The router
chooses the layers within that range, so the trunk is not held to M6 and M7
alone.

The clock gates are resized to ICGx4 in SLVT, because every gated branch
carries one in series. The tree builder balances gated and free branches by
chains of large buffers near the root, which set every register late. Those
chains are removed, and the branches are balanced at their leaves instead.
Each round routes the design globally and measures the latest arrival below
every leaf driver at the slow corner on those routes. The target is the
latest leaf that carries no delay of its own. A leaf or a whole clock gate
that ends more than 25 ps ahead of it gets a chain of BUFx2 cells at its
input, one for each 22 ps of the gap, and one that a chain has taken more
than 12.5 ps past it gives back a buffer for each 16 ps. Where only some
loads of a driver are delayed, their pins are grouped within 20 um and each
group gets a chain of its own at its centroid. The first buffer of such a
chain drives registers itself, and it counts as delayed: counted as a free
leaf, one set the second round's target of 2.0 at 395.2 ps where the
latest free leaf read 379.1 ps. When chains are trimmed, its arrival counts
for the leaf that owns the chain.

Before the rounds, a second-level net of a register tree whose far load
lies over 60 um from its buffer is split: a copy of the buffer on the same
input net drives the far half of its loads, from their centre, so the far
leaves keep their depth. In 2.0 one such net reached leaves 147 um from its
buffer, whose inputs read up to 428 ps of slew after extraction, and those
leaves, the latest of the first round (473.9 ps), set the target. With the
four second-level nets of the core tree split, the first round's latest
leaf read 370.1 ps and the rounds ended at a target of 358.4 ps (cts-16).

The rounds first ran on placement estimates. Those read the long
second-level nets of the register tree far later than they route, and the
latest leaf as built moved from 343.8 ps (second pass) to 438.4 ps (fourth
pass) on such a net, one that reaches a north-strip cluster from a buffer
in a channel south of its end. Every other leaf was delayed to it, and as
the chains unloaded the nets the target leaf itself came early and was
delayed too. All 926 core leaves of the fourth pass had delay buffers above
them, and the routed insertion delay rose from 325.5 ps to 406.5 ps. The
record "Core clock insertion delay" gives the paths stage by stage.

Port registers stand in a line along their edge, so the tree builder's
leaves there can be up to 100 um long despite the cluster diameter. A leaf
whose farthest register lies more than 35 um from its buffer is split in two
halves along its longer side, each driven by a buffer of the same size at its
centroid from the same parent net, which keeps the clock pin slew at TT
under the 60 ps limit.

The SRAM clock pins are taken off the tree while it is built, because the
tree builder would give the macros a tree of their own, clocked well ahead
of the registers. Each SRAM then gets a BUFx16f beside its clock pin, fed
from the net that feeds the nearest ungated leaf buffer, so that it sees the
same number of stages as the registers. Its 25 fF pin on a leaf net would
slow that leaf. There is no planned offset, since any offset counts against
the 80 ps skew. Hold at the SRAM inputs (50 ps, 55 ps with the derate) is
repaired at FF after the tree, with the HB delay cells allowed, and the
repair places them next to the pins in the channels.

Detailed routing reads hold at the SRAM inputs worse than global routing
does. Over the 128 SRAM inputs that global routing left within 20 ps of the
limit in the fourth pass (grt-5), routing (route-4) read them 6.6 ps worse
at the median, 15.5 ps at the 95th percentile and 18.5 ps at worst. The
global routing stage therefore repairs hold with 20 ps more uncertainty on
the SRAM clock pins than the 8 ps of the constraints, on top of its 10 ps
margin, so that those inputs leave global routing at least 30 ps above the
limit. The eco stage then repairs what routing still misses.

The resizer puts a hold buffer halfway between the driver and the load that
it delays. Where that point lies on a macro or its halo, legalization moves
the buffer to the nearest free row, which may be on the far side of the
macro. In release 2.0's placement, 53 of bank 2's 112 count write-data
flip-flops stand in bank 3's channel, 40 um from the logic in bank 2's
channel that reads them. Their hold buffers landed beside the flip-flops
and drove the 37 um wire back with a delay cell (204 ps at SS), and the
clock tree stage ended at -48.4 ps of setup. ``flow/hold.tcl`` therefore
moves every new hold buffer that stands on a macro or its halo to the
centre of its loads before legalization, after the hold repair of the
clock tree stage and inside the incremental routing of the global routing
stage. The long wire then stays with the driver that already drove it. The
same clock tree stage then ended at -5.3 ps, with 115 of its 3,518 hold
cells moved.

Scan
====

Every flip-flop is a scan flip-flop. The flow swaps each DFFHQN for the SDFH
of the same size and threshold voltage, with its enable on ``scan_en``, and
stitches the chains by location after global placement, so that repair and
legalization see the chain wires. SDFH has only an inverting output, so each
chain inverts once a flop.

The flip-flops of each domain are sorted along a Hilbert curve over the core.
The core sequence is cut into 12 consecutive pieces, so each chain covers a
compact region. One chain takes all egress flip-flops first, then a lockup
latch (DLLx1, transparent while ``egress_clk`` is low), then the core piece
nearest them. The latch holds the last egress bit for half a cycle, so it
adds no shift cycle. Chains are matched to the ``scan_in`` and ``scan_out``
pins along the north edge, each through a buffer of its own. No chain ends on
a synchronizer's first stage.

Once the clock tree is built, each single-clock part of a chain keeps its
flip-flops but is put in clock tree order. Its flip-flops are grouped by
leaf, the leaves follow the tree from the root, and of two branches the one
clocked later goes first, so that a shift path runs from a later clock to an
earlier one. A shift path between two leaves misses hold at FF even without
skew, because the derates act on the part of the clock path that the two
flip-flops do not share. In location order, 12,475 of 14,966 such hops were
under the hold margin and took a delay cell each. The part that starts at
``scan_in`` begins at its earliest leaf instead, because the port is timed
against the mean arrival and a delay cell on it does not fit the port's
setup budget.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Length
   * - 0 to 11
     - 19,662, of them 51 spares
     - 1,638 or 1,639 (mean 1,638.5)
   * - 11 (mixed)
     - 550 egress and 1,088 core
     - 1,638, with one lockup latch

The enable reaches its SE pins through the trees that the fanout rule gives
its leaves (section "High-fanout nets"). In release 1.2 it reached them through
the buffers of the repair passes alone, and the worst SE pin read 298.6 ps at
SS after extraction, on a leaf of 77 pins over 74 um of wire. The flow still
holds the earlier trials, an own tree of the enable (``SCAN_ENABLE_TREE=1``)
and a fanout limit for every repair pass (``REPAIR_MAX_FANOUT``), both off
(record "Scan enable: slew at the SE pins").

``scripts/check_scan_shift.py`` shifts a pattern through every chain of the
final netlist in Icarus and compares it at ``scan_out``. The floorplan check
traces the chains on the database in CI.

High-fanout nets
================

The repair passes hold each net to 10% under the slew limit on their own
estimate, but they leave leaf nets of 41 to 132 pins over 50 to 150 um, and
extraction adds over 21 ps on such a net. The eco stage cannot split a
routed net, so the cure comes before global routing. After each repair pass
of the placement, clock tree and global routing stages, ``flow/fanout.tcl``
picks every signal net with more than 40 loads, or with a load pin over
265 ps at SS or FF on the stage's estimate. Clock, supply and tie nets, the
spare cells' nets and nets that only reach a port are left out.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Net
     - Cure
   * - untimed, or slack over 100 ps
     - a tree, one buffer for each group of at most 40 loads by location,
       sized to 150 ps at its loads
   * - register driver with slack over 40 ps
     - a tree, since a copy of the register belongs in the RTL
   * - critical, driven by a gate
     - copies of the driver, about 32 loads each, so that no stage is added
   * - critical, one load
     - the next drive strength
   * - critical, driven by a register
     - left, and reported; its cure is a copied register in the RTL

In the placement pass, scan inputs stay on their flop's net, because the
clock tree stage reorders the chains. Global routing fails while a net still
meets the rule after the last pass. The stages write one line for each net
they cure.

Spare cells
===========

Release 2.0 carries clusters of spare cells, so that a later change can be
made in the metal layers alone. Each cluster holds the 17 cells below, in
RVT, the threshold voltage of most of the design's cells. None is SLVT.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - INVx2, BUFx4
     - 2, 1
     - inversion, buffering
   * - NAND2x1, NOR2x1
     - 2, 2
     - two-input logic
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1
     - 1 each
     - complex gates and a two-way select
   * - XOR2x1
     - 1
     - compare and parity
   * - HB4xp67
     - 1
     - hold delay, the flow's hold cell
   * - SDFHx1
     - 1
     - scan flip-flop of the design's own type
   * - TIELOx1, TIEHIx1
     - 1, 1
     - constants

Clusters stand at the points of a 30 um grid of nine columns and six rows
centred on the core. Inside the macro row only the west band and the
channels hold rows, so grid points there are left out and replaced by
clusters of their own: one per 30 um of the row's height in the west band
(three), and two in each channel, at a quarter and three quarters of its
height. A cluster that would reach into a macro's halo moves to the nearest
free rows. That gives 51 clusters and 867 cells, 1.2% of the placed cells.
The egress-clock strip is the box of the middle 90% of the ``egress_clk``
registers on each axis, and the four grid points in it carry an
``egress_clk`` flip-flop. Every standard cell is then within 28.2 um of
Manhattan distance of a cluster, against the rule of 30 um. Names are
``spare_<column>_<row>_<cell>_<index>``, with the column ``w`` for the west
band and ``c0`` to ``c3`` for the channels.

``flow/spares.tcl`` creates the clusters after global placement and before
scan stitching, and states the expected counts, which the spare check reads.
Every gate input is tied to the cluster's TIELO, and no gate output is
connected. The gates and the tie nets are dont_touch, set after the supplies
are connected, since a connect stops on a dont_touch instance. A later ECO
clears it on the cells that it rewires. The cells are legalized with the
design in the placement stage, and the gates are then fixed. The flip-flops
stay free, because repair sizes a flop on a long scan hop like any other
(two of the 51 became SDFHx2 and SDFHx3 in the first build), and a fixed flop
that grows overlaps its neighbours.

The spare flip-flop is stitched into a chain of its own domain like any
other, with its data pin tied low and its scan enable on ``scan_en``. It is
not dont_touch, because the tree builder stops on a dont_touch sink. Its
clock pin is off the tree while the tree is built, as the SRAM clock pins
are. After the skew rounds, ahead of the scan reorder and hold repair, it
joins the ungated leaf of its clock whose register is nearest. A spare
within 15 um of that register joins the leaf net. A farther one, up to
68 um away in the west band, gets a BUFx4 of its own beside the leaf's
buffer, fed from the net above the last delay buffer of the leaf's chain
(or the leaf's input net where it has no chain), because that buffer and
its long wire take about one delay buffer longer than the leaf's buffer
and its wire. 24 of the 51 spares take such a buffer. Joined to the leaf
nets alone, seven spares spread one leaf over 131.6 um and the core clock
read 391.5 ps of insertion and 102.3 ps of skew at SS after extraction
(eco-10); fed from the leaf's input net, the spares were still the latest
sinks and the skew read 84.1 ps (eco-11); fed from above the last delay
buffer, 342.5 ps and 77.6 ps (eco-12). Joined or buffered before the
rounds, a spare's long wire made its leaf the latest, and the rounds
delayed every other leaf toward it. The spares move no SRAM clock feed. A
metal-only ECO that takes a spare flip-flop changes only its data pin and
its loads.

``scripts/check_spares.tcl`` checks the clusters on a database: clusters and
cells by type against the counts of ``flow/spares.tcl``, each cluster within
8 x 4 um, every gate input tied, no gate output loaded, each flip-flop on a
chain and clocked from a leaf of its area's clock, and every standard cell
within 30 um of a cluster. CI runs it on the global placement, where the
distance rule is not judged, and ``make signoff`` on the final database.

A metal-only ECO lists the spare pins that it rewired, one line per pin
with the instance, the pin and the net, and ``CHECK_SPARES_USED`` gives that
list to the check. Each listed pin must be on its net, and a used gate must
have every signal pin listed. A used flip-flop lists D and QN, because its
clock, scan enable and scan input keep the rules of an unused one. Every
spare that the list does not name is held to the rules above, and the tie
net of a used cluster stays dont_touch for its unused gates.

Thread count
============

Every stage of the flow runs on ten threads, the count of the release
build, whatever ``NUM_THREADS`` says, so a plain ``make signoff`` rebuilds
the released database. No stage tried depends on the count, but the tools
do not promise that, and the views were not tried. ``NUM_THREADS`` sets only the threads of the
project's checks and of sign-off, and the count is part of the stages'
input hash. ``make thread-trial`` reruns one stage with another count from
the main build's input and compares the two databases as DEF text.

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial
     - Result
   * - global placement and scan stitching
     - 4 against 10 threads
     - the same database
   * - legalization and repair
     - 4 against 10 threads
     - the same database
   * - clock tree
     - 4 against 10 threads
     - the same database
   * - global routing and repair
     - 4 against 10 threads
     - the same database
   * - detailed routing
     - 4 against 10 threads
     - the same database
   * - eco stage
     - 4 against 10 threads
     - the same database
   * - fill and final database
     - 4 against 10 threads
     - the same database
   * - views
     - not tried
     - pinned

CI runs synthesis to global placement with the same ten threads. Its placed
database is therefore the release's, as far as runs on one machine show:
the ``4_1_gpl.odb`` files of two clean builds on this machine were equal
byte for byte.

Routing and hand-off
====================

Signals route on M2 to M7 and clocks on M4 to M7. Global routing must end
without overflow before detailed routing starts, and detailed routing must
end without violations. The kit's LEF holds no antenna rules, so the antenna
check has nothing to judge. Filler cells of the neighbouring flavour fill
every gap after routing. No decap is added after routing, because its metal
can break spacing to the wires.

Timing is judged once more on the routed database, with the parasitics
extracted from its wires and read into the slow and the fast corner. The
fanout trees name each buffer after its net, and ``read_spef`` attaches no
parasitics to a net whose name is also an instance's, so the route stage
renames such nets (with a ``_net`` suffix) before extraction. The finish
stage renames any that the eco stage adds, since such a pair is also
illegal in the written netlist. The
eco stage repairs what routing leaves on those parasitics, negative slack
at the slow or the fast corner and slew over 288 ps. The slew margin is 10%
of the Liberty limit of 320 ps, the margin of the repair passes of the
earlier stages, because sign-off's extraction and the chip's wiring around
the block each move a pin's slew by some percent. The stage first swaps
threshold voltages, which changes no
wire, because the R, L and SL cells of one function and size differ only in
their implant layers. The driver of each pin over 288 ps takes SL, setup is
repaired by swaps alone, and the cells on a path under
the 2 ps hold margin take R while the setup slack through them stays above
30 ps. When the swaps clear every miss, no wire changes. A pin that the
swaps leave over 288 ps is reported and not repaired, because repair_design
on the routed database stops on nets whose global routes reach only part
of their pins (RSZ-0074).

Only hold misses that the swaps leave get new cells, hold buffers. Setup
takes no new cells at this stage, because buffering needs global routes
that reach every pin of a net, and a routed database read in a new session
has them for only part of some nets (RSZ-0074). The new cells are legalized
among the others, which stay where they are, and only the nets on them
lose their wires. Every other routed net, the clock nets included, is held
while the router completes the open nets. Its wire is detached and kept,
and its segments, vias and patches stand in as special wiring, which the
router neither rips up nor lays again. After routing the special wiring
is removed and each kept wire is attached to its net again. The stage
fails if the wire of any net outside the touched ones has changed. Without
this the router takes up neighbours and clock wires on a routed database,
and it stops on nets whose wires join a pin away from its access points
(DRT-1231). Special wiring carries no non-default rule, so the metal of a
held clock net with the doubled-spacing rule is widened by the spacing
that the rule adds, and new wires keep the clock's spacing. The held nets
lose their global routes, which nothing after this stage reads.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Make target
   * - GDS, streamed with the seven-layer map
     - ``agg_combiner.gds``
     - ``views``
   * - LEF abstract
     - ``agg_combiner.lef``
     - ``lef``
   * - Liberty, one session a corner, without the input drive, late and
       early
     - ``agg_combiner_SS.lib``, ``_TT.lib``, ``_FF.lib``, and
       ``agg_combiner_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - ``liberty``
   * - netlist, and the netlist with supplies for LVS
     - ``agg_combiner.v``, ``agg_combiner_pg.v``
     - ``netlist``
   * - parasitics (one rule set, so the three are equal)
     - ``agg_combiner_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``spef``
   * - constraints of each mode, standing alone
     - ``agg_combiner_func.sdc``, ``agg_combiner_shift.sdc``
     - ``sdc``

``write_timing_model`` gives each clocked output one arc, built from the
latest arrival at the port, and a chip that reads only that model takes the
same arc for its hold checks. On the block the earliest arrival is 8 to
19 ps sooner, mostly because the kit's pins carry a lower capacitance for
early analysis (``rise_capacitance_range``), which speeds every stage of the
clock tree and the output path. The view stage therefore also writes an
early model for each corner. It is the late model with each clock to output
table moved down by the difference between the late and the early arrival
at the port, less another 1 ps because the table keeps the late driver's
slope over the load. The chip reads the early model with ``read_liberty
-min`` and the late one with ``-max``. ``make trial`` holds each probed
output's early arc to at most 5 ps before the netlist's and never after it,
and each input's hold arc to at least the netlist's requirement.

The fakeram macros have no layout in the kit. They stay empty cells in the
GDS, and the chip's own SRAM layout replaces them.

Metal-only ECO (release 2.1)
============================

Release 2.1 adds the error flag of the interface specification (section
"Error flag") to release 2.0's final database, with the spares of one
cluster and new wires on M1 to M4. No cell of release 2.0 is added,
removed, moved or resized, fill included, and M5 to M7 and V4 to V6 keep
release 2.0's shapes except where stated below. The frozen RTL, reference
model, testbench and stage scripts stay as they are. The change lives in
``eco/error_flag`` as a design patch (RTL and specification), a bench patch
(model, testbench and test cases), three fault patches and the ECO's
scripts, and make applies the patches to a copy under ``build``.

Netlist change
--------------

The flag is one register beside the response request registers, with a
synchronous core reset. Its next value is not reset, and not STATS_CLEAR
written, and (flag, or ERROR written). Bit 16 of the response word is (kind
is ERROR and opcode bit 0) or (kind is STATS and flag). The bit is already
stored in each of the four response queue entries, because an ERROR
response carries its opcode there, so no storage is added.

In release 2.0's netlist the four entries' bit 16 is one net driven by a
NOR2 (``u_egress/_1893_``) of the inverted opcode bit 0 and a net that is low
for kind ERROR. That net carries an M6 run to the entries, and no other net
reaches their D pins, so the change keeps it and its driver. The NOR2 takes
the inverted new bit on both inputs and serves as its inverter. Its opcode
input carries one M5 segment and two V4 vias, which go when the net is laid
again without that pin, so M5 and V4 change by that deletion. No mapping
avoids it, because with the opcode input in place the NOR2's output is low
for every STATS 0x02. Taking the bit-16 net instead would have removed its
M5 and M6 run and its V4 and V5 vias.

The decodes are found by their truth tables over the five request
registers (valid, kind bits 2 to 0, opcode bit 0), since the flip-flops have
only inverted outputs and synthesis chose the polarities. The ECO script
evaluates every net whose drivers read only those registers, from the
cells' Liberty functions, and takes each decode from the copy whose wire
lies on M1 to M4 alone and whose driver has at least 100 ps of setup slack,
since the new load and the rerouted wire slow every path through it. Of
those it takes the copy with the least wire to lay again (its nearest pin's
distance to the cluster and its pins' half perimeter). The reset is a
buffered copy of the egress unit's own core reset, the one that reaches
the D pin of ``u_egress/request_valid``. The synchronizer drives seven
copies, each from a register of its own, and a copy of another unit's reset
is equal in operation but a different register to the equivalence check.
On release 2.0 that gives the nets below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Function
     - Net in release 2.0
     - Read by
   * - valid, inverted
     - ``u_egress/u_resp_queue/_1598_``
     - NOR2 (set)
   * - kind is not ERROR
     - ``u_egress/_0509_``
     - NOR2 (set), INV (kind ERROR)
   * - opcode bit 0
     - ``u_egress/_1584_``
     - AOI22 (bit)
   * - kind is STATS
     - ``u_egress/_0468_``
     - AOI22 (bit)
   * - STATS_CLEAR written
     - ``u_egress/stats_clear``
     - NOR2 (keep)
   * - core reset, a buffered copy of the egress unit's ``core_rst[5]``
     - ``u_egress/net5735``
     - NOR2 (keep)
   * - flag, the spare flip-flop's inverted output and scan hop
     - ``scan_q_10834``
     - OAI21 (next), AOI22 (bit)

The cluster is the ``core_clk`` cluster nearest the centre of these decodes
and of the bit-16 gate, cluster 5_0, 6.2 um from it (the next is 27.5 um
away). Its flip-flop is on ``clknet_leaf_35_core_clk_regs``, the leaf of
``request_kind[1]``. The egress-clock clusters are never taken, because an
``egress_clk`` flip-flop would make a new crossing. SDFHx1 has only QN, and
the flop keeps the flag itself, so that it starts and resets as the RTL's
register does and equivalence matches the two registers from equal start
states. A NAND2 with its inputs joined turns QN into the flag, and an
inverter turns the OAI21's output into D.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Spare
     - New net
     - Function
   * - ``spare_5_0_NOR2x1_0``
     - ``error_flag_set``
     - valid and kind is ERROR
   * - ``spare_5_0_NOR2x1_1``
     - ``error_flag_keep``
     - not reset and not STATS_CLEAR written
   * - ``spare_5_0_NAND2x1_0``
     - ``error_flag``
     - the flag, from QN on both inputs
   * - ``spare_5_0_OAI21x1_0``
     - ``error_flag_next_n``
     - not ((flag or set) and keep)
   * - ``spare_5_0_INVx2_1``
     - ``error_flag_next``
     - (flag or set) and keep, to D
   * - ``spare_5_0_SDFHx1_0``
     - (``scan_q_10834``)
     - the flag's register. Clock leaf, scan enable and chain are kept.
   * - ``spare_5_0_INVx2_0``
     - ``error_flag_kind_error``
     - kind is ERROR
   * - ``spare_5_0_AOI22x1_0``
     - ``error_flag_bit_n``
     - not bit 16, to both inputs of ``u_egress/_1893_``

The plan's estimate before the script was six or seven spares and about 12
nets. The mapping takes eight spares, both INVx2 of the cluster among them,
and opens 16 nets: seven new nets (in ``u_egress``) and nine of release 2.0,
the seven tapped nets above, the cluster's tie net, which loses 16 inputs,
and the NOR2's opcode input. The script evaluates the rewired netlist over
all assignments of the five registers, the flag and the reset and stops
unless bit 16 and the flop's D are as written above.

Layout change
-------------

The script reads release 2.0's final database and the eco stage's
parasitics. It clears dont_touch on the used spares and on the cluster's
tie net, rewires the pins, and sets dont_touch on the tie net again, so that
the nine spares left in the cluster keep the rules of release 2.0. The open
nets are those of the rewired pins alone, before and after, never every net
of a changed cell. The script stops if an open net reaches a clock pin or a
scan-enable pin, so that the spare flop's clock leaf and enable metal stay
closed. It also stops before routing if an open net carries metal on M5 to
M7 or V4 to V6, the NOR2's opcode input excepted as stated above, and
``make error-flag-tap-trial`` shows that stop firing on a tap of the bit-16
net. New nets take names that no instance has.

The open nets lose their wires, and every other routed net is held as
special wiring while the router lays the open ones on M2 to M4 (signal
layers M2 to M4 for both routers, with pin access on M1). The script fails
if any other net's wire changed or a new wire reaches M5. The routing
layers are kept in the database, and the router's check stopped on a held
clock net above the new top layer (DRT-0415), so release 2.0's layer range
is restored before the database is written. The router's check then runs on
the written database in a session of its own, as in release 1.3, and a
violation between a new and a held wire names the held net, which the next
attempt opens, four attempts at most.

Hold on the new paths read 38.5 ps at FF before routing, with the release's
parasitics and no wire on the new nets, so the cluster's HB4xp67 is not
used. A threshold-voltage swap would change the implant layers, so the ECO
has none. The timing session extracts the routed database with sign-off's
seven-layer rules and fails on negative setup or hold at SS or FF, a slew
miss, or a pin of an open net over 288 ps. Finish, GDS and the views then
run on the ECO's database with release 2.0's stage scripts.

Metal-only ECO (release 2.2)
============================

Release 2.2 clears the crossing FIFO's write pointer at the acknowledge of
a reset request, as the section "Reset of one domain" states, instead of at
the core reset's edge. The change is made on release 2.1's final database
with one spare and new wires on M1 to M4, under the rules of release 2.1's
ECO: no cell is added, removed, moved or resized, fill included, and M5 to
M7 and V4 to V6 keep release 2.1's shapes. It lives in ``eco/fifo_reset`` as
a design patch (the RTL), a bench patch (the skew testbench of the FIFO) and
the ECO's script, and make applies release 2.1's patches and then these to a
copy under ``build``.

Netlist change
--------------

In the RTL the write pointer and its Gray copy are cleared on
``(write_request & read_ack_seen) | ack_raise`` in place of
``write_rst | ack_raise``. In release 2.0's netlist seven registers hold
them (``write_pointer[3:0]`` and ``write_gray[2:0]``, since synthesis merged
the top Gray bit with the top binary bit), and one net keeps all seven. It
is the output of an OA21 whose B input is the inverted reset, so its value
is (not reset) and (not ``ack_raise``). The change gives that input
(not (``write_request`` and ``read_ack_seen``)) from a spare NAND2 whose
inputs tap the two registers' positive nets.

The ECO script finds these nets by truth tables over the write side's
handshake registers (``write_request``, ``write_ack``, ``settle[1:0]``, the
synchronized read request and acknowledge) and the reset copy that reaches
the D pin of ``write_request``. It stops unless exactly one root net has the
keep function, that net reaches the seven pointer registers and no other
register, and one input of its driver carries the inverted reset. After the
change it evaluates the keep net over all 128 assignments and stops unless
it is (not acknowledged) and (not ``ack_raise``). The NAND2 is the free one
nearest the OA21, in any cluster, since a gate makes no crossing. Taps
follow release 2.1's rule: wire on M1 to M4 alone and at least 100 ps of
setup slack at the driver.

Layout change
-------------

The layout change follows release 2.1's. The script clears dont_touch on
the spare and its cluster's tie net and sets it again on the tie net, opens
only the nets of the rewired pins, stops if one of them reaches a clock or
scan-enable pin or carries metal on M5 to M7 or V4 to V6, and reroutes them
on M2 to M4 with every other net held. The router's check runs on the
written database in a session of its own, and the timing session extracts
it with sign-off's seven-layer rules and fails on negative setup or hold, a
slew miss or a pin of an open net over 288 ps. The plan's estimate is one
spare and about six open nets (the two taps, the new net, the OA21's old
input net, the tie net and a neighbour).

On release 2.1 that gives the nets below. The keep net is
``u_egress/u_cdc_fifo/_07460_``, driven by the OA21 ``_11219_``, whose B
input took ``_07425_``, the inverted reset from ``core_rst[6]``. The spare
is ``spare_7_4_NAND2x1_0``, 8.2 um from the OA21, and the change opens five
nets: ``write_request`` and ``read_ack_seen`` of the FIFO (752.8 ps and
201.3 ps of setup slack at their drivers), the new net
``u_egress/u_cdc_fifo/pointer_clear_n``, ``_07425_`` and the cluster's tie
net. Every one of them lay on M1 to M4 before the change. Hold at the
pointer registers read 45.2 ps at FF before routing, so no delay cell is
used.

Releases
========

Release 1.3 added STATS_CLEAR (interface specification, section "Statistics
clear") to the final database of release 1.2 as an all-layer ECO, because
release 1.2 has no spare cells. The ECO placed 224 cells on former filler
sites and rerouted 1,020 nets, under a sign-off configuration of its own with
a ``[frozen]`` table against release 1.2. Its patches, script and make rules
stay in the history at release 1.3's commit, from which ``make signoff``
rebuilds release 1.2 and then the ECO.

Release 2.0 is the re-spin that follows. Its RTL, reference model, testbench
and test cases carry release 1.3's change as its patches state it, so 2.0
answers every request as 1.3 does. Its synthesized netlist equals that of
release 1.3's patched copy except for the source paths in the attributes.
The RTL freeze of 2.0 is the commit that folded the patches in. The clear-to-
zero fault joined the main configuration's faults. Outline, pins and pin
order, macro placement, power grid and feed points, the clock-tree plan, the
scan plan, constraints, modes, corners and the threads of the release build
are those of release 1.2. What is new is in the flow: the spare cells and the
fanout rule.

The LEF abstract of release 2.0 is the chip's pin contract. It is committed
as ``views/agg_combiner.lef``, and sign-off compares every build with it.
``make contract-compare`` builds release 1.2's floorplan and power grid from
its commit, writes an abstract of it and compares pins and outline with
2.0's, and ``make contract-compare-broken`` must see the compare fail on a pin
moved by one track.

Release 2.1 is the error-flag ECO on release 2.0's final database (section
"Metal-only ECO (release 2.1)"). The RTL, model, testbench and stage scripts
of release 2.0 are unchanged, so ``make signoff`` at a commit of 2.1 builds
release 2.0's database with stage hashes equal to its release build, signs
it off in its own configuration, and then makes the ECO, its views and its
sign-off. Release 2.0 is also rebuilt from its own commit, ``cd30cba``.

Release 2.2 is the crossing FIFO's ECO on release 2.1's final database
(section "Metal-only ECO (release 2.2)"). Releases 2.0 and 2.1 clear the
write pointer at the core reset's edge and can send a stale or never-written
word after a core reset alone. ``make signoff`` at a commit of 2.2 builds
release 2.0 and the ECO of release 2.1 as before, signs each off in its own
configuration, and then makes the ECO of release 2.2, its views and its
sign-off.
