Run 24: the 133 MHz speed grade, first layouts
==============================================

This run builds medlar_dedx_f133, the 133 MHz grade of the crosstalk revision's function, in the base's die and pins (specification, 133 MHz speed grade). All figures are from development build folders at 7 threads. The final figures come from build dev15e, made with the scripts of commit 3c7894b (its CTS hook then also held a switch for the channel tap trial below, unset, so the layout is the one that 3c7894b builds). The earlier builds (dev15b, dev15c, dev15d) are the attempts. No record or release run of the grade was made, so runs/signoff.csv has no row for it yet, and sign-off's record check fails for that reason alone.

Synthesis and placement
-----------------------

Synthesis at 7.5 ns with the base's settings gave 43,617 cells (41,821 without buffers), 7,126 flops and 776,506 um2 of scan-counted cell area, 46.21% of the base's core less the macros, under the base's 46.5%. Nothing was traded for area. A first synthesis read no constraints at all (the grade's mode folder links to the shared common.sdc, which synthesis refused to read outside its allowed folders) and built 783,126 um2 for area alone; that was fixed before any layout.

Worst late path by class at the slow corner in func mode, from placement (ideal clocks) to the routed layout on sign-off's SPEF (dev15e). The tree and global route stages read the repair's 0.5 ns margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - Tree (ns)
     - Global route (ns)
     - Final (ns)
   * - SRAM reads
     - -0.106
     - +0.562
     - +0.588
     - +0.561
   * - SRAM inputs
     - +0.536
     - +0.808
     - +1.243
     - +1.390
   * - Cluster finder
     - -0.344
     - +0.562
     - +0.588
     - +0.558
   * - State write data
     - -0.048
     - +0.725
     - +0.551
     - +0.594
   * - Track slots
     - +1.311
     - +0.944
     - +1.519
     - +1.584
   * - Association
     - +0.129
     - +0.652
     - +0.703
     - +0.566
   * - Results
     - +0.550
     - +0.684
     - +0.537
     - +0.884
   * - Resets
     - +4.791
     - +5.292
     - +5.513
     - +6.198
   * - Crossings (link to core)
     - +4.390
     - +4.179
     - +4.734
     - +4.195

Placed timing was -0.344 ns worst (u_finder.head_bin to u_finder.next_second), within 5% of the period before the tree, so no pipeline change was made. The final SRAM read path is the state macro ST4's read into u_state.state_word[312]. The line buffer's and the gain table's reads, which bound the grade at placement, are closed by their advances.

The picture of the placed floorplan is 24_speed_grade_floorplan.png.

Clock tree
----------

The tree is grown in one piece from the base's core_clk pin, with buffers up to 600 um apart, a skew bound of 0.25 ns for the builder, sg13g2_buf_1 leaves of up to 8 sinks within 60 um, and the SRAM advances as insertion targets. 987 clock nets above the leaves got the double-spacing rule, and the global router dropped it on 26 of them to ease congestion (GRT-0273). Figures on sign-off's extraction at the slow corner (the project's clock-tree check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (dev15e)
     - Base, release 1.4
   * - Register insertion min / mean / max
     - 1.884 / 1.997 / 2.418 ns
     - 2.533 / 2.708 / 3.161 ns
   * - Skew at the registers (goal 0.40 ns)
     - 0.534 ns
     - 0.628 ns
   * - Clock cells from the pin to a register
     - 9 to 11 (spread 2)
     - 26 to 35 (spread 9)
   * - core_clk buffers and inverters
     - 2,097 cells, 21,686 um2
     - 2,129 cells, 19,097 um2
   * - Clock network power (sign-off's workload)
     - 12.948 mW of 63.043 (20.5%)
     - 10.334 mW of 56.698 (18.2%)

The latest registers are finder and state update registers on both sides of the inner state row. On the dev15d layout, which had the same tree, the 1% latest registers were all sort channel registers or their neighbours, 0.36 to 0.74 ns after the median. The latest register of dev15e shows why. Its clock crosses the inner row twice, because the builder put a branch buffer in the sort channel that feeds a buffer back in the band below the row, and every crossing goes round the row's end:

::

    u_finder.map_far[375]$_DFFE_PP_ clock path (arrival at the cell's input, slow, sign-off's SPEF)
       clkbuf_6_3_0_core_clk     sg13g2_buf_16  1.380  at  792 541 um (band, under the inner row)
       clkbuf_7_15_0_core_clk    sg13g2_buf_16  1.629  at  877 665 um (sort channel)
       clkbuf_8_77__f_core_clk   sg13g2_buf_8   1.994  at  824 484 um (band)
       clkbuf_leaf_415_core_clk  sg13g2_buf_1   2.219  at  788 514 um (band)
       register clock pin                      2.418

On the tree stage's database 12 clock nets have loads on both sides of the inner row (4 driven from the channel, 8 from the band). This is the cause that the base's channel tap was made for (run 11); the builder's estimate does not see the wire round the row.

The tree's picture is 24_speed_grade_clock.png.

SRAM clock advances
-------------------

Planned (flow/f133_sram_advance.tsv, derived from the placed layout) against built (mean register arrival less the pin's, slow corner, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Planned (ns)
     - Built (ns)
     - Within 0.05 ns
   * - LB read port (B_CLK)
     - 0.61
     - 0.617
     - yes
   * - GAIN
     - 0.47
     - 0.510
     - yes
   * - DRIFT
     - 0.30
     - 0.411
     - no
   * - CB0
     - 0.22
     - 0.283
     - no

The builder already overshoots DRIFT at the tree stage (0.355 to 0.366 ns on placement estimates in every trial), and CB0 moves by routing. The six macro clock pins with no planned advance are built between 0.030 ns late and 0.248 ns early (CB1 0.246 ns, ST2 0.248 ns), which the table does not bound.

Sizing rounds under the crosstalk bound
---------------------------------------

The routed sizing stage with the derivative's settings sized 1,121 cells and added 318 buffers in its first round and 23 and 9 in its second, and its hold cure added 21 delay cells. The rounds then ran twice:

.. list-table::
   :header-rows: 1

   * - Layout
     - Func setup at slow
     - Shift setup at slow
     - Hold slow / fast (both modes)
     - Change
   * - start
     - -0.512 ns, 8 endpoints
     - met
     - +0.198 / +0.030 ns
     - 
   * - round 1
     - -0.004 ns, 1 endpoint
     - met
     - +0.198 / +0.030 ns
     - 34 sized, 11 buffers, 81 neighbours shifted
   * - round 2
     - +0.054 ns, 0 endpoints
     - met
     - +0.198 / +0.030 ns
     - 4 sized, 2 neighbours shifted

Round 1 listed one net that it had not rerouted whose coupling still moved (net14100, 244.7 to 212.5 fF). Round 2 found none.

On the hand-off SPEF the bound reads, with 0 endpoints failing in every session:

::

    crosstalk bound func slow_1p08V_125C setup: worst slack plain 0.558 ns bound 0.054 ns, 0 failing
    crosstalk bound func slow_1p08V_125C hold: worst slack plain 0.252 ns bound 0.198 ns, 0 failing
    crosstalk bound func fast_1p32V_m40C hold: worst slack plain 0.082 ns bound 0.030 ns, 0 failing
    crosstalk bound shift slow_1p08V_125C setup: worst slack plain 2.639 ns bound 2.042 ns, 0 failing
    crosstalk bound shift slow_1p08V_125C hold: worst slack plain 0.252 ns bound 0.198 ns, 0 failing
    crosstalk bound shift fast_1p32V_m40C hold: worst slack plain 0.082 ns bound 0.030 ns, 0 failing

The routed layout is in 24_speed_grade_route.png.

Sign-off and own checks
-----------------------

``signoff run signoff/medlar_dedx_f133.toml`` on dev15e passed 29 checks and failed only the record row::

    figures: bench_sample_rate=1 bench_cluster_interval=1.9812 synth_cells=43617 die_area_um2=2.5081e+06 core_area_um2=2.4206e+06 cell_area_um2=9.1642e+05 wire_length_um=3.7275e+06 power_mw=63.043 period_ns=7.5 setup_slack_ns=0.55868 hold_slack_ns=0.082071 timed_endpoints=31585 exceptions=10 excepted_endpoints=1594 max_delays_ns=7.5
    SIGNOFF FAIL medlar_dedx_f133 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Static IR drop is 1.02 mV (0.085%).

Every step of the grade in make signoff was run on dev15e, the base-dependent ones on a build that links release 1.4's base:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - f133-clock-tree
     - fails: skew 0.534 ns over 0.40, CB0 and DRIFT advances over 0.05 ns from plan; spread 2 passes
   * - f133-clock-tree-selftest
     - the base's tree fails skew (0.628 ns), spread (9) and advances, as it should
   * - f133-advance-table, f133-advance-selftest
     - the committed table is the derived one; a changed copy fails
   * - f133-pins, f133-pins-selftest
     - 158 pins match the base's in name, order, direction, use and shapes, SIZE 3174.72 BY 790.02; moved, renamed and added pins fail
   * - f133-check-floorplan, f133-check-final
     - pass; spares within 57.6 um; final utilization 54.5% (base 52.8%)
   * - f133-congestion
     - first global route 35.88% used, overflow 4,206, 3 edges over after repair; tightest edge at the channel opening under ST2 159% (base 35.06%, 3,961, 0 and 175%)
   * - f133-scan-sim, f133-xprop-sim
     - all 16 chains shift; no unknown control output after reset
   * - f133-hold-area, f133-wd-slack
     - 2.07% hold buffers; write data +0.594 ns (no reserve asked)
   * - f133-leaf-sinks
     - 209 free sink positions near association within the slew bound (18 needed)
   * - f133-corner-slack, f133-handoff, f133-handoff-signoff
     - the flow's worst setup 0.053 ns under sign-off's; hand-off reports within 0.014 ns of sign-off
   * - f133-crosstalk
     - met in both modes, as above

Power by unit
-------------

Against the crosstalk revision (scripts/power_by_unit.py on both sign-off tables):

::

    group                       cells         mW    cells         mW          mW
                                        eco4                f133  difference
    u_finder                    23860     25.523    23810     27.354      +1.831
    u_state                      5838      5.940     6205      6.300      +0.360
    u_gain                       4330      4.046     4346      4.260      +0.215
    u_slots                      4891      2.255     5136      2.572      +0.317
    u_result                     2999      2.247     3077      2.494      +0.246
    u_assoc                      5604      2.101     5594      2.282      +0.181
    clock network                2468     10.356     2514     12.948      +2.592
    total                      135114     56.807   134968     63.043      +6.236

Attempts
--------

- dev15b, the tree as builder left it (leaf drivers up to sg13g2_buf_16, no sizing under the bound): sign-off passed but for power, 65.679 mW with a 15.304 mW clock network; skew 0.480 ns. Under the bound func setup read -2.94 ns on 597 endpoints and shift -0.926 ns on the reset tree.
- dev15c and dev15d, with the derivative's sizing and the rounds: with a growth size of 0.1 ns the rounds stopped at -0.319 ns; sg13g2_buf_1 leaves brought power to 62.342 mW but skew to 0.839 ns (channel leaves); the first rounds also stopped on an SRAM launched from its tied BIST clock pin, and on a delay cell whose routed net read 0.042 ns under its prediction at the fast corner. Each was fixed in the scripts.
- Skew, three further trials: laypnr's routed tree repair (repair_clock_tree -max_skew 0.30) took its own skew reading from 1.30 to 0.80 ns and no further; a routed repair under the tool's own coupling model rerouted 3,017 nets and made shift mode worse (-1.104 ns under the bound); the base's sort channel tap on top of the one-piece tree (dev15f) read 0.405 ns of skew on the hand-off extraction, but 12 to 17 clock cells from the pin (spread 5) and 2.76 ns of insertion, and it failed hold under the bound at the fast corner by 6 ps before the rounds. None of these is in the flow.

Open
----

- core_clk skew 0.534 ns at the slow corner, over the 0.40 ns goal. The cause is the 12 clock nets that cross the inner state row round its end. The channel tap that cures it breaks the spread of two clock cells. Keeping the builder's branch buffers on the side of the row where their loads are, or a channel tap whose subtree depth matches the main tree's, is the next try.
- DRIFT's advance is built 0.111 ns and CB0's 0.063 ns over the table. A trim of the built advance after routing is not in the flow.
- The kit's extra DRC rules and stricter antenna deck were started on dev15e's GDS in this run; their result is not part of this record.
- No record or release run of the grade.
