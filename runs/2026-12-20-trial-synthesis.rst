=========================================
Trial synthesis and the bank queue depth
=========================================

The first synthesis of the full RTL (run synth-1, ORFS Yosys at the SS corner,
LVT, RVT and SLVT allowed, Kogge-Stone adders from ABC's speed script) gave:

.. code-block:: text

   instances 68558 (macros 8), flip-flops 19605, clock gates 73
   area: cells 10180.5 um2, macros 11235.8 um2
     ingress      369.5 um2
     egress      4230.5 um2
     bank        5576.7 um2

``BANK_QUEUE_DEPTH`` was synthesized at 4, the smallest depth that the credit
loop allows. The design is already 43% above the planned 48,000 instances at
that depth, so the depth stays at 4 and the planned size is corrected to the
measured count. The ceiling of 96,000 cells holds.

The excess comes from the egress and the flip-flop count. The egress holds
8,900 flip-flops against a plan of about 5,000: four emission queues of four
241-bit entries with their arrival registers, the 256-bit response queue,
the stage register ahead of the crossing FIFO and the FIFO's own eight words.
Each bank holds about 2,400 flip-flops. ABC's delay script also maps with
small cells, about 49,000 logic cells for 10,180 um2, so the instance count
grows faster than the area. The cell area is 9% above the plan's 9,300 um2,
and the floorplan takes it from the netlist.

Nothing was left unchecked in this step beyond what the synthesis log shows.
