Run 01: first placement of the full design
==========================================

The first full run took the complete RTL at SLOTS = 16 (commit eb0a108) through synthesis, floorplan, scan swap, power grid and timing-driven placement. It decided that the floorplan and the flow work at full size and showed where the RTL is slow.

.. image:: 01_first_placement.png

Results
-------

- 43,230 cells from synthesis, 51,021 after placement (8,725 tie cells from the floorplan's tie repair, most of them on the reset pins of flops that have no reset).
- Core 3,160.32 x 790.02 um at 46% from the scan-counted area, die 3,180.48 x 812.70 um.
- Placement overflow 0.098, no slew, capacitance or fanout violations.

Worst setup endpoints at the slow corner (ideal clocks, estimated wires)::

    u_finder.credit_used[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.74    7.94   -0.21 (VIOLATED)
    u_finder.s0_bin[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)           7.58    7.70   -0.12 (VIOLATED)
    u_finder.credit_used[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.72    7.83   -0.12 (VIOLATED)
    u_finder.credit_used[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.73    7.68    0.05 (MET)

The worst path starts at an occupancy map bit, goes through the next-visit search and ends at the finder's output-queue credit counter. Two gates on it drive long wires (82 fF and 59 fF, over 1 ns each), because the map bits are spread over the finder's area.

Diagnosis and what followed
---------------------------

- The misses are within the 5% of the period that placement is allowed, and the flow does no setup repair before the clock tree.
- The floorplan check, run afterwards on this layout, found the die aspect at 3.91 (the core was sized at 4.00 and the die margins lower it), and the north seed pins reaching 260 um from the die's west edge, past the 250 um window. Both go into the next floorplan.
- The tie cells cost about 47,000 um2 and 2.7 points of utilization at floorplan (49.1% measured against 46%). Sharing each tie among up to 8 pins is the next change.
- SLOTS was then set to 12 (run 00).

Not checked in this run: scan chains (not stitched yet), hold (no clock tree), routing.
