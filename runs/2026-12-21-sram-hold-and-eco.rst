=================================
SRAM-input hold and the eco stage
=================================

Sign-off on the fourth pass (signoff-3 on eco-2) read hold at FF of -13.0 ps
on four SRAM data inputs, worst at ``g_bank[2].u_bank/u_count_ram/u_macro``
``wd_in[60]``. The eco stage of that pass had repaired hold to +8.0 ps on
the extraction of route-4, then removed every wire and routed the whole
design again, which moved the clock wires as well.

Two causes are taken apart here: global routing passed SRAM inputs that
detailed routing then missed, and the eco stage was a second routing run,
not an edit.

Hold margin at global routing
=============================

Hold slack at every SRAM input was read at FF on the database of grt-5
(global-route parasitics) and of route-4 (extracted), in one session each.
Over the 128 inputs that grt-5 left within 20 ps of the limit, route-4 read
them worse by:

.. list-table::
   :header-rows: 1

   * - Statistic
     - Route-4 less grt-5
   * - median
     - -6.6 ps
   * - 95th percentile
     - -15.5 ps
   * - worst
     - -18.5 ps

All 20 inputs that failed at route-4 had passed grt-5 at +10.0 to +29.3 ps.
The global routing stage now repairs hold with 28 ps of hold uncertainty on
the SRAM clock pins instead of 8 ps, on top of its 10 ps margin, and takes
the extra uncertainty off afterwards. On the tree of cts-4 (run grt-6) the
repair met 632 endpoints with 345 buffers, and the SRAM inputs left global
routing at +30.0 ps or more::

   g_bank[0].u_bank/u_count_ram/u_macro/wd_in[26] (fakeram_256x128)  372.1  346.5  -25.6 (VIOLATED)
   ... repair_timing -hold ...
   g_bank[2].u_bank/u_key_sum_ram/u_macro/wd_in[102] (fakeram_256x128)  303.3  333.3   30.0 (MET)

Eco stage
=========

The stage now reads the extraction of the routed database, repairs setup by
sizing alone and hold with an 8 ps margin, legalizes the new and resized
cells among the others, takes the wires off the nets of those cells only,
and runs the router on the routed database. The clock nets keep their
wires, and the stage counts the clock nets whose wires changed.

On the database of route-4 (run eco-3, three sizings and 81 hold buffers
repairing setup to +4.3 ps and hold to +8.0 ps, 169 nets without wires), the
router stopped after ten minutes::

   [ERROR DRT-1231] Pin g_bank\[1\].u_bank/u_pipe/count_write_data\[90\]$_SDFF_PP0_/SE does not have access point

The pin belongs to a net that the edits did not touch. Running the router
once more in the same session took the violations from 334 to 12,301 in its
first iteration, and a site of padding around the new cells did not stop the
error. The stage was changed to write such pins down, fail, and repeat in a
new attempt that also takes the wires off their nets. The second attempt of
eco-3 passed that pin and stopped on another in the third iteration, a scan
input of ``g_bank[3].u_bank/u_queue/occupancy[2]``. The closing run's first
attempt stopped the same way on a scan enable pin of
``g_bank[0].u_bank/u_queue/g_entry[3].data[39]``.

The stage then also took the wires off every signal net whose pins span a
new or resized cell, widened by 2 um (3,607 nets in the closing run, and
13,531 of 74,708 nets for the 85 cells of eco-2), on the view that the
router computes pin access only for the nets that it routes and its later
iterations rip up others nearby. The closing run's first attempt with it
stopped on the same scan enable pin as before, and its second, with that
pin's net taken off, on the scan input of ``occupancy[2]`` that eco-3 had
met. The third attempt of eco-3 stopped on a scan input of
``g_bank[1].u_bank/u_queue/g_entry[0].data[19]``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets without wires
     - Stopped on (DRT-1231)
   * - eco-3, 1
     - 169
     - ``g_bank[1]...count_write_data[90]`` SE, iteration 0
   * - eco-3, same session again
     - 170
     - 12,301 violations in iteration 0, stopped by hand
   * - eco-3, padding of a site
     - 169
     - the same pin, iteration 0
   * - eco-3, 2
     - 170
     - ``g_bank[3]...occupancy[2]`` SI, iteration 2
   * - eco-3, 3
     - 171
     - ``g_bank[1]...g_entry[0].data[19]`` SI
   * - closing run, 1
     - 3,645 (spanning nets included)
     - ``g_bank[0]...g_entry[3].data[39]`` SE, iteration 0
   * - closing run, 2
     - 3,646
     - ``g_bank[3]...occupancy[2]`` SI, iteration 2

Each attempt cost 20 to 60 minutes, and each found a new pin. The stage now
takes every wire off after the repair and routes the design again along the
guides of the routed database, of which only the changed cells' nets get new
ones, so each net follows the path it had. This does not meet the aim that
every net but the changed ones keeps its wires, and it stays open.

Result
======

The closing run's global routing (grt-7) left the SRAM inputs at +30.0 ps,
and routing (route-5) missed hold only at ``scan_in[7]`` into the first flop
of its chain, by 4.8 ps. The eco stage (eco-4) inserted 19 hold buffers
(repair to +8.4 ps) and rerouted every net along the kept guides without a
violation. Hold in sign-off (signoff-4) passes in both modes at every
corner, worst +7.8 ps at FF, and no SRAM input is among the worst paths.
Every clock net's wires changed, so keeping the clock wires stays open.

