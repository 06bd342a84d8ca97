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
both fallen. A reset pulse of one cycle is stretched to the full handshake.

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
group gets a chain of its own at its centroid.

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
     - 19,611
     - 1,634 or 1,635 (mean 1,634.25)
   * - 11 (mixed)
     - 546 egress and 1,088 core
     - 1,634, with one lockup latch

The enable reaches its 19,684 SE pins through the buffers of the repair
passes, which hold each net to 10% under the slew limit on their estimate.
The worst SE pin reads 309.0 ps at SS after extraction, on a leaf net of 77
pins over 74 um of wire, whose resistance sets the transition. The flow
holds a tree of the enable's own (``SCAN_ENABLE_TREE=1``, leaves of at most
40 pins, each buffer sized to 150 ps at its loads) and a fanout limit for
every repair pass (``REPAIR_MAX_FANOUT``). The tree alone moved the same
kind of leaf to the crossing FIFO's read select, up to 390.9 ps. With both
and a limit of 40, the flow read 287.9 ps at worst after the eco stage,
with +3.5 ps of setup slack. Both stay off in release 1.2, whose build had
started before that run, which has not been through sign-off (record "Scan
enable: slew at the SE pins").

``scripts/check_scan_shift.py`` shifts a pattern through every chain of the
final netlist in Icarus and compares it at ``scan_out``. The floorplan check
traces the chains on the database in CI.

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

Statistics-clear ECO
====================

Release 1.3 adds STATS_CLEAR (interface specification, section "Statistics
clear") to the database of release 1.2 as an ECO. The RTL, testbench and
flow stages of release 1.2 stay as they are, and ``make signoff`` still
builds and signs off that database. The change lives in
``eco/stats_clear``. Its RTL, reference model, testbench and test cases are
patches that make applies to a copy under ``build/eco/stats_clear/copy``.
The copy is synthesized with the release's synthesis settings, and that
netlist is the reference for equivalence. The ECO script edits the
release's final database.

RTL change
----------

Ingress widens its STATS compare to the opcodes 0x02 and 0x03 by dropping
the bit-0 term. STATS_CLEAR then waits at the barrier and takes kind STATS.
A second compare on the pop of a configuration beat is avoided, because
that pop feeds the worst core path after the clock tree.

The clear is decoded in egress from the request register that writes the
response queue: valid, kind STATS and opcode bit 0. It reaches the
counters as an input of ``agg_stats``. In the cycle of the clear each
counter loads its increment of that cycle in place of the sum. The
increments are already registered, so the next value is the increment and
no register is added. Only the dropped counter has an enable, and it loads
zero when no drop is counted in that cycle.

Netlist change
--------------

The release's netlist decodes the opcode once, in a few gates that ABC
shared between the FLUSH and STATS compares. The change there needs no new
cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate of release 1.2
     - Change
   * - XOR2 of the inverted opcode bits 1 and 0, which tells FLUSH or STATS
       among the opcodes 0x00 to 0x03 and so asks for the barrier
     - becomes a NAND2 on the same pins (bit 1 or bit 0), so that 0x03
       also waits
   * - OR4 that clears bit 0 of the request kind for STATS
     - its input for opcode bit 0 is joined to its input for inverted bit
       1, which drops the term, so that 0x03 takes kind 4

The counters take the clear at their D pins. The clear is active low
(``clear_n``) and also carries the core reset, so that a counter in reset
loads zero whatever the clear does. The D net of each counter bit is cut
behind the adder and a gate is put in:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counter bits
     - Gate at the D pin
   * - bits that the increment never reaches
     - AND2 of the old D and ``clear_n``
   * - bits that the increment reaches (accepted bit 0, merged, installed,
       evicted and flushed bits 0 to 2, dropped bits 0 to 3)
     - AO21 of the old D and ``clear_n``, or the increment bit in the
       clear cycle, which a NOR2 (NOR3 for dropped, with the drop valid)
       makes from the increment register's inverted output and ``clear_n``

``clear_n`` is an OR5 of the inverted request valid, the inverted kind bit
2, a NAND2 of the inverted kind bits 1 and 0, the inverted opcode bit 0 and
the core reset of egress. Its distribution is built by the script, since
one net to 192 counter bits repeats the wire-limited slews that the scan
enable showed (doc section "Scan"). A root buffer drives two buffers for
each counter, one at the centre of bits 0 to 15 and their increment gates
(at most 20 loads) and one at the centre of bits 16 to 31 (16 loads).

.. list-table:: Cell estimate, written before the script
   :header-rows: 1

   * - Cells
     - Count
   * - clear decode (NAND2, OR5)
     - 2
   * - root buffer
     - 1
   * - counter buffers, two for each of six counters
     - 12
   * - gates at the D pins, one for each counter bit
     - 192
   * - increment gates (NOR2 or NOR3)
     - 17
   * - total
     - 224

The ECO's own sign-off allows at most twice the estimate as added cells,
448. Hold buffers that a repair adds count there too.

Steps of the script
-------------------

The final database of release 1.2 is filled, so the script removes the
filler first and restores it last. It then makes the edits above, finding
every object by query from the register names, which synthesis keeps.
Each new cell starts at the centre of the pins that it drives, and
detailed placement moves only the new cells into free sites, with every
other cell locked. The nets that the change touches lose their wires, and
are routed globally and in detail while every other net is held as special
wiring, as in the eco stage. The new cells sit where filler was, under
wires that passed over the filler, so every net with M1 or M2 metal over a
new cell, or within six M2 tracks of its ends along the row, is rerouted
with the change. Held wiring next to a rerouted wire can still leave it no
legal way, and the router judges its new wires against held wiring by
fewer rules than against its own, so corner spacing to a held wire passes
the router. Once the script has written the routed database, a second
script in a session of its own (``eco/stats_clear/check.tcl``) therefore
checks the layout around every open net again with the router's checker
(``check_drc``), in tiles of 20 um read with 2 um of margin, and counts a
violation only between an open and a held net. In the ECO's own session
the checker reads the router's state, in which held wiring is still
special wiring, and found none of the pairs that sign-off found. The
checker also reports pairs that sign-off passes, 18 of them on the release
database. The nets that the router's or the checker's violations name are
written out, and the stage starts again from the release database with
them open too, because a second detailed route in one session stopped on
DRT-0218 and DRT-0053. The stage allows six attempts. It then extracts
parasitics and repairs the change's timing by threshold-voltage swaps,
which change no wire. Filler is placed again by the finish stage's script, which also repeats its check of
unfilled sites, and the GDS and the hand-off views are written from the
result.

Release 1.2 has no spare cells, so the ECO is an all-layer change. A
metal-only ECO would need spare cells placed before routing, which release
1.2 lacks.

Sign-off of the ECO
-------------------

``signoff/agg_combiner_stats_clear.toml`` includes the same locked limits
and adds a ``[frozen]`` table against release 1.2's final database. Ports,
pins, pin order, outline, placement and the clock tree must be unchanged.
Equivalence is proved against the copy's synthesized netlist, and every
own check runs on the ECO's database and netlist. Its goals are no start
cell moved and at most 448 cells added, and it records the nets rerouted.
The LEF abstract of the ECO must equal release 1.2's in pins and outline,
which ``make eco-lef-compare`` shows, and ``make trial`` runs on the ECO's
views.
