=====================================
agg_combiner interface specification
=====================================

The partial-aggregate combiner takes records from the receive parser on a
256-bit valid/ready stream, merges each record into a per-group partial
aggregate held in on-chip SRAM, and sends evicted and flushed groups to the
DMA engine on a second 256-bit valid/ready stream. This document states what
is seen at the ports and what the testbench must check. The block's internal
structure is described in the implementation plan.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Core clock, 1.1 GHz (909 ps)
   * - ``egress_clk``
     - in
     - 1
     -
     - north
     - DMA fabric clock, 800 MHz (1250 ps), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core domain reset, active low
   * - ``egress_rst_n``
     - in
     - 1
     - async
     - north
     - Egress domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - west
     - Ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - west
     - Ingress ready, driven by a flip-flop
   * - ``in_data``
     - in
     - 256
     - core_clk
     - west
     - Ingress beat
   * - ``out_valid``
     - out
     - 1
     - egress_clk
     - east
     - Egress beat valid, driven by a flip-flop
   * - ``out_ready``
     - in
     - 1
     - egress_clk
     - east
     - Egress ready, read only by a flip-flop
   * - ``out_data``
     - out
     - 256
     - egress_clk
     - east
     - Egress beat, driven by flip-flops
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 12
     -
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - north
     - Scan chain outputs

A transfer takes place on a rising clock edge at which valid and ready are both
high. Once ``out_valid`` is high it stays high, and ``out_data`` stays
unchanged, until the beat is taken or the internal egress reset is asserted.
``in_valid`` and ``in_data`` follow the same rule from the parser's side, but
the block does not depend on it.

In functional mode ``scan_en`` and ``test_mode`` must be held low. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread. The chains are stitched
after synthesis.

Ingress beat
============

Bit 255 selects a record (0) or a configuration beat (1).

.. list-table:: Record beat
   :header-rows: 1

   * - Bits
     - Field
     - Type
   * - 63:0
     - key
     - unsigned, the group key
   * - 127:64
     - sum
     - signed 64-bit
   * - 159:128
     - count
     - unsigned 32-bit
   * - 191:160
     - min
     - signed 32-bit
   * - 223:192
     - max
     - signed 32-bit
   * - 254:224
     - reserved
     - ignored
   * - 255
     - 0
     -

.. list-table:: Configuration beat
   :header-rows: 1

   * - Bits
     - Field
   * - 223:0
     - ignored
   * - 239:224
     - tag, returned in the response
   * - 247:240
     - opcode
   * - 254:248
     - reserved, ignored
   * - 255
     - 1

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Response
   * - 0x01
     - FLUSH
     - one FLUSH_DONE after every group of the closed epoch
   * - 0x02
     - STATS
     - one STATS with the counters
   * - 0x03
     - STATS_CLEAR
     - one STATS with the counters, which then restart (releases 1.3 and 2.0)
   * - any other
     - unknown
     - one ERROR

Egress beat
===========

Every egress beat carries a kind code in bits 242:240. Bits 255:243 are zero.

.. list-table:: Kind codes
   :header-rows: 1

   * - Code
     - Kind
     - Meaning
   * - 1
     - EVICT
     - a group evicted from its slot by a record of another group or epoch
   * - 2
     - FLUSH
     - a group of the closed epoch emitted by a table walk
   * - 3
     - FLUSH_DONE
     - response to FLUSH
   * - 4
     - STATS
     - response to STATS and STATS_CLEAR
   * - 5
     - ERROR
     - response to a configuration beat with an unknown opcode

.. list-table:: Group beat (EVICT, FLUSH)
   :header-rows: 1

   * - Bits
     - Field
   * - 223:0
     - key, sum, count, min and max, laid out as in the record beat
   * - 239:224
     - the group's epoch
   * - 242:240
     - kind

.. list-table:: Response beat (FLUSH_DONE, STATS, ERROR)
   :header-rows: 1

   * - Bits
     - FLUSH_DONE
     - STATS
     - ERROR
   * - 15:0
     - tag
     - tag
     - tag
   * - 31:16
     - zero
     - zero
     - opcode in 23:16, zero above
   * - 63:32
     - groups of the closed epoch emitted since the epoch advanced
     - records accepted
     - zero
   * - 95:64
     - zero
     - records merged into an existing group
     - zero
   * - 127:96
     - zero
     - records that installed a new group
     - zero
   * - 159:128
     - zero
     - groups evicted (EVICT beats produced)
     - zero
   * - 191:160
     - zero
     - groups emitted by table walks (FLUSH beats produced)
     - zero
   * - 223:192
     - zero
     - crossing-FIFO words dropped by egress resets
     - zero
   * - 239:224
     - the closed epoch
     - the current epoch
     - the current epoch

The six statistics counters are 32 bits wide, wrap at 2\ :sup:`32` and are
cleared by a core reset. An egress reset leaves them as they are. A STATS
response holds the counter values that are read at the rising edge of
``core_clk`` at which the response is written into the response queue. That
edge ends the third core cycle after the cycle in which the beat leaves
ingress. These cover exactly the records
accepted before the beat.

Statistics clear
----------------

STATS_CLEAR (opcode 0x03) lets driver software read the counters without
tracking their wrap. It is handled exactly as STATS. It waits at ingress
until every record accepted before it has been merged or installed, and its
response has kind STATS, the STATS layout, its tag and the current epoch.

The counters are also restarted, at the same edge at which they are read
into the response. The value of each counter after that edge is the
increment of the cycle that ends there, and not zero, so every event is
counted in exactly one response. Because every bank and table walk is idle
when STATS_CLEAR leaves ingress, no merge, install, eviction or walk emission
can be counted in that cycle. Only two events can:

- a record accepted in the cycle right after the STATS_CLEAR beat leaves
  ingress (``in_valid`` held high behind it), which counts 1 in the
  records-accepted counter after the edge and is therefore reported by the
  next STATS or STATS_CLEAR, and
- words that an egress reset drops from the crossing FIFO, which are counted
  in the dropped counter after the edge.

A STATS_CLEAR response that an egress reset drops from the crossing FIFO or
the output stage takes its counts with it. Responses leave in order, so the
loss shows as the missing tag. Summed over every STATS_CLEAR response since
the last core reset, delivered or dropped, and the counters that a later
STATS reads, each counter equals the number of its events.

STATS_CLEAR was added in release 1.3 and is kept in release 2.0, which
carries it in its RTL. The blocks of releases 1.3 and 2.0 answer opcode 0x03
with a clear. The block of release 1.2 answers it with ERROR, as any unknown
opcode.

Grouping and hashing
====================

Each key maps to one of four banks and one of 256 slots in that bank. The
hash folds the key into 10 bits by exclusive OR of its 10-bit fields:

.. code-block:: text

   h[9:0] = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30]
          ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]}
   bank   = h[1:0]
   slot   = h[9:2]

Each slot holds at most one group. A record merges into the group in its
slot when the slot is valid, holds the same key and holds the current epoch.
The merge is

.. list-table::
   :header-rows: 1

   * - Field
     - Merge
   * - sum
     - two's complement addition modulo 2\ :sup:`64`
   * - count
     - addition modulo 2\ :sup:`32`
   * - min
     - signed minimum
   * - max
     - signed maximum

Otherwise the record installs its own fields as a new group of the current
epoch. If the slot held a valid group, that group is emitted as EVICT with
the values and epoch it held.

Epochs and FLUSH
================

The current epoch is a 16-bit counter, zero after a core reset, incremented
modulo 2\ :sup:`16` by each FLUSH. Every installed group carries the epoch
that was current when it was installed.

A FLUSH beat closes the current epoch. Ingress holds the beats behind it
until every record accepted before it has been merged or installed. The epoch
is then advanced, as the FLUSH leaves ingress, so every beat behind it
carries the new epoch. Every bank then walks all 256 of its slots. The walk emits
each valid group of the closed epoch as FLUSH and clears its slot. A record of
the new epoch that meets a group of the closed epoch in its slot evicts it as
EVICT with the closed epoch. Every group of the closed epoch is emitted
exactly once, by the walk or by such an eviction, with exactly the records
that were accepted before the FLUSH.

FLUSH_DONE is sent after every beat that carries a group of the closed epoch,
and carries the number of groups of the closed epoch that were emitted after
the epoch advanced. Groups of that epoch evicted before the FLUSH are not
counted.

A second FLUSH is held at ingress until the FLUSH_DONE of the first has left
the response queue toward the crossing FIFO. While a walk runs the walker
takes the table port first, so records can wait until the walk ends, but
every walk ends within 1,032 core cycles
of the epoch advance, not counting cycles in which a bank waits for room in its
emission queue.

STATS and STATS_CLEAR wait at ingress, like FLUSH, until every record
accepted before them has been merged or installed. Their counters then
account exactly for the records before them. ERROR responses do not wait.

A configuration beat is accepted only when the response queue has room for its
response. Responses are never dropped, except those that an egress reset finds
in the crossing FIFO or the output stage, which are dropped like group beats.
Every opcode other than 0x01, 0x02 and 0x03, 0x00 included, gives ERROR.

The records-accepted counter counts record beats as they leave ingress toward
the banks. Configuration beats are not counted. A STATS or ERROR response
carries the epoch that was current when its beat left ingress. The FLUSH_DONE
count is read when FLUSH_DONE leaves the response queue, so it includes groups
that a later egress reset drops from the crossing FIFO.

Ordering
========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Records of one group in flight together
     - Merged in arrival order. Each merges into the result of the one
       before it, at full rate and with no stall.
   * - Records of two keys on one slot
     - Processed in arrival order. Each record that finds the other key in the
       slot evicts it, so alternating keys evict on every record.
   * - New-epoch record on a slot that the walk has not reached
     - The record evicts the closed-epoch group as EVICT with its own epoch.
       The walk later finds the slot holding a current group and leaves it.
   * - Group beats of one bank
     - Leave in the order in which the bank produced them.
   * - Group beats of different banks
     - Order is free.
   * - FLUSH against a running walk
     - The second FLUSH waits at ingress until the first FLUSH_DONE has
       left the response queue.
   * - FLUSH_DONE against its epoch's groups
     - FLUSH_DONE follows every group beat that carries the closed epoch.
   * - FLUSH_DONE against the next epoch's groups
     - Order is free.
   * - STATS against records
     - Counters cover exactly the records accepted before STATS.
   * - STATS_CLEAR against the record right behind it
     - The record is counted after the clear, in the next response.
   * - STATS_CLEAR against an egress reset
     - Words dropped in the cycle of the clear count after it. A dropped
       STATS_CLEAR response loses its counts.
   * - Responses against each other
     - Leave in the order of their configuration beats.
   * - Responses against group beats
     - Order is free, except for FLUSH_DONE as above.

Throughput
==========

With no walk running and ``out_ready`` high, ingress accepts

- one record per cycle for a single hot group,
- at least 0.99 records per cycle, sustained, for uniformly hashed groups
  (each record equally likely to fall in any bank, independently of the
  others) that fit the tables,
- one record every two cycles for distinct groups that all fall in one bank.

The egress stream runs at one beat per ``egress_clk`` cycle while beats wait
in the emission or response queues or the crossing FIFO.

Resets
======

Each domain has its own reset, which may be asserted alone at any time.
``core_rst_n`` and ``egress_rst_n`` are synchronized inside the block.
The internal reset of a domain is asserted from the third rising edge of the
domain's clock after its reset port falls, and released from the third rising
edge after the port rises.

Core reset alone
----------------

- ``in_ready`` is low in every cycle in which the internal core reset is
  asserted. Because the port is synchronized, ``in_ready`` can still be high
  for up to three cycles after ``core_rst_n`` falls. Beats taken in those cycles
  are discarded, together with every record and configuration beat held in the
  core domain.
- All tables, queues, pipelines, counters, the epoch and the responses not
  yet written into the crossing FIFO are cleared. The groups that were held in
  the tables are lost without being emitted.
- The egress side reads the crossing FIFO for up to one ``core_clk`` cycle
  and three ``egress_clk`` cycles after the internal core reset is asserted.
  The words left in the FIFO then are discarded. A word that the output stage
  has already taken is kept and is sent, with ``out_valid`` held high and
  ``out_data`` unchanged until it is taken.
- After the release, each bank clears all 256 slots, which takes at least 256
  core cycles, and ``in_ready`` stays low until every bank has cleared its
  slots and the crossing FIFO has been cleared, which waits for the end of an
  egress reset. A beat offered in the first cycle in which ``in_ready`` is
  high is accepted and processed normally.

Egress reset alone
------------------

- ``out_valid`` is low in every cycle in which the internal egress reset is
  asserted, and until the crossing FIFO has been cleared after the release.
- The core side writes the crossing FIFO for up to one ``egress_clk`` cycle
  and three ``core_clk`` cycles after the internal egress reset is asserted.
  The words left in the FIFO then are discarded and counted in the STATS
  dropped counter. The output stage holds at most two words, which are
  discarded and not counted.
- The core domain keeps its state. While the crossing FIFO is being cleared,
  beats that would enter it wait in the core domain, so ingress may apply
  backpressure, but no group or response is lost beyond the discarded words.
- After the clear, the next beat is presented with ``out_valid`` high from the
  first cycle in which it is available. A DMA engine that holds
  ``out_ready`` high in the first cycle after the release takes it normally.

Each reset port must be held low for at least two cycles of its domain's
clock. A pulse of one cycle has the full effect above only when it is driven
from that clock.

Scan and test
=============

In shift mode ``scan_en`` and ``test_mode`` are high, both clock ports carry
the 100 MHz tester clock, the clock gates pass the clock and the reset
synchronizers are bypassed. There are 12 chains, each within 10% of the mean
length.
