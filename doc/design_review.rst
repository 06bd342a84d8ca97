=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each reviewer worked
concrete cases through one kind of failure across the whole design: ordinary
operation, limits and errors and mode changes, and budgets. Every finding
below was shown with a failing case and the plan was fixed. A second review
of the plan added the last two rows.

Test names are the testbench runs (``+test=NAME``). Rows whose cover is a
sign-off check or a script that has not been run yet say so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A credit taken at t is usable again at t+4. With a bank queue of 2,
       a hot group runs at 0.5 to 0.67 records a cycle and one bank at 0.4,
       and the sizing rule could pick such a depth.
     - serious
     - Credit loop stated as four cycles. ``BANK_QUEUE_DEPTH`` accepted from
       4 to 8 only, and the planned size corrected instead.
     - ``hot`` (hot_rate), ``bank`` (bank_rate) at depth 4
   * - DR-2
     - A hot group resident with epoch 5 takes post-FLUSH records into the
       epoch-5 entry, which then leaves with the wrong records or never.
     - serious
     - S2 merges only into a valid entry of equal key and the current epoch.
       Otherwise the record installs and evicts the old entry with its own
       epoch, counted toward that epoch's FLUSH_DONE.
     - ``hot`` (FLUSH inside a hot stream), ``flush``
   * - DR-3
     - With full tables and emission queues, round robin grants the
       response queue while closed-epoch entries still wait, so FLUSH_DONE
       overtakes them.
     - serious
     - FLUSH_DONE enters arbitration only when every walk has ended and no
       emission queue holds a closed-epoch entry.
     - assertion in every run; ``flush`` with ``out_ready`` throttled
   * - DR-4
     - A hot stream keeps S3 writing every cycle, so a walker read never
       finds the port free and the walk never ends, or the records stop for
       the whole walk.
     - serious
     - S0 gives the walker at least one issue in every four cycles and holds
       the queue head until the port is free. Walk bound 1,032 cycles.
       Rate goals measured with no walk running.
     - ``hot`` and ``flush`` (FLUSH_DONE time against the bound)
   * - DR-5
     - With a two-flop reset synchronizer ``in_ready`` stays high for two or
       three edges after ``core_rst_n`` falls, and a beat is accepted while
       the core reset is already asserted.
     - serious
     - ``in_ready`` cleared from the synchronizer stage ahead of the one
       that resets the core. Beats taken in the latency window are
       discarded, as the interface specification states.
     - ``core_reset`` (assertion that no transfer completes in reset, and an
       access in the first cycle after reset)
   * - DR-6
     - One-way reset requests on the crossing FIFO let the read side pop
       words that the write side counts as dropped, miss a one-cycle pulse
       and leave the pointers apart, so stale words are sent twice. A
       pointer cleared at the reset edge reaches the other side through its
       own synchronizer, ahead of the request, so an idle FIFO shows a word
       to read and a stale or never-written word is sent.
     - serious
     - Request and acknowledge handshake, request stretched until
       acknowledged, drop count from the stopped pointers, each pointer
       cleared only while the other side holds its synchronizer in clear
       (the write pointer at the acknowledge, never at the reset edge), and
       neither side resumes until both have fallen.
     - ``core_reset``, ``egress_reset``, ``reset_stages`` (full FIFO,
       one-cycle pulses); ``make fifo-reset-skew`` (request delayed against
       the pointer, egress phase swept), which fails on release 2.1's RTL
   * - DR-7
     - With ``out_ready`` low, back-to-back STATS or unknown opcodes overrun
       the response queue.
     - serious
     - A credit counter for the response queue at ingress. FLUSH reserves
       its FLUSH_DONE credit when accepted.
     - ``config``
   * - DR-8
     - SRAM clock pins planned 40 ps early leave 40 ps for every other sink
       under an 80 ps skew, and at FF the offset shrinks while the 55 ps
       hold does not.
     - serious
     - No planned offset. SRAM clock pins balanced with the flip-flops, and
       SRAM hold closed at FF with delay cells in the channels.
     - insertion delay and skew script (passes on eco-8, core 332.3 ps and
       58.9 ps skew at SS), and hold at FF in sign-off timing (passes in run
       signoff-7, worst +4.2 ps). The SRAM inputs were missed by 13.0 ps on
       eco-2 in run signoff-3.
   * - DR-9
     - 8,000 um2 of cells leaves 0.058 um2 for each non-flop cell, so the
       240 x 160 um outline sits at 53%.
     - minor
     - Cells estimated at 9,300 um2 and the outline computed from the
       synthesized area.
     - floorplan script and the floorplan check in CI
   * - DR-10
     - The IR-drop limit was rounded the loose way (15.8 mV for 15.75).
     - minor
     - 2.5% of 0.63 V, 15.75 mV, held as ``ir_drop_pct = 2.5``.
     - sign-off ir check at SS (not run yet)
   * - DR-11
     - A valid bit behind a closed clock gate never sees the synchronous
       reset and replays an operation after it.
     - minor
     - Every gate enable is ORed with its domain's reset inside
       ``agg_clock_gate``.
     - ``reset_stages``, and the four-state reset simulation
       (``scripts/check_reset_x.sh``)
   * - DR-12
     - A hot group holding four emission credits until S3 drops to 0.75
       records a cycle when one earlier eviction waits in the queue.
     - minor
     - The unused emission credit is released at S2.
     - ``hot`` (hot rate after an eviction held by ``out_ready`` low)
   * - DR-13
     - A core reset alone with a beat offered and ``out_ready`` low. The
       egress side acknowledges the FIFO clear and drops ``out_valid``
       without a transfer, on a port whose domain is not in reset.
     - serious
     - On a core reset the output stage stops taking words from the FIFO
       but keeps the words it holds, with ``out_valid`` high and
       ``out_data`` stable until they are taken. Only an egress reset
       clears it.
     - ``core_reset`` (beat held at egress across a core reset)
   * - DR-14
     - FLUSH A's walk ends while its last groups wait behind ``out_ready``
       low. FLUSH B is accepted, advances the epoch and starts new walks, so
       FLUSH_DONE A follows and counts epoch-6 groups.
     - serious
     - A second FLUSH waits at ingress until the first FLUSH_DONE has left
       the response queue toward the crossing FIFO.
     - ``flush`` (second FLUSH while the first FLUSH_DONE is held)
   * - DR-15
     - The clock trunk under a double-width rule. The kit's width tables
       allow no double width on M4 to M7, and 0.048 um wires on M4 and M5
       left 54 rectangle-only violations that detailed routing could not
       clear (run route-1).
     - serious
     - The trunk takes double spacing at the minimum width.
     - Detailed routing of the next pass (route-2, no violation left by the
       router), and sign-off's routing check (passes on route-2 in run
       signoff-1)

Statistics-clear ECO
====================

The plan of the statistics-clear ECO (release 1.3) was reviewed in the same
way, by a reviewer who had no part in it and read the requirements, the
change's plan, the interface specification, the implementation plan and the
frozen RTL. The plan was fixed as below. The bench runs named here are
those of the ECO's copy, which carries the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Clear at the wrong edge. STATS_CLEAR leaves ingress at T, but the
       payload is built from the counters when egress writes the request
       (T+3). Clearing at T zeroes the counters before they are read, and
       100 records ahead of the request appear in no response. A clear flag
       carried from ingress would add registers.
     - serious
     - Read and clear at one edge, the one that writes the response into
       the response queue (request valid, kind STATS, opcode bit 0). Each
       counter's next value is that cycle's increment. No register is
       added, and the interface specification names the edge.
     - ``config`` (STATS_CLEAR after 100 records returns 100, the next
       STATS returns zero), ``random`` seeds 1 and 2 (sum identity checked at
       106 and 126 STATS_CLEAR responses), and sign-off's equivalence of
       the ECO against the copy's synthesis (passes in signoff-sc-4)
   * - ECO-2
     - Egress reset eats a STATS_CLEAR response held in the crossing FIFO
       with ``out_ready`` low. The counters have restarted, so its counts
       are gone from every later response.
     - serious
     - The specification states that such a response takes its counts with
       it and that the missing tag shows the loss. The identity holds over
       delivered and lost responses.
     - ``egress_reset`` (response held in the FIFO, egress reset, the next
       STATS shows only the 20 records after the clear edge and the 2
       counted drops)
   * - ECO-3
     - Only two events can meet the clear edge, because the barrier idles
       every bank and walk first. A test of each kind of event passes
       vacuously, and the clear-to-zero fault is caught only by a record
       right behind the request.
     - medium
     - The specification states which events can meet the clear edge (a
       record right behind STATS_CLEAR and dropped words).
     - ``config`` (12 trials of STATS_CLEAR with a record behind it and
       ``in_valid`` held high, counted in the next response), and
       ``egress_reset`` (release of the egress reset stepped from 5 core
       cycles before to 5 after the STATS_CLEAR beat, and its assertion
       from 12 before to 3 before, sums checked in every trial). The
       clear-to-zero fault of the ECO's configuration fails ``collide``,
       ``config``, ``egress_reset`` and both ``random`` runs, and sign-off's
       fault check sees it caught (signoff-sc-4).
   * - ECO-4
     - One clear net to 192 counter bits on lower metal repeats the 77-pin
       and 132-pin nets that read 309 and 391 ps, and the eco stage's swaps
       cannot fix wire-limited slew.
     - medium
     - The ECO script builds the distribution. A root buffer drives two
       buffers for each counter, each at the centre of at most 20 loads.
     - The ECO's slew report of every pin of the new cells against 288 ps
       (261.1 ps at worst, run sc-7), and sign-off's electrical check on the
       ECO (passes in signoff-sc-4)
   * - ECO-5
     - The final database is filled, so new cells and any repair buffers
       cannot be legalized.
     - low
     - Filler is removed first and placed again last by the finish stage's
       script, which repeats its check of unfilled sites.
     - The ECO stage's log (filler removed, new cells within 1.0 um of their
       targets) and the finish log of the ECO (every site filled, run sc-7), and
       sign-off's placement and frozen checks on the ECO (both pass in
       signoff-sc-4)

Lesser findings: new cases go inside the existing twelve runs, and the
random unknown opcode no longer draws 0x03. The ingress decode widens its
STATS compare, which in the netlist turns one XOR2 into a NAND2 and drops
one input of an OR4, rather than adding a compare on the pop of a
configuration beat, which feeds the worst core path after the clock tree.

Re-spin with spare cells
========================

The plan of the re-spin (release 2.0) was reviewed in the same way, by a
reviewer who had no part in it and read the requirements, the
implementation plan with its re-spin section, the flow scripts and the run
records. Nothing was run for the review. The plan was fixed as below. The
runs named here are those of the record "Re-spin: release 2.0".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - Spare flip-flops on the clock roots before the tree is built become
       one-sink leaves spread over the core, and the skew rounds delay
       every leaf toward the latest one. A spare can also become the
       nearest ungated leaf from which an SRAM clock is fed.
     - serious
     - Spare clock pins are off the tree while it is built, as the SRAM
       pins are, and join the nearest ungated leaf of their clock after
       the skew rounds. The runs showed that joining the leaf net alone is
       not enough: seven spares in the west band spread one leaf over
       131.6 um, and the clock check on eco-10 read 391.5 ps of insertion
       and 102.3 ps of skew at SS, the latest sinks being spares. A spare
       more than 15 um from a register of its leaf now takes a buffer of
       its own beside the leaf's buffer, fed from above the last delay
       buffer of the leaf's chain (24 of 51), and the second-level nets
       of the register trees are split where their far load lies over
       60 um away.
     - Clock-tree check (``make check-clock-tree``) at SS, TT and FF on the
       extraction of eco-12 (the views' SPEF of each corner) passes: core 342.5 ps and 77.6 ps at SS, 283.5 and 68.7 ps at TT, 254.7 and 66.2 ps at FF; sign-off's clocks check passes in signoff-12 and in signoff-14 of the release build, with the same figures. Leaf count and SRAM feeder leaves
       against the build without spares (ns-3, ``SPARE_CELLS=0``) by the
       clock tree stage's log and ``make clock-paths``: 925 leaves from
       the tree in both (cts-16 adds 24 spare clock buffers), the same
       feeder leaves for all eight SRAMs, and a final skew target of
       358.4 against 357.2 ps.
   * - RS-2
     - A spare flip-flop on no chain breaks the floorplan rules and the
       scan shift check, or breaks a chain when it is stitched with its
       scan enable tied low.
     - serious
     - Each spare flop is stitched into a chain of its own domain, scan
       enable on ``scan_en``, data pin tied low.
     - The floorplan rules (``make check``, in CI) and the scan shift
       simulation of all 12 chains pass (19,662 flops, chains of 1,638 and
       1,639); shift-mode hold at FF in sign-off (+2.0 ps, signoff-12 and signoff-14); the spare
       check's item 5 requires every spare flop on a chain of its clock.
   * - RS-3
     - Slew fixed on nets picked by name moves the worst slew to another
       leaf, and the eco stage cannot split a routed net.
     - serious
     - Nets are picked by rule after each repair pass (more than 40
       loads, or an estimated load slew above 265 ps), with split trees for
       slack-rich nets, and global routing fails while one remains
       (``flow/fanout.tcl``).
     - The rule fixed 563 nets at placement, 0 at the clock tree and 3 to
       5 at global routing, and every global routing stage passed its
       check. After the eco stage, 0 pins over 288 ps at SS and FF on sign-off's extraction: 287.3 ps at SS and 232.5 ps at FF at worst (signoff-12 and signoff-14).
   * - RS-4
     - The west band beside the macro row is left uncovered by the grid,
       so the ingress cells there lie 42 um or more from a cluster.
     - medium
     - Clusters are added by rule where the grid leaves rows uncovered:
       three in the west band, two in each channel, four in the
       egress-clock strip.
     - The spare check's item 6 measures each standard cell's distance to
       the nearest cluster box and fails above 30 um: 27.65 um at worst on
       the final databases of eco-10 and eco-12. ``make
       check-spares-broken`` sees it fail on a copy without a cluster and
       on one with a spare output connected.

Lesser findings, taken into the plan: names carry an index; the recipe has
an HB delay cell (17 cells); the spare check takes its counts from the
creating script; dont_touch is set after the supplies are connected; spare
gates are fixed after the first legalization; four clusters with
``egress_clk`` flip-flops in the egress-clock strip; the clear-to-zero fault
is in the main configuration; and 2.0's synthesis equals the netlist of
release 1.3's patched copy once the source-path attributes, which name the
copy's folder, are taken out (440,651 lines, compared after the build of
both at ``51e24a5`` and at the re-spin's commit).

Metal-only ECO on the spares
============================

The plan of the error-flag ECO (release 2.1) was reviewed in the same way,
by a reviewer who had no part in it and read the requirements, the
implementation plan with its ECO section, release 2.0's RTL, interface
specification, spare and eco scripts and run records. Nothing was run for
the review, and no functional fault was found in the flag's edges at
STATS_CLEAR, at either reset alone or in the first cycle after each reset.
The plan was fixed as below. The runs named here are those of the record
"Error-flag ECO: release 2.1".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EF-1
     - The spare protection sets dont_touch on every tie net as well as
       the gates, so the first disconnect of a spare input from its tie
       net stops with OpenDB's dont_touch error.
     - medium
     - The script lifts dont_touch on the used spares and on the
       cluster's tie net for the disconnects, and sets it again on the
       tie net, so the spares left over keep the rules of release 2.0.
     - The ECO stage's log (``dont_touch lifted on 8 spares and on
       spare_5_0_tie_low``). The spare check on the ECO's database with
       the script's list (item 7) passes, and items 3 and 4 hold the nine
       unused spares of the cluster to their tie net with dont_touch. ``make check-spares-used-broken`` sees it fail on two
       copies with an unlisted gate of the cluster connected.
   * - EF-2
     - Opening a net destroys its whole wire, so a tapped net with a V4
       via or an M5 run, rerouted on M2 to M4, loses those shapes, and a
       neighbour opened for a spacing pair does the same.
     - serious
     - A net is tapped only where its wire lies on M1 to M4 alone, and
       the script stops before routing if an open net, or a held net that
       a violation names, has a shape on M5 to M7 or V4 to V6. One net
       could not meet the rule. The four queue entries' bit 16 is one net
       with an M6 run, so its driver is rewired instead, and the driver's
       opcode input loses one V4 via and its M5 landing. ``[frozen]``
       excepts that net by name, with the reason.
     - ``[frozen]`` with layers M5 to M7 and V4 to V6 passes in the ECO's
       sign-off, with one change allowed on M5 and on V4, both on
       ``u_egress._0110_``. ``make error-flag-tap-trial`` sees the stop
       fire on a tap of the bit-16 net (M5 and M6).
   * - EF-3
     - The earlier eco stages open every net of a changed cell, so the
       spare flip-flop's clock leaf is rerouted on M2 to M4, loses its
       clock metal on M5 to M7 and moves every register on it.
     - medium
     - The open list is built from the rewired pins only, and the script
       stops if an open net reaches a clock or scan-enable pin.
     - ``[frozen]`` clock_tree and layers pass in the ECO's sign-off. The
       clock-tree check on the ECO's extraction at SS, TT and FF passes.

Lesser findings, taken into the plan: the clock-tree check runs again on the
ECO's extraction; no threshold-voltage swap is made, since it changes the
implant layers (the ECO has none); the HB4xp67 would go ahead of the gate
that drives the word bit, and was not needed, since hold through the open
nets reads 25.6 ps at FF; the reset is a buffered copy of the egress unit's
own ``core_rst[5]``, found from the reset of the request registers, never
``fifo_write_rst`` (``core_rst[6]``) or an egress reset (the first rule
took any copy, and took bank 2's, which sign-off's rtl check caught); new nets take
names that no instance has, and the script stops otherwise; the
specification states that a dropped STATS_CLEAR response takes the flag with
it; and the script confirms the decodes' polarities on release 2.0's netlist
by their truth tables before it picks the cluster. The mapping takes both
INVx2 of the cluster.
