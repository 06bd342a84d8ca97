=====================
Statistics-clear ECO
=====================

Release 1.3 adds STATS_CLEAR (opcode 0x03) to the final database of release
1.2 as an all-layer ECO. The RTL change is a patch to a copy, and the copy's
synthesis is the reference for equivalence. The ECO script
(``eco/stats_clear/eco.tcl``, then ``repair.tcl``) edits the database by
query from the register names. Runs sc-1 to sc-4 were made on the build of
release 1.2 (``build-closing8``, the database of eco-8), at ten threads.

Netlist change
==============

The decode of release 1.2 was read before the script was written, by
tracing the D cone of ``u_ingress/request_kind[0]``. ABC had shared one
XOR2 of the inverted opcode bits 1 and 0 between the FLUSH and STATS
compares. It asks for the barrier among the opcodes 0x00 to 0x03, and an
OR4 clears kind bit 0 for STATS. The script finds both by query and
changes them with no new cell::

   stats clear: barrier decode u_ingress/_1804_ XOR2x2_ASAP7_75t_SL becomes NAND2x2_ASAP7_75t_SL
   stats clear: kind decode u_ingress/_3062_ pin B moves from u_ingress/_1666_ to u_ingress/net5005

The path through the XOR2 had 314 ps of setup slack at SS, and the counter
D pins had 279 ps at least and 68 ps of hold, so the gates at the D pins
cost no margin. The clear decode takes the egress reset copy behind the
buffer nearest to it (``u_egress/net6757``, 18.1 um away). The 224 new cells
equal the plan's estimate, and detailed placement put each within 1.03 um
of its target with every other cell locked.

Routing
=======

The final database has 621,913 filler cells, which the script removes
first. The new cells then sit where filler was, under wires that had passed
over the filler freely.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets opened
     - Result
   * - sc-1
     - 447, the nets of the new and changed cells
     - 18 violations on M2 (11 shorts) stayed over the later iterations.
       Stopped by hand, with no report written.
   * - sc-2
     - 840, with the 393 nets whose M1 or M2 metal lies over a new cell
       (54 nm along the row)
     - 7 violations on M2 (corner spacing, end of line) between rerouted
       and held nets. A second detailed route in the same session, with the
       named nets open, stopped on DRT-0218 (guide not connected).
   * - sc-3
     - 1,052, with 605 nets over or within six M2 tracks of a new cell along
       the row and one across it
     - The same 7 violations on the same four pairs. The second route in
       the session stopped on DRT-0053.
   * - sc-4
     - 1,056, sc-3's and the 4 held nets that sc-3's violations named, in a
       new session from the release database
     - 0 violations after 7 iterations, detailed routing 224 s. The
       script's check found no wire of a held net changed.

The four violation pairs of sc-2 and sc-3 are a rerouted net beside a held
net whose wire end it cannot pass within the end-of-line rule, for example::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:u_egress/u_resp_queue/_0232_ net:u_egress/u_resp_queue/net5762
   	bbox = (179.3250, 28.8000) - (179.3470, 28.8180) on Layer M2

The stage now runs the script again from the release database with the
nets that the violations name open from the start, three attempts at most
(``eco/stats_clear/eco.mk``). sc-4 is that second attempt run by hand with
the eight nets of the four pairs, four of which were already open. The
stamp of the stage on the build of release 1.2 was written by hand after
sc-4, so the make recipe's two attempts run first in the release build.

Timing and slew
===============

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.2 (eco-8)
     - ECO (sc-4)
   * - worst setup slack, SS
     - +13.0 ps
     - +13.0 ps
   * - worst hold slack, SS and FF
     - +4.2 ps
     - +5.3 ps
   * - pins over the 320 ps limit
     - 0
     - 0
   * - worst slew on a pin of a new cell
     - none
     - 261.1 ps (NOR3 input from ``drop_count[0]``)
   * - threshold-voltage swaps by the repair
     - none
     - 0

Hold moved because rerouted neighbour nets changed their wires. The worst
new-cell slew is on an input driven by an existing register of the crossing
FIFO, and every pin of the clear's distribution reads less.

Noticed and left
================

- The finish stage renamed 17 nets apart from instances, because the script
  gives each increment gate's output net the gate's own name.
- The first attempt of the stage always ends with the same four violation
  pairs, so the stage takes two attempts, about 12 minutes each.
