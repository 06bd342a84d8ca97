===============================
Scan chains in clock tree order
===============================

Hold repair after the clock tree added about 15,000 delay cells (HB4xp67) in
the second pass, and 12,166 of them drove nothing but a scan input. They cost
1,500 um2 of cells, the shift power of every chain and some routing. This
record gives the cause, the change and the figures of the third pass through
global routing (place-5, cts-3 and grt-3, scripts of ``3fde72b``).

Cause
=====

The chains were stitched after global placement along a Hilbert curve, and
the tree builder later clustered the flops into leaves of 24 within 25 um
that do not follow that curve. On the tree database (placement parasitics,
FF) 14,966 of the 19,598 chain hops crossed from one leaf to another. Every
hop inside a leaf met the 10 ps hold margin (13.7 ps at worst), while 12,475
of the hops between leaves missed it, even where the capturing leaf was
clocked earlier. The derates of 0.95 and 1.05 act on the part of the clock
path that the two flops do not share, which is over 100 ps at FF for leaves
that meet near the root. A fit over those hops gave a slack of about
18 + (launch - capture) - 0.16 x (capture - common point) ps.

Change
======

The clock-tree stage now puts each single-clock part of a chain in clock
tree order before its repair. The part keeps its flops, the net ahead of it
and the pin that its last flop drives. Its flops are grouped by leaf, the
leaves follow the tree from the root, and of the branches at each node the
later-clocked one goes first. Inside a leaf the flops follow a
nearest-neighbour walk. The part that starts at ``scan_in`` begins at its
earliest leaf, because the port is timed against the mean arrival and a
delay cell of 200 ps at SS on the port path does not fit its setup budget
(the first trial left -2.4 ps of hold there).

Orders compared on the tree database before any repair:

.. list-table::
   :header-rows: 1

   * - Order
     - Scan wire
     - Shift paths under 10 ps
   * - Hilbert curve
     - 29,637 um
     - 12,475 hops
   * - leaves by arrival alone
     - 97,292 um
     - 518 scan inputs
   * - leaves in tree order
     - 76,764 um
     - 163 scan inputs
   * - tree order, earliest leaf at ``scan_in`` (kept)
     - 77,032 um
     - 174 scan inputs

The same pass adds a buffer at every data port before global placement
(255 inputs and 258 outputs, BUFx4) and a buffer at each scan port when the
chains are stitched, because sign-off found 22 ports that met logic directly.
The route stage reads its extraction back into each corner.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (cts-2, grt-2)
     - Third pass (cts-3, grt-3)
   * - placed cells (place-4, place-5)
     - 66,742
     - 66,985
   * - core setup after the tree
     - -36.9 ps (1 endpoint)
     - -33.3 ps (30 endpoints)
   * - core setup at global routing
     - +7.0 ps
     - +6.4 ps
   * - egress setup at global routing
     - +76.7 ps
     - +200.2 ps
   * - hold at FF at global routing, core and egress
     - +9.6 ps, +10.0 ps
     - +8.8 ps, +11.7 ps
   * - cells at global routing
     - 83,749
     - 73,383
   * - hold buffers, of them driving only scan inputs
     - 15,177, 12,166
     - 3,970, 237
   * - global routing usage, overflow
     - 21.8%, 0
     - 23.1%, 0
   * - scan wire
     - 29,927 um
     - 81,448 um
   * - SLVT share
     - 15.6%
     - 18.6%

The core setup miss after the tree is repaired at global routing, as in the
second pass. The floorplan and scan check passes on the third pass's placed
database, sign-off's early check passes on it, and the shift simulation
passes on every chain of a netlist written from grt-3 (3,278 shift cycles in
119 s). Not run yet: detailed routing, the eco stage, the GDS and sign-off of
the third pass. 3,370 of the remaining hold buffers drive
another buffer, mostly in chains on the port paths and SRAM inputs, and have
not been looked into.
