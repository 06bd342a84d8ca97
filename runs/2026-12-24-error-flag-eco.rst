==============================
Error-flag ECO: release 2.1
==============================

Release 2.1 adds the error flag (interface specification, section "Error
flag") to release 2.0's final database as a metal-only ECO on the spares of
cluster 5_0. The RTL and specification change is ``eco/error_flag/design.patch``,
the model, testbench and test cases ``bench.patch``, both applied to a copy
under ``build``. The ECO script ``eco/error_flag/eco.tcl`` edits and routes,
``flow/eco_check.tcl`` checks the layout around the open nets in a session of
its own, and ``eco/error_flag/timing.tcl`` extracts and times the result.
Runs ef-1 to ef-3 were made on the main build of release 2.0 (the database
of eco-13's stages), and ef-4 and ef-5 in the release build rb-3, all at ten
threads.

Netlist change
==============

The decodes were read from release 2.0's netlist before the mapping was
written. The four response queue entries take bit 16 from one net,
``u_egress/request_payload[0]``, driven by a NOR2 of the inverted opcode bit 0
and the inverted ERROR decode. That net runs on M6 from the request
registers to the entries, so the mapping of the plan, with a new gate on the
entries' D pins and the NOR2 left unloaded, would have removed M5 and M6
shapes and V4 and V5 vias. The NOR2 is kept as the output's inverter instead,
and takes the inverted new bit on both inputs. Its opcode input loses one V4
via and its M5 landing when that net is laid again without the pin. The stop
for upper metal fires on the plan's mapping (``make error-flag-tap-trial``)::

   FLOW-ERROR: the open net u_egress/request_payload\[0\] has metal on M5 M6 V4 V5, which the ECO must not change

The script finds every decode by its truth table over the five request
registers, and checks the rewired netlist over all 128 assignments of those
registers, the flag and the reset::

   error flag: bit 16 is driven by u_egress/_1893_ (NOR2x1_ASAP7_75t_R) on u_egress/request_payload\[0\], layers M3 M4 M5 M2 M6 V2 V3 V4 V5 M1 V1
   error flag: core_clk cluster 5_0, 6.2 um from the decodes
   error flag: u_egress/_0110_ loses its metal on M5 V4, the input of the bit-16 gate that the change takes
   error flag: bit 16 and the flag's next state evaluate as planned over all 128 assignments
   error flag: 8 spares used: spare_5_0_NOR2x1_0 spare_5_0_NOR2x1_1 spare_5_0_NAND2x1_0 spare_5_0_OAI21x1_0 spare_5_0_INVx2_1 spare_5_0_SDFHx1_0 spare_5_0_INVx2_0 spare_5_0_AOI22x1_0

The first mapping (ef-1 and ef-2) kept the inverted flag in the flop, so
that its QN was the flag, with six spares. Sign-off's equivalence check
compares the final netlist with the copy's synthesis from equal start
states, where that flop starts at a flag of 1 and the RTL's register at 0.
On ef-2 it left 117 registers undecided (the zero bits 243 to 255 of the
crossing FIFO's words and the output stage's spare word) and failed, while
the check against the RTL passed. ef-3 keeps the flag itself in the flop,
with a NAND2 of joined inputs on QN and an inverter ahead of D, eight spares
in all.

Taps and timing
===============

ef-1 took each decode from the copy with the least wire to lay again. For
the clear it took the root net ``u_egress/stats_clear``, driven by an AND3x1
with 43.1 ps of setup slack at SS. The new load and the rerouted wire raised
that net's slew to 165.1 ps and the AND3's delay to 111.2 ps, and the clear
path to the counters ended at -9.8 ps (``u_egress/request_kind[2]`` to
``u_egress/u_stats/installed[18]``). A decode copy is now taken only with
100 ps of setup slack at its driver, the one with the most slack if none has
it. ef-2 then took the buffered clear copy ``u_egress/u_stats/net4329`` (68.8
ps, the most of the three) and the buffered STATS copy
``u_egress/net4845_fanout1_net`` (222.7 ps), and left the worst setup path of
release 2.0 as it was.

The router's check in its own session first stopped on every tile with
DRT-0415 (``Net core_clk already has routes``). The routing layers are kept
in the database, and the ECO's range of M2 to M4 put the held clock nets
above the top layer. The script now restores release 2.0's range before it
writes the database.

.. list-table::
   :header-rows: 1

   * - Run
     - Open nets
     - Routing
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Through the open nets
   * - ef-1
     - 14 (5 new)
     - 0 violations, 31 s; the check first stopped on DRT-0415, then found 0 in 9 tiles
     - -9.8 ps
     - +1.6 ps
     - -9.8 ps setup, +25.6 ps hold
   * - ef-2
     - 14 (5 new)
     - 0 violations, 0 in the check of 12 tiles; 75,108 other nets unchanged
     - +8.3 ps
     - +1.6 ps
     - +40.1 ps setup, +25.6 ps hold, worst slew 212.1 ps
   * - ef-3
     - 16 (7 new)
     - 0 violations, 0 in the check of 12 tiles; 75,106 other nets unchanged
     - +8.3 ps
     - +1.7 ps
     - +40.1 ps setup, +25.6 ps hold, worst slew 212.2 ps

Hold before routing, with release 2.0's parasitics and no wire on the new
nets, read 38.5 ps on the new paths in ef-3, so the cluster's HB4xp67 was not used.
The worst hold path of the design moved from +2.0 to +1.7 ps at FF on a path
that no open net touches (``u_egress/request_epoch[10]`` to a response queue
entry). The finish stage placed no filler and renamed no net.

Release build
=============

rb-3 is a clone with an empty build and home. Release 2.0's stages (synth-9,
place-12, cts-18, grt-16, route-14, eco-14) were built at ``105750e`` with
``make finish gds views``, whose stage hashes equal those of the closing
commit, since no later commit changes a file that they read. Their final
netlist and DEF are byte-equal to rb-2's. The clone then moved to the
closing commits, where ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=5
SIGNOFF_JOBS=8`` found those stages current, and made the copy, the ECO, its
views and both sign-offs with the own checks. The first such run at
``33417c0`` (ECO ef-4, the bank 2 reset copy) gave SIGNOFF PASS for release
2.0 (signoff-15) and SIGNOFF FAIL for the ECO (signoff-ef-2: rtl failed,
equiv undecided), as described above. The second, at ``1e18db0`` (ef-5),
gave SIGNOFF PASS for release 2.0 again (signoff-16, 29 passed, its figures
equal to signoff-14's) and passed the own checks of both. Its sign-off of the
ECO was killed by the kernel's out-of-memory handler (9.4 GB resident) while
three drc runs of the ECO's configuration shared the machine, so ``make
error-flag-run SIGNOFF_ARGS=--record`` ran it again alone on the same build::

   PASS  equiv        6 of 6 items passed, 282 s
   PASS  rtl          7 of 7 items passed, 1163 s
   SIGNOFF PASS agg_combiner_error_flag: 30 passed; not applicable: lock, antenna, levels, record

``--release`` gave SIGNOFF PASS for release 2.0's configuration
(release-2.0b, 30 passed) and SIGNOFF PASS for the ECO's (release-2.1, 31 passed, the record check equal to ``runs/signoff.csv``). The
drc group of the ECO's configuration passed on ``--seed`` 1, 2 and 3 with 0
violations on each draw (drc-ef-s1 to drc-ef-s3). ``make error-flag-trial``
passed on the ECO's views: late arcs within 0.2 to 0.5 ps of the netlist,
early arcs 1.2 to 1.6 ps before it, setup and hold arcs equal. The ECO's own
checks passed, the spare check with 8 used spares on 24 connections among
them, and its broken copies failed as they must.

.. list-table:: Release 2.0 against release 2.1 (rb-2, signoff-14 against rb-3, signoff-ef-3)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup WNS at SS
     - +8.3 ps
     - +8.3 ps
   * - hold WNS at FF, TT, SS
     - +2.0, +10.0, +22.2 ps
     - +1.7, +10.0, +22.2 ps
   * - worst slew at SS, FF
     - 287.3, 232.5 ps
     - 287.3, 232.5 ps
   * - core insertion and skew at SS
     - 342.5, 77.6 ps
     - 342.5, 77.6 ps
   * - IR drop VDD, VSS
     - 1.94%, 1.67%
     - 1.94%, 1.67%
   * - power at SS (estimate)
     - 71.7 mW
     - 71.7 mW
   * - cells, area
     - 74,654, 12,732.0 um2
     - 74,654, 12,732.0 um2
   * - spares in use
     - 0 of 867
     - 8 of 867
   * - nets rerouted
     -
     - 16 (7 new)
   * - masks changed against release 2.0
     -
     - M1 to M4, V1 to V3; M5 and V4 by one deletion

Not checked: the ECO's views were timed by ``make error-flag-trial`` only,
and no chip-level run read them. The crossed equivalence runs used
configurations that are not committed.

Masks
=====

``make mask-table`` compared the GDS streams of release 2.0 (eco-14) and of
ef-5 in the release build layer by layer. Nine of 38 layers change: M1 to M4 and V1 to V3 by the new
wires, and M5 and V4 by the deletion on the NOR2's opcode input (three M5
shapes and two V4 vias, 0.008 and 0.001 um2). M6, M7, V5, V6, the base
layers and the implants are unchanged.

Equivalence and the reset copy
==============================

Sign-off's equivalence check compares the final netlist with the copy's
synthesis register by register. On ef-2 and ef-3 it left 117 registers
undecided, bits 243 to 255 of the crossing FIFO's eight words and of the
output stage's spare word::

   ERROR equiv        5 of 6 items passed, 195 s
           error registers: 117 of 19846 registers' next states are undecided: u_egress.u_cdc_fifo.g_entry[0].word[243], ...

Crossed runs of the same check, with configurations made for them and not
committed, decided every register when one side was release 2.0's: the
ECO's netlist against release 2.0's synthesis, and release 2.0's netlist
against the copy's synthesis, differed only in bit 16 of the four response
queue entries. Giving the copy's tie cell the final netlist's instance name
changed nothing. The item was first written down as a fault of the tool,
and that was wrong.

The cause showed in the release build (rb-3). There sign-off's rtl check,
which had passed on ef-2, paired the spare flop with ``u_egress.error_flag``
and failed it (signoff-ef-2)::

   FAIL  rtl          5 of 6 items passed, 2192 s
           fail registers: 1 of 19803 registers' next states differ from the RTL: u_egress.error_flag

The reset synchronizer drives seven copies of the core reset, each from a
register of its own, and the RTL resets the flag with the egress unit's
copy, ``core_rst[5]``. The script had taken a buffered copy of
``core_rst[3]``, the bank 2 copy, which is equal in operation but is another
register to a register-by-register check. The script now takes only copies
of the reset that reaches ``u_egress/request_valid``, and found
``u_egress/net5735``, a copy of ``core_rst[5]``. The rule also keeps
``core_rst[6]`` (``fifo_write_rst``) out, which the plan forbids and the
first rule had allowed. With it the equiv check passed with 6 of 6 items in
a try run on the main build and in the release build's sign-off of ef-5
(signoff-ef-3), and the rtl check passed there too. The pending list is empty
again.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset tap
     - equiv
     - rtl
   * - ef-2 (signoff-ef-1)
     - copy of ``core_rst[3]``, flag inverted in the flop
     - 117 undecided
     - passes (the flop had no partner)
   * - ef-4 (signoff-ef-2)
     - copy of ``core_rst[3]``, flag kept in the flop
     - 117 undecided
     - fails on ``u_egress.error_flag``
   * - ef-5 (signoff-ef-3)
     - copy of ``core_rst[5]``
     - passes, 6 of 6
     - passes, 7 of 7 (signoff-ef-3)
