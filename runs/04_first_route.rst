Run 04: first routed layouts and the first whole sign-off
=========================================================

This run took the placed design through the clock trees, global routing, detailed routing, fill cells and the GDS merge, and ran the whole sign-off on three routed layouts. Layout B is the placement of run 02, with the flow of commit 53c600d. Layouts C and D carry the finder change of run 03 and the fixes found on B (commit 1e643a2), and D also the larger setup margin described below. Each layout took under four minutes from placement to GDS on 8 threads (clock tree 10 s, global route 11 s, detailed route 34 s), and sign-off about 12 minutes.

.. image:: 04_first_route.png

The picture shows layout D with its signal wires. The horizontal traffic of the sort channel between the state rows and of the finder at the west end stands out.

Results
-------

Flow figures are at the slow corner in func mode with the flow's own extraction. Sign-off extracts the slow corner with 12% more wire RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - B
     - C
     - D
   * - Setup WNS / TNS at global route (ns)
     - -0.119 / -0.126
     - 
     - +0.079 / 0.000
   * - Setup WNS at the final stage (ns)
     - +0.111
     - +0.375
     - +0.509
   * - Hold at the final stage, slow / fast (ns)
     - 0.284 / 0.122
     - 0.275 / 0.120
     - 0.273 / 0.120
   * - Sign-off setup, func, slow corner (ns)
     - -0.170 (11 endpoints)
     - -0.036 (1 endpoint)
     - +0.243
   * - Sign-off hold, worst corner (ns)
     - 0.105
     - 0.108
     - 0.103
   * - Sign-off clock slew at typical (ps, limit 150)
     - 501 (5 pins)
     - 62
     - 62
   * - Sign-off load at slow (fF, limit 300)
     - 328.5 (12 pins)
     - met
     - met
   * - Global route overflow (tracks over the adjusted capacity)
     - 7,363
     - 5,975
     - 7,096
   * - Router violations, DRC and LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Cell area (um2)
     - 835,876
     - 873,519
     - 872,244
   * - Sign-off checks passed / failed
     - 17 / 13
     - 20 / 9
     - 22 / 7

Layout D stage by stage, in func mode (setup WNS / TNS / hold, ns), with estimated wires up to global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow corner
     - Fast corner
   * - Clock tree, repaired
     - +0.910 / 0 / 0.195
     - +3.322 / 0 / 0.100
   * - Global route, repaired
     - +0.079 / 0 / 0.224
     - +3.620 / 0 / 0.085
   * - Final, flow extraction
     - +0.509 / 0 / 0.273
     - +3.660 / 0 / 0.120
   * - Sign-off
     - +0.243 / 0 / 0.292
     - +3.715 / 0 / 0.103

Clock trees
-----------

In layout D, core_clk has 6,580 sinks under 2,685 buffers, 1,841 of them leaf buffers with at most 6 sinks, and link_clk 538 sinks with 30 ps of skew. The association region holds 908 leaves (507 ungated) with 1,986 free sink positions, against the 16 that the second late change needs. The registers on port paths lie within 0.11 ns of their clock's mean arrival at every corner.

The tree builder clocks the SRAMs ahead of the flops that capture their read data (table, from the flow's final timing), and we keep it so on purpose. The read paths are the longest of the block (5.2 to 6.6 ns from clock to data), the early clock gives them that time back, and it moves hold at the SRAM inputs (1.05 ns on DIN at the slow corner) the safe way. The address and data inputs keep ample setup slack, the state write data at least 2.37 ns. The specification still says that the SRAM clocks are balanced and needs the same change.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clocked early at the slow corner (ns)
   * - LB (read port B)
     - 0.51
   * - GAIN, DRIFT
     - 0.09, 0.04
   * - CB0, CB1
     - 0.70, 0.79
   * - ST0 to ST4
     - 0.91, 0.78, 0.78, 0.56, 0.69

Sign-off of layout B
--------------------

::

    FAIL  clocks       slew/func/typ_1p20V_25C: 500.99 ps (at most 150), u_result.entries[32]$_DFFE_PP_/CLK; 5 of 7083 pins over
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 12 pins over; worst max_cap15941/X 328.5 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.17025 ns, u_finder.map_near[45]$_DFFE_PP_/Q to
                       u_finder.credit_used[3]$_DFF_PP0_/D; 11 of 14863 endpoints miss, by 0.692 ns in all
                       setup/shift/slow_1p08V_125C: -6.1009 ns, scan_in[5] to u_fifo.g_word[6].stored[16]$_DFF_P_/SCD
                       output_setup/shift/slow_1p08V_125C: -3.495 ns, u_finder.map_near[55]$_DFFE_PP_/Q to scan_out[14]
    FAIL  structure    unread_input: smp_data[26], smp_data[27]
    SIGNOFF FAIL medlar_dedx (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim,
                 structure, power, ir, slack, clocks, electrical, goals, record

DRC, LVS, routing, antenna, equivalence, crossings, grid, placement and macros passed on all three layouts.

Diagnosis and fixes
-------------------

**Clock slew.** The leaf net that reached u_result.entries[32] had its buffer in the band and three of its six sinks in the sort channel, on the other side of ST4. Its wire detoured around the macro for 2.5 mm. The leaf clusters were therefore held to 50 um (CTS_CLUSTER_DIAMETER), less than the state row's height, and the worst clock slew in C and D is 62 ps.

**Load.** The 12 drivers over 300 fF met their limit on the flow's wires and not on sign-off's 12% heavier ones. Repairs from global routing on keep 15% of load and slew in hand, and electrical passes in C and D.

**Func setup.** Sign-off read setup 0.28 ns (B), 0.41 ns (C) and 0.27 ns (D) below the flow's final figure. Both paths are in the cluster finder:

- In B, the path runs from an occupancy map bit (u_finder.map_near[45]) through the pending mask, the 512-bit first_set search of the next visit, the compare of its bin with head_time and the write hazards, the issue decision and the 4-bit add of credit_take into credit_used, 27 cells and 6.6 ns of data. Its first two cells take 1.8 ns, because the map flop sits at the west mouth of the sort channel and its wire goes around ST3.
- In C, with the search registered, the worst path is the loop from next_bin[3] back to next_bin[1] through the map bits around the current bin. Two weak cells on it (sg13g2_a221oi_1 and sg13g2_nand2b_1) drive 67 and 97 fF and take 2.1 ns together.

Setup is now repaired with 0.5 ns in hand from the clock tree on, and D meets setup at every corner of func mode.

**Shift setup.** Every scan port is timed against both clocks, and the 8.333 ns bound on crossings between core_clk and link_clk then also covers a scan port of one clock and a register of the other. With 10 ns of external delay inside that bound these paths can't be met by any layout (scan_in[6] to u_fifo.g_word[12].stored[31] at -6.52 ns in D, 16 inputs and 16 outputs). The fix belongs to the constraints. The crossing bounds should name registers only, or each scan port should be false to the registers of the other clock, since no chain mixes the clocks.

**Bench and what depends on it.** B had no testbench in the design description, so bench, gate simulation, coverage, mutants, power, drop and the goals could not run. In D the workload passes, and power (60.0 mW), drop (0.06%) and both goals pass. The config and fifo tests fail on readback words (readback 20 returns 114 where the model expects 150) at the RTL, the synthesized and the final netlist alike, so the cause is not in the layout. The stream parser changed (commit 531d039) after D was synthesized, so the rtl check compared D's netlist with newer RTL and found 80 registers and 20 SRAM inputs that differ. D is one RTL commit behind.

**Unread inputs.** smp_data[26] and smp_data[27] are read nowhere. They have since been listed under [[allow]] with their reason (commit 6e9e809).

What to fix next
----------------

- Placement should keep the finder and the result unit out of the sort channel. In B, 192 finder flops and 123 result flops sat there. Its two mouths carry the worst congestion (up to 132% of what detailed routing fills), and its clock and data reach the band only around the inner state row. Detailed routing still closed with no violations, so we started it despite the overflow. Of the settings after placement, a Metal3 reserve of 0.3 in place of 0.5 halved the overflow but lost 0.4 ns at global route, and a larger reserve over the channel raised it, so neither was kept.
- The constraints' crossing bounds, as above.
- The upper levels of the clock tree can still join the channel and the band across the inner row. A check of tree nets whose pins lie on both sides of a macro would find them.

Not checked in this run: crosstalk (the cures are off and sign-off does not judge it) and metal density fill. The antenna check reads the SRAM LEFs only, and the stricter antenna deck of the closing notes was not run. The figures of D are in runs/signoff.csv, written by sign-off.
