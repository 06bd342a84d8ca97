====
Runs
====

Each row is one run of the flow from a clean build folder, eight threads.
Setup slack is at SS with estimated parasitics and ideal clocks, hold at FF.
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

The records "Trial synthesis and the bank queue depth", "Placement on the
designed floorplan" and "Testbench, coverage and mutants" describe the runs
that decided something.
