====
Runs
====

Each row is one run of the flow on eight threads, and the closing runs
(synth-3 to signoff-4, synth-4 to signoff-5, synth-5 to signoff-6) and the
release 1.2 build (synth-6 to signoff-7) and the release 2.0 builds (rb-1, rb-2) on ten. The eco-4s, eco-5 and
eco-6g to eco-6w runs took four or five, se-1 and se-2 three to five, as each row says, and eco-t1 and eco-t2 two. The ECO runs sc-1 to sc-7, ef-1 to ef-4 and fr-1 took ten. Setup slack is at SS and hold at FF. Up to
placement the clocks are ideal and the parasitics estimated. From the clock
tree on the clocks are propagated, with estimated parasitics up to global
routing and extracted ones after detailed routing.
The SRAM paths rest on the typical-only Liberty of the macro, so every slack
here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Core WNS
     - Egress WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     -
     - 68,558 (19,605 flops, 73 clock gates)
     - 10,180.5 um2
   * - place-1
     - placement
     - met (report gave no positive figure)
     - met
     - 0
     - met
     - not routed
     - not routed
     - 68,317
     - 11,761.0 um2
   * - place-3
     - placement
     - +37.0 ps
     - +271.6 ps
     - 0
     - +8.8 ps core, +19.5 ps egress
     - not routed
     - not routed
     - 67,726
     - 11,531.9 um2
   * - synth-2
     - synthesis, RTL frozen at 823dfb6
     -
     -
     -
     -
     -
     -
     - 68,534 (19,611 flops, 73 clock gates)
     - 9,951.4 um2
   * - place-4
     - placement, chains stitched
     - +65.9 ps
     - +290.6 ps
     - 0
     - not repaired before the tree
     - not routed
     - not routed
     - 66,742
     - 11,672.2 um2
   * - cts-1
     - clock tree (scripts of eb7cfc3, as are grt-1 and route-1)
     - +1.2 ps
     - +110.0 ps
     - 0
     - -13.1 ps core (10 endpoints), +9.5 ps egress
     - not routed
     - not routed
     - 82,807
     - 13,687.1 um2
   * - grt-1
     - global routing
     - +9.6 ps
     - +75.4 ps
     - 0
     - +9.9 ps core, +10.0 ps egress
     - 0
     - not routed
     - 83,806
     - 13,789.4 um2
   * - route-1
     - detailed routing, stopped at iteration 15
     - not extracted
     - not extracted
     -
     -
     - 0
     - 54 (rectangle-only, M4 and M5)
     - 83,806
     - 13,789.4 um2
   * - cts-2
     - clock tree, trunk at minimum width, gates clustered within 25 um
       (scripts of 35e9987, as is grt-2)
     - -36.9 ps (1 endpoint, repaired at global routing)
     - +110.0 ps
     - -36.9 ps
     - -6.4 ps core (3 endpoints), +9.5 ps egress
     - not routed
     - not routed
     - 82,794
     - 13,683.2 um2
   * - grt-2
     - global routing
     - +7.0 ps
     - +76.7 ps
     - 0
     - +9.6 ps core, +10.0 ps egress
     - 0
     - not routed
     - 83,749
     - 13,781.0 um2

   * - route-2
     - detailed routing of grt-2, 0 violations at iteration 6
     - +8.5 ps
     - +102.7 ps
     - 0
     - -19.1 ps core (25 endpoints, SRAM inputs), +8.6 ps egress
     - 0
     - 0
     - 83,749
     - 13,781.0 um2
   * - eco-1
     - repair on extracted parasitics, every net routed again
     - +11.1 ps (signoff-2: +11.1 ps)
     - +106.4 ps (signoff-2: +124.8 ps)
     - 0
     - +4.6 ps core, +8.9 ps egress at FF; signoff-2: -2.4 ps at SS (1 endpoint)
     - 0
     - 0 in routing; the GDS breaks V1.M2.EN.2 at 17,170 places (signoff-2)
     - 83,845
     - 13,790.8 um2
   * - place-5
     - placement with port buffers (scripts of 3fde72b, as are cts-3 and
       grt-3)
     - +40.1 ps
     - +250.9 ps
     - 0
     - not repaired before the tree
     - not routed
     - not routed
     - 66,985
     - 11,515.4 um2
   * - cts-3
     - clock tree, scan chains in clock tree order
     - -33.3 ps (30 endpoints, repaired at global routing)
     - +218.2 ps
     - -608.5 ps
     - +2.4 ps core, +10.8 ps egress
     - not routed
     - not routed
     - 73,110
     - 12,497.7 um2
   * - grt-3
     - global routing
     - +6.4 ps
     - +200.2 ps
     - 0
     - +8.8 ps core, +11.7 ps egress
     - 0
     - not routed
     - 73,383
     - 12,527.1 um2
   * - grt-4
     - global routing of cts-3 repeated on the grid of 8871eb7 (scripts of
       57fbc16, as is route-3)
     - +2.6 ps
     - +200.7 ps
     - 0
     - +5.7 ps core, +11.1 ps egress
     - 0
     - not routed
     - 73,402
     - 12,528.9 um2
   * - route-3
     - detailed routing, 0 violations at iteration 7 (68 minutes beside
       another run). Its eco stage stopped twice on RSZ-0074, and its
       third start was stopped during the reroute to leave the machine to
       the fourth pass
     - -4.4 ps (6 endpoints)
     - +237.1 ps
     - -21.0 ps
     - -12.9 ps core (22 endpoints), +11.1 ps egress
     - 0
     - 0
     - 73,402
     - 12,528.9 um2
   * - cts-4
     - clock tree with long leaves split and delay buffers grouped
       (scripts of the fourth pass)
     - -33.3 ps (30 endpoints, repaired at global routing)
     - +217.4 ps
     - -608.5 ps
     - +2.4 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 73,133
     - 12,509.2 um2
   * - grt-5
     - global routing
     - +2.9 ps
     - +189.5 ps
     - 0
     - +1.5 ps core, +12.4 ps egress
     - 0
     - not routed
     - 73,406
     - 12,538.4 um2
   * - route-4
     - detailed routing, 0 violations at iteration 5 (68 minutes beside
       another run)
     - -9.2 ps (12 endpoints)
     - +222.7 ps
     - -40.5 ps
     - -7.9 ps core (22 endpoints), +12.4 ps egress
     - 0
     - 0
     - 73,406
     - 12,538.4 um2
   * - eco-2
     - one repair round on route-4 (83 cells), whole design routed again;
       the GDS went through signoff-3
     - +7.4 ps (signoff-3: +7.4 ps)
     - +208.2 ps (signoff-3: +224.1 ps)
     - 0
     - -13.0 ps core (4 endpoints), +12.1 ps egress; signoff-3 the same at
       FF, +7.7 ps at TT
     - 0
     - 0 in routing; DRC and LVS pass (signoff-3)
     - 73,488
     - 12,546.8 um2
   * - cts-2b
     - clock tree of the second pass's flow (``9fa4c35``) rebuilt on the
       frozen netlist, to report its tree stage by stage
     - -36.9 ps (1 endpoint)
     - +110.0 ps
     - -36.9 ps
     - -6.4 ps core (3 endpoints), +9.5 ps egress
     - not routed
     - not routed
     - 82,794
     - 13,683.2 um2
   * - cts-5
     - clock tree with skew rounds on global routes, on the placement of
       the fourth pass
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 71,460
     - 12,355.9 um2
   * - grt-6
     - global routing of cts-4 with 20 ps more hold uncertainty on the SRAM
       clock pins during hold repair (SRAM inputs at +30.0 ps after it)
     - +3.1 ps
     - +189.5 ps
     - 0
     - -5.1 ps core (6 endpoints, flop to flop after legalization), +12.4
       ps egress
     - 0
     - not routed
     - 73,735
     - 12,572.0 um2
   * - eco-3
     - incremental repair on route-4 (3 sizings, 81 hold buffers, setup to
       +4.3 ps and hold to +8.0 ps on the extraction), only the changed
       nets rerouted; stopped in three attempts on DRT-1231
     - not routed
     -
     -
     -
     -
     - stopped
     -
     -
   * - synth-3
     - synthesis of the closing run (``make signoff`` of ``5d102dc``, empty
       build)
     -
     -
     -
     -
     -
     -
     - 68,534 (19,611 flops)
     - 9,951.4 um2
   * - place-6
     - placement, outline from its stated figures
     - +40.1 ps
     - +250.9 ps
     - 0
     - -0.8 ps core (1 endpoint), +15.7 ps egress
     - not routed
     - not routed
     - 66,985
     - 11,515.4 um2
   * - cts-6
     - clock tree, skew rounds on global routes (the same as cts-5)
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 71,460
     - 12,355.9 um2
   * - grt-7
     - global routing, SRAM inputs repaired to +30.0 ps
     - +0.9 ps
     - +189.5 ps
     - 0
     - +9.8 ps core, +12.0 ps egress
     - 0 (23.56%)
     - not routed
     - 72,261
     - 12,439.2 um2
   * - route-5
     - detailed routing, 0 violations (53 minutes on ten threads)
     - +7.3 ps
     - +217.5 ps
     - 0
     - -4.8 ps core (1 endpoint, ``scan_in[7]``), +12.1 ps egress
     - 0
     - 0
     - 72,261
     - 12,439.2 um2
   * - eco-4a, eco-4b
     - incremental repair on route-5 (19 hold buffers, 38 nets, then 3,645
       with the spanning nets), stopped twice on DRT-1231 (``4a06511``)
     - not routed
     -
     -
     -
     -
     - stopped
     -
     -
   * - eco-4
     - repair on route-5 (19 hold buffers), then every net routed again
       along the kept guides, 0 violations (53 minutes); flow of
       ``fb908f3``
     - +14.9 ps
     - +213.6 ps
     - 0
     - +7.8 ps core, +11.7 ps egress
     - 0
     - 0
     - 72,280
     - 12,441.1 um2
   * - signoff-4
     - ``signoff run`` on eco-4 (28 passed, electrical failed on the slew
       at SS, SIGNOFF FAIL); own checks pass but the placement trial
     - +14.9 ps
     - +227.7 ps
     - 0
     - +7.8 ps core, +11.7 ps egress at FF; +13.3 ps core at TT
     - 0
     - DRC and LVS pass
     - 72,280
     - 12,441.1 um2

   * - eco-4s
     - second pass on eco-4, threshold-voltage swaps only (one driver to
       SL)
     - +14.9 ps
     -
     - 0
     - +7.8 ps core
     - 0
     - 0, no wire changed
     - 72,280
     - 12,441.1 um2
   * - eco-5
     - repair on route-5 with a 2 ps hold margin (1 hold buffer), only its
       nets rerouted; stopped on DRT-1231
     - not routed
     -
     -
     -
     -
     - stopped
     -
     -
   * - eco-5n, eco-5m
     - as eco-5 with the router's ``-no_pin_access`` (assertion) and
       ``-min_access_points 8`` (DRT-1231 on the same pin)
     - not routed
     -
     -
     -
     -
     - stopped
     -
     -
   * - eco-5j
     - as eco-5, with the 2,010 nets that join pins away from their access
       points rerouted too (58 minutes on five threads)
     - +8.5 ps
     -
     - 0
     - +3.9 ps core
     - 0
     - 0
     - 72,281
     -
   * - cts-7
     - clock tree on place-6 with the scan_out buffers at their ports
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 71,468
     - 12,357.7 um2
   * - synth-4, place-7
     - second closing run (``make signoff`` of ``b7b3aac``, empty build),
       both databases byte-identical to synth-3 and place-6
     - +40.1 ps
     - +250.9 ps
     - 0
     - -0.8 ps core (1 endpoint), +15.7 ps egress
     - not routed
     - not routed
     - 66,985
     - 11,515.4 um2
   * - cts-8
     - clock tree, the same as cts-7
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 71,468
     - 12,357.7 um2
   * - grt-8
     - global routing
     - +2.1 ps
     - +189.5 ps
     - 0
     - +9.8 ps core, +12.4 ps egress
     - 0 (23.60%)
     - not routed
     - 72,294
     - 12,443.1 um2
   * - route-6
     - detailed routing, 0 violations (44 minutes on ten threads)
     - -9.2 ps (23 endpoints)
     - +217.6 ps
     - -112.0 ps
     - -1.8 ps core (1 endpoint), +12.4 ps egress
     - 0
     - 0
     - 72,294
     - 12,443.1 um2
   * - eco-6a
     - repair on route-6, ``repair_timing`` with only its threshold-voltage
       move (``2259182``); segmentation fault, twice
     - stopped
     -
     -
     -
     -
     -
     -
     -
   * - eco-6
     - repair on route-6 (``2c76cb2``): 4 swaps to SL for setup, 1 hold
       buffer, 1,995 nets rerouted (30 minutes); 1,413 nets and 178 clock
       nets changed their wires
     - +6.5 ps
     - +218.5 ps
     - 0
     - +4.1 ps core, +12.4 ps egress
     - 0
     - 0
     - 72,295
     - 12,443.2 um2
   * - signoff-5
     - ``signoff run`` on eco-6, SIGNOFF PASS (29 passed); own checks and
       the placement trial pass
     - +6.5 ps
     - +233.3 ps
     - 0
     - +4.1 ps core, +12.4 ps egress at FF; +14.4 ps core at TT
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - eco-6g
     - eco stage with held wiring on route-6 (before ``de91a1d``); the
       router stopped on the global routes of the held nets (DRT-0229)
     - stopped
     -
     -
     -
     -
     -
     -
     -
   * - eco-6p
     - as eco-6g with the held nets' global routes cleared; the router
       routed the open nets, then stopped with a segmentation fault while
       writing access points
     - stopped
     -
     -
     -
     -
     -
     -
     -
   * - eco-6h
     - eco stage of ``de91a1d`` on route-6, five threads: 4 swaps, 1 hold
       buffer, 73,526 nets held, 2 nets routed in 30 s; 0 other nets
       changed (10.5 minutes)
     - +5.1 ps
     - not read
     - 0
     - +4.2 ps
     - 0
     - 0 from the router
     - 72,295
     - not read
   * - eco-6f
     - eco-6h with one held net left without its wire after routing; the
       stage's guard failed, as it must
     - failed (by design)
     -
     -
     -
     -
     -
     -
     -
   * - eco-6w
     - eco-6h with the held metal of clock nets with a spacing rule
       widened (``5c1ffab``)
     - +5.1 ps
     - not read
     - 0
     - +4.2 ps
     - 0
     - 0 from the router
     - 72,295
     - not read
   * - synth-5, place-8
     - third closing run at ``276b04f``, ten threads: synthesis to legal
       placement
     -
     -
     -
     -
     - not routed
     - not routed
     - 68,526 after synthesis
     -
   * - cts-9
     - clock tree
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     -
     -
   * - grt-9
     - global routing
     - +2.1 ps
     - +189.5 ps
     - 0
     - +9.8 ps core, +12.4 ps egress
     - 0 (23.60%)
     - not routed
     - 72,294
     -
   * - route-7
     - detailed routing, 0 violations (37 minutes on ten threads)
     - -9.2 ps
     - not read
     - not read
     - -1.8 ps
     - 0
     - 0
     - 72,294
     -
   * - eco-7
     - eco stage with held wiring: 4 swaps, 1 hold buffer, 2 nets routed
       in 13 s, 0 of 73,526 other nets changed (4 minutes)
     - +5.1 ps
     - +232.4 ps
     - 0
     - +4.2 ps core, +12.4 ps egress
     - 0
     - 0
     - 72,295
     - 12,443.2 um2
   * - signoff-6
     - ``signoff run`` on eco-7, SIGNOFF PASS (29 passed); own checks and
       the placement trial pass
     - +5.1 ps
     - +232.4 ps
     - 0
     - +4.2 ps core, +12.4 ps egress at FF; +14.5 ps core at TT
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - se-1
     - ``a302232`` gpl with the scan enable's own tree (687 buffers, leaves of
       at most 40 pins), four threads: legal placement
     - +40.1 ps
     - +250.9 ps
     - 0
     - -0.8 ps
     - not routed
     - not routed
     - 67,144
     - 11,541.4 um2
   * - se-1, route
     - clock tree, global and detailed routing (0 violations); after the eco
       swaps +3.6 ps and 129 pins over 288 ps, worst 390.9 ps on the crossing
       FIFO's read select; the eco stage of that form stopped (RSZ-0074)
     - -7.4 ps
     - +211.2 ps
     - -23.1 ps
     - -12.8 ps
     - 0
     - 0
     - 72,556
     - 12,485.8 um2
   * - se-2
     - the tree and a fanout limit of 40 on every repair pass: legal
       placement (five threads)
     - -3.4 ps
     - +191.8 ps
     - -46.3 ps
     - -0.8 ps
     - not routed
     - not routed
     - 67,549
     - 11,578.8 um2
   * - se-2, grt
     - clock tree (-4.8 ps) and global routing
     - +1.7 ps
     - +127.8 ps
     - 0
     - +5.7 ps core, +12.4 ps egress
     - 0
     - not routed
     - 72,790
     - 12,501.3 um2
   * - se-2, eco
     - detailed routing (-8.5 ps, 0 violations, three threads), then the eco
       stage: 11 swaps, no wire changed, 0 pins over 288 ps, worst 287.9 ps;
       no sign-off
     - +3.5 ps
     - +160.6 ps
     - 0
     - +2.6 ps core, +11.6 ps egress
     - 0
     - 0 from the router
     - 72,790
     - not read
   * - thread trials
     - gpl, place, cts, grt and route of ``a302232``, and eco and finish of
       the release build, rerun on four threads from the ten-thread build's
       inputs: each wrote the same DEF (route 53 minutes on four threads)
     -
     -
     -
     -
     -
     -
     -
     -
   * - eco-t1
     - ``make eco-spacing-trial`` on route-7's database, two threads: trial
       buffers under an M4 clock wire (CTS_NDR_58), held clock metal widened;
       new wire 0.120 um from the clock wire (rule 0.048 um), 0 other nets
       changed
     - +13.0 ps
     - +217.6 ps
     - 0
     - +4.2 ps core, +12.4 ps egress
     - 0
     - 0 from the router
     - 72,297
     - not read
   * - eco-t2
     - eco-t1 with ``ECO_WIDEN_HELD=0``: new wire 0.024 um from the clock
       wire, the rule broken, as it must be
     - +13.0 ps
     - +217.6 ps
     - 0
     - +4.2 ps core, +12.4 ps egress
     - 0
     - 0 from the router
     - 72,297
     - not read
   * - synth-6, place-9
     - release 1.2 build at ``051cdd8``, plain ``make signoff`` in a clean
       clone (ten threads): synthesis to legal placement, equal to place-8
     - +40.1 ps
     - +250.9 ps
     - 0
     - -0.8 ps
     - not routed
     - not routed
     - 68,526 after synthesis; 66,985 placed
     - 11,515.4 um2
   * - cts-10
     - clock tree
     - +3.5 ps
     - +217.6 ps
     - 0
     - +4.6 ps core, +11.9 ps egress
     - not routed
     - not routed
     - 71,468
     - 12,357.7 um2
   * - grt-10
     - global routing
     - +2.1 ps
     - +189.5 ps
     - 0
     - +9.8 ps core, +12.4 ps egress
     - 0 (23.60%)
     - not routed
     - 72,294
     - 12,443.1 um2
   * - route-8
     - detailed routing, 0 violations (20.5 minutes)
     - -9.2 ps
     - +217.6 ps
     - not read
     - -1.8 ps
     - 0
     - 0
     - 72,294
     - 12,443.1 um2
   * - eco-8
     - eco stage: 5 swaps (3 for slew at the 10% margin), 1 hold buffer, 2
       nets routed in 11 s, 0 of 73,526 other nets changed; 45 pins left
       over 288 ps
     - +13.0 ps
     - +217.6 ps
     - 0
     - +4.2 ps core, +12.4 ps egress
     - 0
     - 0
     - 72,295
     - 12,443.2 um2
   * - signoff-7
     - ``signoff run`` on eco-8, SIGNOFF PASS (29 passed), worst slew
       298.6 ps at SS; own checks and the placement trial pass
     - +13.0 ps
     - +232.4 ps
     - 0
     - +4.2 ps core, +12.4 ps egress at FF; +14.5 ps core at TT
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - release-1.2
     - ``signoff run --release`` on the build of eco-8, SIGNOFF PASS (30
       passed, record check equal to signoff-7)
     - +13.0 ps
     - +232.4 ps
     - 0
     - +4.2 ps core, +12.4 ps egress at FF
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - sc-1
     - statistics-clear ECO on eco-8 (release 1.2), nets of the new cells
       open; stopped by hand with 18 router violations on M2
     -
     -
     -
     -
     -
     - 18 (router)
     - 72,519
     -
   * - sc-2
     - ECO with the nets over the new cells open (840); 7 router
       violations, second route in the session stopped on DRT-0218
     -
     -
     -
     -
     -
     - 7 (router)
     - 72,519
     -
   * - sc-3
     - ECO with the nets over or beside the new cells open (1,052); the
       same 7 violations, second route stopped on DRT-0053
     -
     -
     -
     -
     -
     - 7 (router)
     - 72,519
     -
   * - sc-4
     - ECO, a new session with the nets named by sc-3 open (1,056); routed,
       no swap needed, worst new-cell slew 261.1 ps
     - +13.0 ps
     -
     - 0
     - +5.3 ps
     - 0
     - 0 (router)
     - 72,519
     -
   * - signoff-sc-1
     - ``signoff run`` of the ECO configuration on sc-4: frozen, equiv,
       slack, electrical, goals pass; routing (12 corner-spacing pairs on
       M2 and M3) and DRC (3 M3.S.6 markers) fail
     - +13.0 ps
     -
     - 0
     -
     - 0
     - 12 pairs (sign-off routing), 3 (DRC)
     - 72,519
     -
   * - sc-5
     - ECO with the 31 nets of the sign-off's and sc-3's pairs open (1,068);
       the router's checker then found 5 pairs around the change
     -
     -
     -
     -
     -
     - 0 (router), 5 pairs (checker)
     - 72,519
     -
   * - sc-6
     - ECO in the release build of 1.3, two attempts; DEF byte-equal to sc-4
     - +13.0 ps
     -
     - 0
     - +5.3 ps
     - 0
     - 0 (router), 0 (in-session checker)
     - 72,519
     -
   * - signoff-8
     - ``signoff run`` of release 1.2's configuration in the release build
       of 1.3, SIGNOFF PASS (29 passed), figures equal to signoff-7
     - +13.0 ps
     - not read
     - 0
     - +4.2 ps core at FF
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - signoff-sc-2
     - ``signoff run`` of the ECO's configuration on sc-6, SIGNOFF FAIL (28
       passed): routing and DRC as signoff-sc-1; own checks pass
     - +13.0 ps
     - not read
     - 0
     - +5.3 ps core at FF, +14.5 ps at TT
     - 0
     - 12 pairs (routing), 3 (DRC); LVS passes
     - 72,519
     - 12,463.5 um2
   * - sc-6c
     - the router's checker in a session of its own on sc-6's routed
       database: 13 pairs between an open and a held net, the 12 of
       signoff-sc-2 and one more
     -
     -
     -
     -
     -
     - 13 pairs (checker)
     - 72,519
     -
   * - sc-7
     - ECO in the release build of 1.3 with the check in a session of its
       own: four attempts (13, 3, 0 pairs), 1,072 nets open, no swap
     - +13.0 ps
     -
     - 0
     - +4.9 ps
     - 0
     - 0 (router), 0 pairs (checker)
     - 72,519
     -
   * - signoff-9
     - ``signoff run`` of release 1.2's configuration in the release build
       of 1.3 (sc-7), SIGNOFF PASS (29 passed)
     - +13.0 ps
     - not read
     - 0
     - +4.2 ps core at FF
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - signoff-sc-3
     - ``signoff run`` of the ECO's configuration on sc-7, SIGNOFF FAIL (28
       passed): routing and DRC fail only on their pending rows, under
       which nothing failed
     - +13.0 ps
     - not read
     - 0
     - +4.9 ps core at FF
     - 0
     - 0 (routing), 0 (DRC)
     - 72,519
     - 12,463.5 um2
   * - signoff-10
     - ``signoff run`` of release 1.2's configuration, the second ``make
       signoff`` of the build with the pending list empty, SIGNOFF PASS
       (29 passed), figures equal to signoff-7
     - +13.0 ps
     - not read
     - 0
     - +4.2 ps core at FF
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - signoff-sc-4
     - ``signoff run`` of the ECO's configuration on sc-7, SIGNOFF PASS
       (30 passed); own checks, LEF compare and the placement trial pass
     - +13.0 ps
     - not read
     - 0
     - +4.9 ps core at FF, +14.5 ps at TT
     - 0
     - DRC and LVS pass
     - 72,519
     - 12,463.5 um2
   * - release-1.3
     - ``signoff run --release`` of the ECO's configuration on the build of
       sc-7, SIGNOFF PASS (31 passed, record check equal to signoff-sc-4)
     - +13.0 ps
     - not read
     - 0
     - +4.9 ps core at FF
     - 0
     - DRC and LVS pass
     - 72,519
     - 12,463.5 um2
   * - release-1.2b
     - ``signoff run --release`` of release 1.2's configuration on the
       build of sc-7, SIGNOFF PASS (30 passed, record check equal to
       signoff-7)
     - +13.0 ps
     - not read
     - 0
     - +4.2 ps core at FF
     - 0
     - DRC and LVS pass
     - 72,295
     - 12,443.2 um2
   * - synth-7, place-10
     - release 2.0, main build: synthesis to legal placement with the spare clusters and the fanout rule (563 nets)
     - +84.4 ps
     - +293.6 ps
     - 0
     - +3.7 ps
     - not routed
     - not routed
     - 69,052 after synthesis
     - not read
   * - cts-11
     - clock tree of release 1.2's flow on 2.0, spares joined after the skew rounds
     - -48.4 ps
     - +261.7 ps
     - -1,442.6 ps
     - -3.2 ps
     - not routed
     - not routed
     - not read
     - not read
   * - cts-12, grt-11, route-9, eco-9
     - hold buffers on macros moved to their loads; eco-9 left 2 clock-net slew misses
     - -5.3 ps (cts), +0.5 ps (grt), +16.6 ps (eco)
     - +151.6 ps (eco)
     - not read
     - +4.3 ps (eco)
     - 0
     - 0
     - not read
     - not read
   * - cts-13, grt-12, route-10, eco-10
     - skew rounds count chain buffers that drive registers as delayed; eco-10 left 11 slew misses up to 427.9 ps on one second-level clock net
     - -0.3 ps (cts), +3.3 ps (grt), +22.2 ps (eco)
     - not read
     - not read
     - +2.2 ps (eco)
     - 0
     - 0
     - not read
     - not read
   * - signoff-11
     - ``signoff run`` on eco-10: SIGNOFF FAIL (27 passed; clocks, electrical, record failed); own clock check 391.5 ps, 102.3 ps of skew at SS
     - +16.6 ps
     - not read
     - 0
     - +2.3 ps at FF
     - 0
     - DRC and LVS pass
     - not read
     - 12,866 um2
   * - cts-14, grt-13, route-11, eco-11
     - second-level clock nets split, far spares on a buffer of their own; clock check 348.4 ps, skew 84.1 ps at SS
     - +10.8 ps (cts), +2.0 ps (grt), +20.9 ps (eco)
     - +261.7 ps (cts)
     - 0 (eco)
     - +1.0 ps (eco)
     - 0
     - 0
     - 74,596
     - 12,726.5 um2
   * - cts-15
     - as cts-14 with the spare buffers before the skew rounds; target 374.5 ps, stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - ns-1 to ns-3
     - clock tree stage without spares (``SPARE_CELLS=0``) on the scripts of cts-12, cts-13 and cts-14
     - -5.2, -2.5, +11.3 ps
     - not read
     - not read
     - -2.7, -2.2, -4.3 ps
     - not routed
     - not routed
     - not read
     - not read
   * - cts-16, grt-14, route-12, eco-12
     - far spares' buffers above the last delay buffer of their leaf's chain; clock check 342.5 ps, 77.6 ps at SS
     - -1.2 ps (cts), -3.3 ps (grt), +31.9 ps (route, eco)
     - +261.7 ps (cts)
     - 0 (eco)
     - -4.6 ps (grt), +2.0 ps (eco)
     - 0 (24.16%)
     - 0
     - 74,654
     - 12,732.0 um2
   * - signoff-12
     - ``signoff run --record`` on eco-12: SIGNOFF PASS (30 passed); own checks pass
     - +8.3 ps
     - not read
     - 0
     - +2.0 ps at FF, +10.0 ps at TT
     - 0
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - rb-1 (signoff-13, release-2.0a)
     - release build of ``65b2ce7`` from an empty build and home: every stage repeats place-10 to eco-12; SIGNOFF PASS (29 passed, the lock check not applicable in the clone), the same ``runs/signoff.csv``; ``--release`` PASS (30 passed); ``make trial`` passes
     - +8.3 ps (sign-off), +31.9 ps (eco)
     - not read
     - 0
     - +2.0 ps at FF
     - 0 (24.16%)
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - synth-8, place-11, cts-17, grt-15, route-13, eco-13 (rb-2)
     - release build of ``cd30cba`` from an empty build and home, with 1,148 nets renamed before the route stage's extraction; up to global routing as rb-1
     - +8.3 ps (route, eco)
     - +135.0 ps (eco)
     - 0 (eco)
     - -7.4 ps (route), +2.0 ps (eco)
     - 0 (24.16%)
     - 0
     - 74,654
     - 12,732.0 um2
   * - signoff-14, release-2.0, drc-s1 to drc-s3
     - ``make signoff --record`` on rb-2: SIGNOFF PASS (29 passed), own checks pass; ``--release`` PASS (30 passed); drc on seeds 1, 2 and 3 passes; ``make trial`` passes and ``make trial-broken`` fails
     - +8.3 ps
     - not read
     - 0
     - +2.0 ps at FF, +10.0 ps at TT
     - 0
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - ef-1
     - error-flag ECO on the main build's release 2.0 database: six spares, the clear decode tapped at its root; 14 nets routed, 0 violations; the router's check first stopped on DRT-0415, then found 0
     - -9.8 ps (counter clear path)
     - not read
     - not read
     - +1.6 ps
     -
     - 0
     - 74,654
     - 12,732.0 um2
   * - ef-2, signoff-ef-1
     - decode copies tapped only with 100 ps of slack at their driver; 14 nets, 0 violations; sign-off of the ECO's configuration: 30 passed, equiv undecided on 117 registers, record not yet written
     - +8.3 ps
     - not read
     - 0
     - +1.6 ps at FF
     -
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - ef-3
     - the flop keeps the flag itself (eight spares); 16 nets, 0 violations, 0 in the router's check
     - +8.3 ps
     - not read
     - not read
     - +1.7 ps
     -
     - 0
     - 74,654
     - 12,732.0 um2
   * - synth-9, place-12, cts-18, grt-16, route-14, eco-14 (rb-3)
     - release build of release 2.0's stages at ``105750e`` from an empty build and home (stage hashes equal to the closing commit's); final netlist and DEF byte-equal to rb-2's
     - +8.3 ps (eco)
     - not read
     - 0
     - +2.0 ps (eco)
     - 0
     - 0
     - 74,654
     - 12,732.0 um2
   * - ef-4, signoff-15, signoff-ef-2
     - ``make signoff --record`` on rb-3 at ``33417c0``: release 2.0 SIGNOFF PASS (29 passed); the ECO with the bank 2 reset copy: SIGNOFF FAIL, rtl fails on ``u_egress.error_flag``, equiv undecided on 117 registers
     - +8.3 ps
     - not read
     - 0
     - +1.7 ps at FF
     - 0
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - ef-5, signoff-16, signoff-ef-3
     - ``make signoff --record`` on rb-3 at ``1e18db0``, the egress unit's own reset copy: release 2.0 SIGNOFF PASS (29 passed), own checks of both pass; the ECO's sign-off was killed by the kernel's out-of-memory handler beside three drc runs and rerun alone (``make error-flag-run``): SIGNOFF PASS (30 passed), equiv and rtl pass
     - +8.3 ps
     - not read
     - 0
     - +1.7 ps at FF
     - 0
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - release-2.0b, release-2.1, drc-ef-s1 to drc-ef-s3
     - ``--release`` of release 2.0's configuration on rb-3: SIGNOFF PASS (30 passed); ``--release`` of the ECO's: SIGNOFF PASS (31 passed); drc of the ECO's configuration on seeds 1, 2 and 3 passes; ``make error-flag-trial`` passes
     -
     -
     -
     -
     -
     - DRC 0 on every draw
     -
     -
   * - bench-2.0, bench-2.1
     - ``signoff run --only lock,design,bench`` of release 2.0's and release 2.1's configurations with the hot-group goal at 1.0 and the one-bank goal at 0.5: PASS (3 of 3 each); uniform 0.9965, hot group 1.0, one bank 0.5 in both
     -
     -
     -
     -
     -
     -
     -
     -
   * - synth-10, place-13, cts-19, grt-17, route-15, eco-15, ef-5 (rb-4)
     - build of releases 2.0 and 2.1 from an empty build folder on a new machine, stage scripts of ``9c6a2ce``; figures equal to rb-3's
     - +8.3 ps (eco), +8.3 ps (ECO)
     - not read
     - 0
     - +2.0 ps (eco), +1.7 ps (ECO)
     - 0
     - 0
     - 74,654
     - 12,732.0 um2
   * - fr-1
     - release 2.2's ECO on ef-5 at ``5168ed6``: one spare NAND2, 5 nets rerouted on M1 to M4, 0 router violations, 0 in the router's check of 4 tiles; 181.6 ps setup and 39.1 ps hold through the rerouted nets
     - +8.3 ps
     - not read
     - 0
     - +1.7 ps
     - 0
     - 0
     - 74,654
     - 12,732.0 um2
   * - signoff-17, signoff-ef-4, signoff-fr-1
     - ``make signoff --record`` parts on rb-4 with the scripts and configurations of ``5168ed6``, unchanged at ``db8ef44``: SIGNOFF PASS with 30, 31 and 31 passed; own checks of all three pass, the skew test passing on the copy and failing on release 2.1's RTL
     - +8.3 ps
     - not read
     - 0
     - +1.7 ps at FF
     - 0
     - DRC and LVS pass
     - 74,654
     - 12,732.0 um2
   * - ci-2.2
     - ``.ci/run`` in a clean clone of ``6b61b62`` with an empty home: passes in 1,427 s beside three ``--release`` runs, the skew test passing on release 2.2's copy and failing on release 2.1's RTL
     -
     -
     -
     -
     -
     -
     -
     -
   * - release-2.0c, release-2.1b, release-2.2, drc-fr-s1 to drc-fr-s3
     - ``--release`` on rb-4: release 2.0 SIGNOFF PASS (31 passed), release 2.2 SIGNOFF PASS (32 passed), record equal to ``runs/signoff.csv``; the first ``--release`` of release 2.1 was killed by the kernel's out-of-memory handler while CI and two other ``--release`` runs shared the machine, and its rerun (release-2.1b) gave SIGNOFF PASS (32 passed); drc of release 2.2's configuration on seeds 1, 2 and 3 passes; ``make fifo-reset-trial`` passes
     -
     -
     -
     -
     -
     - DRC 0 on every draw
     -
     -

From route-2 on, slack is read from the extraction of the routed wires, read
into each corner.

The records "Trial synthesis and the bank queue depth", "Placement on the
designed floorplan", "Testbench, coverage and mutants", "Clock tree: from the
stock tree to leaves", "Routing of the first pass", "Routing and the
first whole sign-off", "Scan chains in clock tree order", "Power grid for the
IR limit", "Third pass: clock leaves and the eco stage", "Core clock
insertion delay", "Feed array for the VSS drop", "SRAM-input hold and the
eco stage", "Frozen outline and CI through placement", "Hand-off views and
placement trial", "Closing run", "Release 1.0, first build", "Eco stage:
threshold-voltage swaps and pin joins", "Second closing run", "Release
1.0", "Eco stage: held wiring", "Third closing run", "Re-spin: release 2.0", "Eco stage: clock spacing
trial", "Scan enable: slew at the SE pins", "Release 1.2", "Statistics-clear ECO", "Error-flag ECO:
release 2.1" and "Crossing FIFO pointer clear: release 2.2" describe the runs that decided something.
