=========================================
Crossing FIFO pointer clear: release 2.2
=========================================

Releases 2.0 and 2.1 clear the crossing FIFO's write pointer and its Gray
copy at the first ``core_clk`` edge of a core reset, the same edge that
raises ``write_request``. The pointer and the request reach the egress side
through separate synchronizers, and nothing bounds the skew between the two
paths beyond the crossing's 909 ps maximum delay on each. When the FIFO is
idle at a pointer other than zero, an egress edge can see the pointer step
to zero, which differs from ``read_gray``, one cycle before it sees the
request. ``read_valid`` then rises for a cycle and the output stage takes an
entry that was not written since the reset: a word already delivered eight
pushes earlier, or power-up contents. A core reset keeps the output stage's
words, so the word is sent on ``out_data``. No zero-delay simulation shows
it, and sign-off's crossing check cannot, since the configuration declared
the pointers gated by the handshake, which at that edge does not hold.

Release 2.2 clears the pointer on ``(write_request & read_ack_seen) |
ack_raise``, at the acknowledge of either reset request, when the read side
holds its pointer synchronizer in clear (``eco/fifo_reset/design.patch``).
The read pointer and the handshake registers were read for the same fault
in both directions and for both resets: the read pointer is left alone by
the egress reset and cleared only while the write side holds its
synchronizer in clear, and a reset that drops an acknowledge
(``write_ack`` at a core reset, ``read_ack`` at an egress reset) leaves both
pointers at zero, so no other register needed a change.

Skew testbench
==============

``tb/agg_cdc_fifo_skew_tb.sv`` (in ``eco/fifo_reset/bench.patch``) runs the
FIFO alone under Icarus, with one handshake wire into the other side's
synchronizer delayed in the bench by 0, 100 or 300 ps and the egress clock's
phase swept over one period in 10 ps steps, seven cases. Icarus merges a
submodule's input port with its driver, so a force on the synchronizer's
input would have delayed the register itself. The bench instead feeds a copy
of the synchronizer's first stage from the delayed wire and forces
``stage1`` to it, and checks at every edge that the port still carries the
register. ``make fifo-reset-skew`` runs it on the copy and
``make fifo-reset-skew-broken`` on release 2.1's RTL, where it must fail.
The first failure on release 2.1's RTL::

   first failure of core_reset: skew 100 ps on write_request -> u_write_request_sync, egress phase 910 ps (run 217)
     fail:   93410.0 ps (core edge 103, egress edge 75): popped word with unknown bits (an entry not written since power-up): xxxxxxxx
         90041.5 ps  w100 r72  write_rst=1
         90900.5 ps  w101 r72  write_gray=0000 (write_pointer 0)
         90900.5 ps  w101 r72  write_request=1

.. list-table:: Egress phases of 125 with a failure
   :header-rows: 1

   * - Case (delayed wire)
     - Release 2.1 at 0, 100, 300 ps
     - Release 2.2 at 0, 100, 300 ps
   * - core reset, idle after five words (``write_request``)
     - 0, 10, 30
     - 0, 0, 0
   * - core reset, one word held (``write_request``)
     - 0, 10, 30
     - 0, 0, 0
   * - core reset, five words held (``write_request``)
     - 0, 0, 0
     - 0, 0, 0
   * - egress reset, idle and five words held (``read_request``)
     - 0, 0, 0
     - 0, 0, 0
   * - core reset during an egress reset's handshake (``write_ack``)
     - 0, 0, 0
     - 0, 0, 0
   * - egress reset during a core reset's handshake (``read_ack``)
     - 0, 0, 0
     - 0, 0, 0

With five words held the read side takes about two genuine words before it
sees the request, which hides the fault, so the one-word case was added.
The bench also checks the drop count of an egress reset against the words
written and not read. Four deliberate faults of the mended RTL (drop count
off by one, ``read_rst`` out of ``read_hold``, the read pointer cleared at
``read_rst``, the read pointer kept through the core handshake) were each
caught in every phase in a trial run. Those faults are not kept in the
tree. The whole run takes about 18 s.

ECO fr-1
========

``eco/fifo_reset/eco.tcl`` runs on release 2.1's final database (ef-5 of
the release build rb-4) at ten threads, with procs shared in
``flow/spare_eco.tcl``. It finds the keep net of the seven pointer
registers by truth tables over the write side's handshake registers and
the reset, and gives its OA21's reset input a spare NAND2::

   fifo reset: the write side resets from core_rst\[6\]
   fifo reset: the pointers are kept by u_egress/u_cdc_fifo/_07460_, driven by u_egress/u_cdc_fifo/_11219_ (OA21x2_ASAP7_75t_R), 1 nets in all
   fifo reset: u_egress/u_cdc_fifo/_11219_/B takes u_egress/u_cdc_fifo/_07425_, the inverted reset, layers M3 M2 M4 V2 M1 V1 V3
   fifo reset: free spare spare_7_4_NAND2x1_0, 8.2 um from the gate
   fifo reset: write_request from u_egress/u_cdc_fifo/write_request, setup slack 752.8 ps at its driver
   fifo reset: read_ack_seen from u_egress/u_cdc_fifo/read_ack_seen, setup slack 201.3 ps at its driver
   fifo reset: the pointers' keep net evaluates as planned over all 128 assignments
   fifo reset: hold slack at the pointer registers before routing 45.2 ps
   fifo reset: 5 nets open, wires taken off 4
   fifo reset: 0 routing violations
   fifo reset: 5 nets routed on M1 to M4, 75124 other routed nets unchanged
   eco check: 5 open nets, 4 tiles checked in 23 s, 0 violations between an open and a held net

The first attempt routed clean, so no held net was opened. The edit and
routing took 136 s.

.. list-table:: Release 2.1 (ef-5) against release 2.2 (fr-1), SS setup and FF hold on the seven-layer extraction
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - worst setup slack
     - +8.3 ps
     - +8.3 ps
   * - worst hold slack
     - +1.7 ps
     - +1.7 ps
   * - slew misses
     - 0
     - 0
   * - spares in use
     - 8
     - 9
   * - nets rerouted against the release before
     - 16
     - 5
   * - through the rerouted nets, setup and hold
     - 40.1 ps, 25.6 ps
     - 181.6 ps, 39.1 ps
   * - worst slew on a rerouted net
     - 212.1 ps
     - 71.4 ps

Sign-off
========

On rb-4 release 2.0's configuration gave SIGNOFF PASS (signoff-17, 30
passed), release 2.1's SIGNOFF PASS (signoff-ef-4, 31) and release 2.2's
SIGNOFF PASS (signoff-fr-1, 31, with equiv 6 of 6, rtl 7 of 7, frozen 13 of
13 and goals 10 of 10), and the own checks of all three pass. The goal
figures against release 2.1::

   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5

``--release`` gave SIGNOFF PASS for release 2.0 (31 passed) and release 2.2
(32 passed). The first ``--release`` of release 2.1 was killed by the
kernel's out-of-memory handler while CI and the two other ``--release``
runs shared the machine, and its rerun gave SIGNOFF PASS (32 passed). The drc group of
release 2.2's configuration passed on ``--seed`` 1, 2 and 3.

Not run or not read
===================

The bench sweeps the phase of the reset edge against the other clock with
one delayed wire at a time and models no metastability. A Gray pointer
delayed against the request, and skew between Gray bits, are not tested.
Only the zero-delay top-level testbench and sign-off's function checks run
on the netlists; the skew bench runs on RTL alone.
