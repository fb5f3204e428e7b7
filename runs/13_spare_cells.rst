Run 13: spare cells and the association tree
============================================

Release 1.2 puts spare cells into the base, so that a change that comes after the base layers are fixed can be made with metal alone, and gives the association unit's region smaller clock leaves, so that the second change's registers join leaves where their logic puts them. The trial layouts below were built in build/sp1 from the release 1.1 flow with each change in turn and judged at global route or with ``signoff run --only slack,clocks,electrical,power``. The figures of the kept form are those of run 16's record run, built from commit 1b4c158; run 15's (commit b3dc9be) are kept where the text says so.

.. image:: 13_spare_cells.png

The picture (``build/rel12/final/spares.png``, run 16) shows the spare groups in red on the routed base, with the macros and the other cells in grey.

Spares
------

The groups follow the specification's spare plan. A greedy cover on a 10 um grid puts a group where it reaches the most association, result unit and trailer path registers that no group serves yet, leaving out the macros with a halo, the sort channel and the global-route hot spot at the channel's east opening. How far a group may reach decides the count:

.. list-table::
   :header-rows: 1

   * - Reach at placement
     - Groups
     - Spare area (no tie cells)
   * - 45 um, Manhattan
     - 78
     - 21,062 um2 (2.4%)
   * - 48 um, stray registers to 58 um
     - 46
     - 10,767 um2
   * - 50 um, stray registers to 60 um
     - 41
     - 9,615 um2 (1.1%)
   * - 50 um, stray registers to 54 um, with the channel groups
     - 47
     - 12,514 um2 with the tie cells
   * - 50 um, no stray registers, with the channel groups (run 15)
     - 49
     - 13,033 um2 with the tie cells
   * - The same, each channel group with 4 NOR2, 2 NAND2, 2 inverters and an sg13g2_buf_8 (kept, run 16)
     - 49
     - 13,178 um2 with the tie cells (1.5%)

The Manhattan reach covered half the area of a circle, and the last groups of the greedy cover served one to three registers each, so a few stray registers were first allowed a little further. At 60 um one register of the final layout lay 61.6 um from its group, and at 54 um one register lay 60.3 um from its group after detailed placement, against the floorplan check's 60 um, since legalization and repair move registers after the spares are placed. The groups now reach every register within 50 um.

The first release 1.2 trial gave every group two spare flops, and the spare flops cost 0.42 mW of the workload power, 5.1 uW each at their clock pins, far more than the gates (under 1 uW in all). The spare gates' share is small because their inputs are tied.

The third change's first trial (run 14) showed where its gates must be: the state word's entry flags reach no pin outside the sort channel, so result unit groups within 250 um of the channel's east opening, as well as those within 120 um of the output stage, get the larger mix, and four small groups of NOR2 and NAND2 stand inside the channel. Those took about 230 um2 of the channel, and the room check of run 15 still read the channel's density under its limit (49.1% against 65%). Run 16 found that size-1 gates cannot carry a flag along the 1,600 um channel within the clock period, so each channel group now also holds an sg13g2_buf_8, with one more NOR2 and inverter, about 370 um2 in all (run 16).

Association tree
----------------

Release 1.1 moved 12 of the second change's 18 registers by up to 142 um, because the leaves near its logic were built to the tree's slew aim and had no room. The association region now gets a tap and a tree of its own, built before the main tree, with leaves of at most 6 sinks within 40 um at a slew aim of 0.17 ns.

.. list-table::
   :header-rows: 1

   * - Tree form (spare base)
     - Registers on the tap
     - Clock tree power
     - Workload power
     - Second change: registers moved
   * - Release 1.1's tree, no spares (rebuilt, sign-off)
     - none
     - 9.97 mW
     - 55.997 mW
     - 12, up to 142 um (run 12)
   * - Tap over every ungated register in the association box
     - 1,376
     - 10.46 mW
     - 56.904 mW
     - not built
   * - Tap over the u_assoc registers only
     - 439
     - 9.87 mW
     - 56.305 mW
     - 2, by 34 and 51 um
   * - Tap over u_assoc and the result unit's east end, registers kept in place by a leaf within 60 um (kept, run 15)
     - 551
     - 9.99 mW
     - 56.497 mW
     - 0 (trial in build/sp1)

The clock tree power is the sum of sign-off's power table over the clock buffers and inverters, and the workload power is sign-off's. A tap over every ungated register of the box gave the track slots and the cluster buffer small leaves as well, for 0.49 mW. Over the association unit alone it cost nothing, since the main tree then has fewer sinks to balance, but two of the second change's registers, whose logic lies between the association unit and the result unit's output stage, still found no leaf with room and moved by 34 and 51 um. The tap now also takes the result unit's registers in a box stretched to its output stage, and the second change keeps a register where its logic puts it whenever a leaf within 60 um takes it within the slew bound, the wire to the leaf counted.

The leaf check counts 422 free positions with slew room in the region on run 16's base (run 15: 500; release 1.1: 182 on sign-off's SPEF).

The first two changes on the new base
-------------------------------------

Both scripts ran unchanged but for the second change's leaf choice. The figures are run 16's record run; run 16 gives the full table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Release 1.2 (run 16)
   * - First change: cells added, start cells moved
     - 20, 0
     - 20, 0
   * - Second change: cells added, start cells moved
     - 96, 0
     - 96, 0
   * - Second change: registers moved from their places
     - 12 of 18, by 8 to 142 um (mean 74.5 um)
     - 0 of 18; each joins a leaf within 21.6 um of its nearest pin (mean 9.7 um), 13 of them on association tree leaves
   * - Second change: largest slow slew estimate of a leaf it joins
     - 0.214 ns
     - 0.204 ns

Not run or open
---------------

- The spare flops' scan capture is not tested, as for every flop. Their shift is covered by the scan shift simulation of each revision.
- The trials in the tables were each built once at 7 threads; the spread between draws was not measured.
