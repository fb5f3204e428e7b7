Run 02: placement at SLOTS = 12 with shared ties and stitched chains
====================================================================

This run (commit 8c13e76) took the design at SLOTS = 12 through the reworked floorplan and placement: the die is now held to 4:1 itself, the seed pins count from the die's west edge, tie cells are shared by up to 8 loads, and the scan chains are stitched after the first global placement. It is the placement that CI rebuilds.

.. image:: 02_placement_slots12.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (SLOTS 16)
     - Run 02 (SLOTS 12)
   * - Synthesized cells
     - 43,230
     - 40,265
   * - Tie cells at floorplan
     - 8,725
     - 1,053
   * - Utilization at floorplan
     - 49.1%
     - 46.4%
   * - Die (um)
     - 3,180.48 x 812.70 (3.91:1)
     - 3,130.1 x 782.5 (4.00:1)
   * - Placed standard cells
     - 51,021
     - 47,693
   * - WNS / TNS (ns)
     - -0.209 / -0.446
     - -0.402 / -0.834
   * - Worst WD slack (ns)
     - 
     - 1.396
   * - Scan chains
     - not stitched
     - 16, 2 of 269 flops (link_clk), 14 of 467 or 468 (core_clk)

Worst endpoints at the slow corner::

    u_finder.map_near[347]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.53    7.93   -0.40 (VIOLATED)
    u_finder.credit_used[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   7.73    7.95   -0.23 (VIOLATED)
    u_finder.map_far[97]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)      7.68    7.82   -0.14 (VIOLATED)
    u_finder.credit_used[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   7.72    7.76   -0.04 (VIOLATED)

Diagnosis
---------

The worst path runs from an occupancy map bit through the pending-bin mask and the 512-bit first-set search to the pass-start decision, which is the load enable of all 1,536 map flops: 23 logic levels, 26 cells, with the map flops spread over the finder's area. The same cone ends in the output-queue credit counter (33 levels) and the next-visit register. The slack moved by about 0.4 ns between two placements with different tie grouping, so the path sits at the edge and placement noise decides it.

The WNS is inside the 5% of the period that placement is allowed (-0.42 ns), but with no margin. The fix is in the RTL: the search result is to be registered one cycle ahead, so that neither the map load enable nor the credit count depends on the search in the same cycle.

The placement still splits some shared ties again (2,689 tie cells after placement), mostly one for each SRAM test pin. The 0.75 ns of extra setup uncertainty that the layout constraints put on the state write data registers left every such endpoint at least 1.396 ns of slack under the sign-off constraints.

Not checked in this run: clock tree, hold, routing.
