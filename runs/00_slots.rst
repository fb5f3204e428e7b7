Run 00: choosing SLOTS
======================

The whole RTL was synthesized at SLOTS = 12, 16 and 20 with the project's synthesis script (registers kept, slow corner, technology LEF for wires), each with the parameter set on the top. The figures come from each run's area report.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Buffers
     - Flops
     - Cell area (um2)
     - With scan flops (um2)
   * - 12
     - 40,265
     - 1,728
     - 7,083
     - 643,875
     - 746,653
   * - 16
     - 43,230
     - 1,998
     - 7,547
     - 692,998
     - 802,519
   * - 20
     - 46,624
     - 2,218
     - 8,075
     - 743,467
     - 860,648

A slot costs about 740 cells, so the planned 32,000 cells would need fewer than the 12 slots that the requirements accept. We set SLOTS = 12, the legal value nearest the estimate, and left the design as it is. The cluster finder alone synthesizes to about 18,000 cells in a unit run (its three 512-bit occupancy maps are 1,536 flops), and it was not in the plan's estimate at that size. The locked limits give the size check a planned figure of 64,000 cells, which is twice the requirements' estimate. We keep the requirements' figure as the estimate that SLOTS was set against.
