Run 12: release 1.1
===================

Release 1.1 is the same RTL, outline and late changes as release 1.0 with the tree of run 11, the routed repair and own timing on the corner extraction of run 10, hand-off views on sign-off's own extraction, and the second late change joining clock leaves by slew. Its figures come from ``make signoff BUILD=build/rec12 SIGNOFF_ARGS=--record`` from an empty build folder, 7 threads, with the layout and sign-off inputs of commit 394012c (the own checks of commit 12abcab). That run gave SIGNOFF PASS on all three configurations and renewed runs/signoff.csv. Of its 22 steps, 21 passed; the hand-off check against sign-off failed (below), was mended by taking the hand-off SPEF from sign-off's extractor (commit 2db551f), and was then run again on the same layout with the ECO revision's comparison (``make handoff handoff-signoff handoff-signoff-eco2``), which passed. The release run from a clean clone is at the end of this record.

.. image:: 12_release_1_1.png

The picture is the routed base (``build/rec12/final/medlar_dedx.png``); the clock wires alone are in run 11's picture.

Sign-off of the record run::

    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures (base): power_mw=55.997 setup_slack_ns=0.080277 hold_slack_ns=0.13507 cell_area_um2=8.6751e+05 wire_length_um=3.7573e+06

Before and after
----------------

Release 1.0 is run 09's layout. It was built again in this run from its own commit e8b646d (8 threads, as then) and gave the same sign-off figures (power 60.225 mW, setup +0.192706 ns, hold +0.105596 ns), so its column also shows that it stays buildable. The clock figures of both columns are from scripts/clock_tree.tcl on each layout with its own sign-off SPEF and workload power table; the rest is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (base)
     - Release 1.1 (base)
     - Change
   * - Workload power
     - 60.23 mW
     - 56.00 mW
     - -4.23 mW (-7.0%), goal at most 57.0 mW
   * - Clock network power (share of the workload)
     - 13.94 mW (23.1%)
     - 10.06 mW (18.0%)
     - -3.88 mW
   * - core_clk / link_clk power
     - 13.26 / 0.67 mW
     - 9.58 / 0.48 mW
     - 
   * - Cell area (sign-off)
     - 877,720 um2
     - 867,506 um2
     - -10,214 um2 (-1.2%)
   * - core_clk buffers and inverters
     - 2,711 cells, 27,806 um2
     - 1,924 cells, 17,458 um2
     - -787 cells, -10,348 um2
   * - link_clk buffers and inverters
     - 366 cells, 4,329 um2
     - 317 cells, 3,476 um2
     - 
   * - core_clk leaf nets (sinks a leaf, mean)
     - 1,798 (3.7)
     - 1,259 (5.2)
     - 
   * - core_clk skew at the registers, slow / typical / fast
     - 0.901 / 0.548 / 0.349 ns
     - 0.517 / 0.339 / 0.239 ns
     - goal at most 0.40 ns at slow: not met
   * - core_clk insertion at the registers, slow (min / mean / max)
     - 2.372 / 2.499 / 3.273 ns
     - 2.640 / 2.870 / 3.156 ns
     - 
   * - core_clk insertion, typical
     - 1.516 / 1.583 / 2.064 ns
     - 1.638 / 1.783 / 1.977 ns
     - 
   * - core_clk insertion, fast
     - 1.044 / 1.081 / 1.392 ns
     - 1.073 / 1.163 / 1.312 ns
     - 
   * - core_clk insertion at the SRAM clock pins, slow / typical / fast (mean)
     - 1.955 / 1.241 / 0.852 ns
     - 2.197 / 1.365 / 0.892 ns
     - 
   * - link_clk insertion, slow / typical / fast (min / mean / max)
     - 1.538 / 1.562 / 1.599, 1.004 / 1.017 / 1.032, 0.702 / 0.719 / 0.730 ns
     - 1.581 / 1.612 / 1.702, 1.017 / 1.033 / 1.059, 0.692 / 0.711 / 0.721 ns
     - 
   * - link_clk skew, slow / typical / fast
     - 0.061 / 0.028 / 0.028 ns
     - 0.122 / 0.042 / 0.029 ns
     - 
   * - Worst clock-pin slew, typical (sign-off limit 150 ps)
     - 63.6 ps
     - 146.6 ps
     - 
   * - Port registers from the mean arrival, slow (bound 0.3 ns)
     - 0.147 ns
     - 0.229 ns
     - 
   * - Setup, func: slow / typical / fast
     - +0.193 / +3.074 / +3.709 ns
     - +0.080 / +3.009 / +3.663 ns
     - 
   * - Hold, func: slow / typical / fast
     - 0.293 / 0.175 / 0.106 ns
     - 0.323 / 0.226 / 0.135 ns
     - 
   * - Setup, shift: slow / typical / fast
     - +2.747 / +5.056 / +6.241 ns
     - +2.483 / +4.946 / +6.265 ns
     - 
   * - Hold, shift: slow / typical / fast
     - 0.293 / 0.175 / 0.106 ns
     - 0.323 / 0.226 / 0.135 ns
     - 
   * - Hold buffers (share of the cell area, limit 8%)
     - 991 cells, 8,711 um2, 0.99%
     - 1,273 cells, 10,333 um2, 1.19%
     - 
   * - Wire length
     - 3,807,820 um
     - 3,757,266 um
     - -1.3%
   * - Global route, tracks over the adjusted capacity
     - 4,187
     - 4,021
     - 
   * - Static IR drop
     - 0.085% (1.02 mV)
     - 0.072% (0.87 mV)
     - 

Sign-off also times 31,245 endpoints with 1,558 under exceptions, against 31,243 and 1,554 in release 1.0; the difference was not traced.

Setup at the slow corner is lower than release 1.0's because the routed repair now works to 0.1 ns of margin on an extraction that reads as sign-off does (run 10), where release 1.0 repaired to 0.7 ns on a lighter one. The worst path is in the cluster finder. The SRAM clock pins are clocked 0.05 to 1.09 ns ahead of the flops that capture their read data at the slow corner (the flow's extraction), against 0.04 to 0.91 ns in run 04.

Corner parasitics and the hand-off
----------------------------------

The routed repair and the own timing scripts extract with the router's extractor and the calibrated scales of run 10. On this layout the flow's timing of sign-off's 20 worst setup endpoints at slow reads from 0.040 ns worse to 0.041 ns better than sign-off (mean 0.002 ns better), and its worst setup slack is +0.114 ns against sign-off's +0.080 ns; the 20 worst hold endpoints at fast agree within 0.002 ns (corner-slack check). The setup margin of 0.1 ns covers the 0.041 ns that the flow reads better.

In the record run the hand-off reports were still timed on the router's extraction. Their worst slack lay within 0.035 ns of sign-off's in the func mode, but the shift mode's slow and typical setup reports read +0.101 and +0.058 ns better than sign-off, and the hand-off check failed. The worst path of both is the recovery check from link_rst_n into u_fifo.input_valid, through four nets of 150 to 213 fF with slews up to 1.16 ns. On those nets the router's extraction read 2 to 3% less capacitance than sign-off's. Across the design, at equal total capacitance, it reads nets under 5 fF 7.7% heavier and nets over 100 fF 2.1% lighter than sign-off's extractor (typical corner), so no single scale fits both. Raising the slow scale by 2% brought the shift path within 0.008 ns but moved the func worst slack to 0.050 ns under sign-off's.

The hand-off SPEF is therefore extracted by OpenROAD, which sign-off runs, from the final DEF, with sign-off's factors 1.12, 1.0 and 0.88 on the kit's rules. Its capacitance equals sign-off's on every one of the 56,303 nets at all three corners (largest difference 0.001%, rounding), and the views and reports are timed on it. Worst slack, hand-off against sign-off, in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Hold, base
     - Setup, ECO revision
     - Hold, ECO revision
   * - func slow
     - +0.080 / +0.080
     - 0.323 / 0.323
     - +0.079 / +0.080
     - 0.323 / 0.324
   * - func typical
     - +3.010 / +3.009
     - 0.226 / 0.226
     - +3.013 / +3.013
     - 0.226 / 0.226
   * - func fast
     - +3.663 / +3.663
     - 0.135 / 0.135
     - +3.665 / +3.665
     - 0.135 / 0.135
   * - shift slow
     - +2.490 / +2.483
     - 0.323 / 0.323
     - +2.490 / +2.483
     - 0.323 / 0.324
   * - shift typical
     - +4.949 / +4.946
     - 0.226 / 0.226
     - +4.948 / +4.946
     - 0.226 / 0.226
   * - shift fast
     - +6.265 / +6.265
     - 0.135 / 0.135
     - +6.232 / +6.232
     - 0.135 / 0.135

Every report lies within 0.007 ns of sign-off; the check allows 0.05 ns. The SPEF corner check reads the slow and fast SPEF at 1.12 and 0.88 times the typical one.

The late changes on the new base
--------------------------------

Both change scripts ran on the release 1.1 base unchanged in what they build (the same patches and the same 20 and 96 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - First change
     - Second change
     - Limit
   * - Cells added
     - 20
     - 96 (18 scan registers)
     - 150
   * - Start cells moved, removed, resized; largest displacement
     - 0, 0, 0; 0.00 um
     - 0, 0, 0; 0.00 um
     - 400 moved, none over 15 um
   * - Clock cells added, moved or resized
     - 0
     - 0 (18 registers on 14 existing ungated leaves)
     - 0
   * - Scan
     - 
     - the 18 registers in chain 12 (487 flops), shifted in simulation
     - 18 registers in an existing chain
   * - Sign-off
     - PASS, 30 checks
     - PASS, 30 checks (both changes)
     - 
   * - Workload power
     - 56.00 mW
     - 56.08 mW
     - 57.0 mW
   * - Setup slow / hold fast
     - +0.080 / 0.135 ns
     - +0.080 / 0.135 ns
     - 
   * - Worst slack of the changed paths, slow setup (start layout)
     - edge 5 charge +6.093 (+6.352), write data +0.790 (+0.793) ns
     - unmatched count +2.584, trailer bits +3.706 (+4.491), edge 4 +2.815 (+2.981) ns
     - 
   * - Hold buffers
     - 1.19%
     - 1.19%
     - 8%

The second change alone on the base (``eco2-base-check``) passed design, bench, equivalence, rtl, frozen, placement, power (56.08 mW), goals, slack, clocks and electrical, which gives SIGNOFF PARTIAL by design; the signed-off ECO revision carries both changes.

Clock leaves
~~~~~~~~~~~~

On the first build of this tree, the second change joined its registers to the nearest leaves with fanout room, up to 92 um from their drivers, and sign-off's clocks check failed on the ECO revision with 72 clock pins at up to 238 ps at the typical corner. Run 11's leaves are built for a slew of 0.225 ns at slow, and the leaves near the change's logic had no room for a distant pin. The script now times each ungated leaf's slew and load at the slow corner on the start layout's own extraction, and joins a register to the nearest leaf whose slew with it stays within 0.215 ns; where that leaf is too far from the register's place, the register moves to the free site next to the leaf and the change's gates follow. Of the 18 registers, 6 stayed where their logic put them and 12 moved, by 8 to 142 um (mean 74.5 um). The estimate read from 3 ps below to 31 ps above sign-off's slow slew on the 14 leaves taken, and their worst typical slew in sign-off is 140.1 ps; the ECO revision's worst clock-pin slew is 146.6 ps, the base's own. The changed paths keep 2.584 ns of setup.

The leaf check now counts free positions only where a register 10 um from the leaf keeps this slew bound: 182 of the 338 fanout positions in the association region on sign-off's SPEF.

Room against placement
~~~~~~~~~~~~~~~~~~~~~~

Run 08 placed 31 of the second change's cells up to 110 um from where their logic set them, while the room check of run 06 found 13,358 um2 free within 15 um of the change's area. The two measured different things:

- The room check took 57 cells (association's edge 3 registers and the trailer bits) and counted every free site within 15 um of them, fragments of one or two sites that no cell fits included. The change's cells connect to a different set, 22 registers in association, the result unit, the track slots and the parser, and they go near the mean place of those, not near each register.
- The script started every cell at the mean place of its connections. The added logic mostly drives itself, so all 96 first places fell within a few microns of one point, and the legalizer packed them around it, pushing the last ones 110 um away.

The room check now takes the change's own 22 source registers, counts only gaps that a cell fits and registers only in whole gaps, and also reports the room near the change's first place. On this layout it finds 9,116 um2 usable within 15 um of the registers (2 times the need is 3,864 um2), but only 247 um2 within 15 um of the first place, and twice the need within 55 um of it. The script now spreads the cells, widest first, over the free sites nearest their first places on a map of the rows, and moves each three times toward the mean of its connections; the legalizer then moves none. In this run the 78 gates lie at most 17.1 um from the mean place of their connections (mean 5.2 um, 2 over 15 um), measured on the final layout with the script's own measure. The 18 registers lie at their clock leaves, up to 142.1 um from the mean of their data connections (mean 59.8 um), as above.

Release run
-----------

Release 1.1 is ``make signoff BUILD=build/rel11 SIGNOFF_ARGS=--release`` in a clean clone of commit 3562644, from an empty build folder, on 7 threads, in 45 minutes. All 23 steps passed. ``signoff run --release`` gave SIGNOFF PASS on the base (30 checks), the first change (31) and both changes (31), and each run's record check compared its 17 main figures with runs/signoff.csv of the record run above and found them equal within its bounds. The layout, sign-off figures and hand-off comparisons repeat the record run's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``layout``
     - passed
     - 151
   * - ``signoff-run``
     - passed
     - 670
   * - ``scan-sim``
     - passed
     - 3
   * - ``xprop-sim``
     - passed
     - 0
   * - ``hold-area``
     - passed
     - 0
   * - ``leaf-sinks``
     - passed
     - 1
   * - ``wd-slack``
     - passed
     - 1
   * - ``corner-slack``
     - passed
     - 5
   * - ``check-floorplan``
     - passed
     - 3
   * - ``check-final``
     - passed
     - 3
   * - ``clock-tree``
     - passed
     - 5
   * - ``eco-room``
     - passed
     - 0
   * - ``handoff``
     - passed
     - 70
   * - ``handoff-signoff``
     - passed
     - 3
   * - ``eco1-layout``
     - passed
     - 35
   * - ``eco1-signoff-run``
     - passed
     - 705
   * - ``eco1-checks``
     - passed
     - 7
   * - ``eco2-layout``
     - passed
     - 34
   * - ``eco2-signoff-run``
     - passed
     - 673
   * - ``eco2-checks``
     - passed
     - 9
   * - ``handoff-eco2``
     - passed
     - 77
   * - ``handoff-signoff-eco2``
     - passed
     - 3
   * - ``eco2-base-check``
     - passed
     - 266

::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    23 passed, 0 failed

Open
----

- core_clk skew at the registers is 0.517 ns at the slow corner, over the goal of 0.40 ns. No path needs it: it is not useful skew but routing that the tree builder does not see (run 11, Skew).
- The worst clock-pin slew is 146.6 ps at the typical corner, 3.4 ps inside sign-off's limit, because the tree's slew aim is what meets the power goal (run 11).
- The second change moves 12 of its registers up to 142 um to leaves with slew room. Leaves of fewer sinks in the association region would keep that room next to the change's logic; they were not built.
- The routed repair's limit margin of 15% (ROUTED_LIMIT_MARGIN) was set against the nominal extraction in release 1.0 and now applies on the slow corner's, so it counts the corner twice. It was not derived again.
- The routed repair still times on the router's extraction, whose per-net differences from sign-off's (above) the setup margin covers; only the hand-off was moved to sign-off's extractor.

Not checked
-----------

- Crosstalk, metal density fill, the kit's stricter antenna deck and the DRC extra rules (left out of sign-off over 10,000 cells) were not run on this layout.
- Release 1.0 was rebuilt from its commit to its routed base and timed by sign-off's slack, clocks, electrical and power checks only, not its whole sign-off or late changes.
