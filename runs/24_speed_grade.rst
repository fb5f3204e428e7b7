Run 24: the 133 MHz speed grade, first layouts
==============================================

This run builds medlar_dedx_f133, the 133 MHz grade of the crosstalk revision's function, in the base's die and pins (specification, 133 MHz speed grade). All figures are from development build folders at 7 threads. The final figures come from build dev15h, made with the scripts of commit 2b16d37 (its routed sizing stage redone with the SRAM advance trim on a layout first built with ada18e9, whose earlier stages are the same). The earlier builds (dev15b to dev15g) are the attempts. No record or release run of the grade was made, so runs/signoff.csv has no row for it yet, and sign-off's record check fails for that reason alone.

Synthesis and placement
-----------------------

Synthesis at 7.5 ns with the base's settings gave 43,617 cells (41,821 without buffers), 7,126 flops and 776,506 um2 of scan-counted cell area, 46.21% of the base's core less the macros, under the base's 46.5%. Nothing was traded for area. The floorplan check, which counts the swapped scan flops and tie cells on the floorplan, reads 782,752 um2 or 46.6% against the base's 781,351 um2 or 46.5%, 1,401 um2 more. A first synthesis read no constraints at all (the grade's mode folder links to the shared common.sdc, which synthesis refused to read outside its allowed folders) and built 783,126 um2 for area alone; that was fixed before any layout.

Worst late path by class at the slow corner in func mode, from placement (ideal clocks) to the routed layout on sign-off's SPEF (dev15h). The tree and global route stages read the repair's 0.5 ns margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - Tree (ns)
     - Global route (ns)
     - Final (ns)
   * - SRAM reads
     - -0.106
     - +0.488
     - +0.490
     - +0.481
   * - SRAM inputs
     - +0.536
     - +0.810
     - +1.207
     - +1.456
   * - Cluster finder
     - -0.344
     - +0.551
     - +0.578
     - +0.481
   * - State write data
     - -0.048
     - +0.671
     - +0.739
     - +0.744
   * - Other state update
     - -0.048
     - +0.622
     - +0.674
     - +0.531
   * - Track slots
     - +1.311
     - +1.060
     - +1.266
     - +1.594
   * - Association
     - +0.129
     - +0.649
     - +0.770
     - +0.508
   * - Results
     - +0.550
     - +0.641
     - +0.766
     - +0.568
   * - Resets
     - +4.791
     - +5.293
     - +5.355
     - +6.133
   * - Crossings (link to core)
     - +4.390
     - +4.161
     - +4.728
     - +4.152

Placed timing was -0.344 ns worst (u_finder.head_bin to u_finder.next_second), within 5% of the period before the tree, so no pipeline change was made. The final worst path of the finder, and of all SRAM reads, is the line buffer's read into u_finder.lb_word[1] at +0.481 ns, closed by its advance after the trim below took 0.095 ns of it back.

The picture of the placed floorplan is 24_speed_grade_floorplan.png.

Clock tree
----------

The main tree is grown from the base's core_clk pin with buffers up to 600 um apart, a skew bound of 0.25 ns for the builder, sg13g2_buf_1 leaves of up to 8 sinks within 60 um, and the SRAM advances as insertion targets. The sort channel's 447 registers have the base's tap and their own tree, 6 cells deep below the tap, built first and taken off the pin. After the main tree the tap was hung on clknet_4_2__f_core_clk, 4 cells from the pin and 314 um from the tap, which puts the channel's registers 11 cells deep (main 9 to 12 before the pair below). One inverter pair on the way to the sample FIFO's core side became a buffer, which took the deepest registers from 12 to 11 cells. 923 clock nets above the leaves got the double-spacing rule, and the global router kept it on all of them. Figures on sign-off's extraction at the slow corner (the project's clock-tree check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (dev15h)
     - Base, release 1.4
   * - Register insertion min / mean / max
     - 1.966 / 2.135 / 2.251 ns
     - 2.533 / 2.708 / 3.161 ns
   * - Skew at the registers (goal 0.40 ns)
     - 0.286 ns
     - 0.628 ns
   * - Clock cells from the pin to a register (goal: spread of 2)
     - 9 to 11
     - 26 to 35
   * - core_clk buffers and inverters
     - 2,106 cells, 20,292 um2
     - 2,129 cells, 19,097 um2
   * - Clock network power (sign-off's workload)
     - 11.989 mW of 62.234 (19.3%)
     - 10.334 mW of 56.698 (18.2%)

The earliest register is a state write data flop at the channel's west end (1.966 ns) and the latest a configuration register at 2.251 ns. The tree's picture is 24_speed_grade_clock.png.

Grown in one piece without the channel tap (dev15e), the same settings read 0.534 ns of skew. Its latest register's clock crossed the inner state row twice, because the builder put a branch buffer in the sort channel that feeds a buffer back in the band below the row, and every crossing goes round the row's end:

::

    u_finder.map_far[375]$_DFFE_PP_ clock path (arrival at the cell's input, slow, sign-off's SPEF)
       clkbuf_6_3_0_core_clk     sg13g2_buf_16  1.380  at  792 541 um (band, under the inner row)
       clkbuf_7_15_0_core_clk    sg13g2_buf_16  1.629  at  877 665 um (sort channel)
       clkbuf_8_77__f_core_clk   sg13g2_buf_8   1.994  at  824 484 um (band)
       clkbuf_leaf_415_core_clk  sg13g2_buf_1   2.219  at  788 514 um (band)
       register clock pin                      2.418

On that tree's database 12 clock nets had loads on both sides of the inner row. This is the cause that the base's channel tap was made for (run 11); the builder's estimate does not see the wire round the row.

SRAM clock advances
-------------------

Planned (flow/f133_sram_advance.tsv, derived from the placed layout) against built (mean register arrival less the pin's, slow corner, sign-off's extraction). The trim in the routed sizing stage read the same figures as sign-off before it, and put one sg13g2_buf_1 in front of each pin over the table by more than 0.04 ns:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Planned (ns)
     - Built before the trim (ns)
     - Built, final (ns)
     - dev15e, one-piece tree (ns)
   * - LB read port (B_CLK)
     - 0.61
     - 0.698
     - 0.603
     - 0.617
   * - GAIN
     - 0.47
     - 0.448
     - 0.448
     - 0.510
   * - DRIFT
     - 0.30
     - 0.344
     - 0.253
     - 0.411
   * - CB0
     - 0.22
     - 0.275
     - 0.181
     - 0.283

The builder meets each target on its own estimate within about 0.06 ns, and routing moved the pins by up to 0.09 ns more, by an amount that changes with the tree's form, so the trim measures the routed layout. The buffer takes 0.091 to 0.095 ns. The six macro clock pins with no planned advance are built between 0.048 ns late and 0.239 ns early (CB1 0.239 ns, ST2 0.223 ns), which the table does not bound.

Sizing rounds under the crosstalk bound
---------------------------------------

The routed sizing stage with the derivative's settings sized 1,000 cells and added 268 buffers in its first round and 14 and 5 in its second, the trim added three buffers at SRAM clock pins, and its hold cure added 25 delay cells. One round followed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Func setup at slow
     - Shift setup at slow
     - Hold slow / fast (both modes)
     - Change
   * - start
     - -0.166 ns, 5 endpoints
     - met
     - +0.180 / +0.023 ns
     - 
   * - round 1
     - +0.034 ns, 0 endpoints
     - met
     - +0.180 / +0.023 ns
     - 6 sized, 2 buffers, 18 neighbours shifted

Round 1 rerouted 59 nets and found no other net whose coupling moved by 20 fF or more. On the dev15e layout its round 1 listed one such net (net14100, 244.7 to 212.5 fF), the case that the list is for.

On the hand-off SPEF the bound reads, with 0 endpoints failing in every session:

::

    crosstalk bound func slow_1p08V_125C setup: worst slack plain 0.481 ns bound 0.034 ns, 0 failing
    crosstalk bound func slow_1p08V_125C hold: worst slack plain 0.299 ns bound 0.180 ns, 0 failing
    crosstalk bound func fast_1p32V_m40C hold: worst slack plain 0.110 ns bound 0.023 ns, 0 failing
    crosstalk bound shift slow_1p08V_125C setup: worst slack plain 2.603 ns bound 2.102 ns, 0 failing
    crosstalk bound shift slow_1p08V_125C hold: worst slack plain 0.299 ns bound 0.180 ns, 0 failing
    crosstalk bound shift fast_1p32V_m40C hold: worst slack plain 0.110 ns bound 0.023 ns, 0 failing

The routed layout is in 24_speed_grade_route.png.

Sign-off and own checks
-----------------------

``signoff run signoff/medlar_dedx_f133.toml`` on dev15h passed 29 checks and failed only the record row::

    figures: bench_sample_rate=1 bench_cluster_interval=1.9812 synth_cells=43617 die_area_um2=2.5081e+06 core_area_um2=2.4206e+06 cell_area_um2=9.2413e+05 wire_length_um=3.6889e+06 power_mw=62.234 period_ns=7.5 setup_slack_ns=0.48414 hold_slack_ns=0.11017 timed_endpoints=31585 exceptions=10 excepted_endpoints=1594 max_delays_ns=7.5
    SIGNOFF FAIL medlar_dedx_f133 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every step of the grade in make signoff was run on dev15h, the steps that read the base on a build folder that links release 1.4's base:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - f133-clock-tree
     - passes: skew 0.286 ns, spread 2, advances within 0.047 ns of the table
   * - f133-clock-tree-selftest
     - the base's tree fails skew (0.628 ns), spread (9) and advances, as it should
   * - f133-advance-table, f133-advance-selftest
     - the committed table is the derived one; a changed copy fails
   * - f133-pins, f133-pins-selftest
     - 158 pins match the base's in name, order, direction, use and shapes, SIZE 3174.72 BY 790.02; moved, renamed and added pins fail
   * - f133-check-floorplan, f133-check-final
     - pass; spares within 57.6 um; final utilization 55.0% (base 52.8%)
   * - f133-congestion
     - first global route 35.88% used, overflow 5,047, 0 edges over after repair; tightest edge at the channel opening under ST2 153% (base 35.06%, 3,961, 0 and 175%)
   * - f133-scan-sim, f133-xprop-sim
     - all 16 chains shift; no unknown control output after reset
   * - f133-hold-area, f133-wd-slack
     - 2.26% hold buffers; write data +0.744 ns (no reserve asked)
   * - f133-leaf-sinks
     - 213 free sink positions near association within the slew bound (18 needed)
   * - f133-corner-slack, f133-handoff, f133-handoff-signoff
     - the flow's worst setup 0.007 ns under sign-off's; hand-off reports within 0.007 ns of sign-off
   * - f133-crosstalk
     - met in both modes, as above

The kit's stricter antenna deck found 0 markers on dev15h's GDS (31 rules, 14 minutes). Its extra DRC rules found 0 markers on the dev15e GDS (272 rules, 83 minutes, the one-piece tree), and were started on dev15h's GDS but had not ended when this record was written.

Power by unit
-------------

Against the crosstalk revision (scripts/power_by_unit.py on both sign-off tables):

::

                                        eco4                f133  difference
    group                       cells         mW    cells         mW          mW
    u_finder                    23860     25.523    23967     27.406      +1.883
    u_state                      5838      5.940     6607      6.340      +0.400
    u_gain                       4330      4.046     4373      4.256      +0.210
    u_slots                      4891      2.255     5249      2.637      +0.382
    u_result                     2999      2.247     3494      2.503      +0.256
    u_assoc                      5604      2.101     5584      2.282      +0.181
    clock network                2468     10.356     2523     11.989      +1.632
    total                      135114     56.807   135517     62.234      +5.426

The finder's clock pins take most of its growth. Synthesis infers no clock gate under the register policy that keeps every register for the RTL check, so the grade has only the RTL's 44 gates.

Attempts
--------

- dev15b, the tree as the builder left it (leaf drivers up to sg13g2_buf_16, no sizing under the bound): sign-off passed but for power, 65.679 mW with a 15.304 mW clock network; skew 0.480 ns. Under the bound func setup read -2.94 ns on 597 endpoints and shift -0.926 ns on the reset tree.
- dev15c and dev15d, with the derivative's sizing and the rounds: with a growth size of 0.1 ns the rounds stopped at -0.319 ns. sg13g2_buf_1 leaves brought power to 62.342 mW and skew to 0.839 ns. The first rounds also stopped on an SRAM launched from its tied BIST clock pin, and on a delay cell whose routed net read 0.042 ns under its prediction at the fast corner. Each was fixed in the scripts.
- dev15e, the one-piece tree with spares at 45 um and the second pass of the plan: all steps passed but the clock tree (skew 0.534 ns, CB0 and DRIFT advances over).
- Skew trials on the one-piece tree: the layout tool's routed tree repair (repair_clock_tree -max_skew 0.30) took its own skew reading from 1.30 to 0.80 ns and no further; a routed repair under the tool's own coupling model rerouted 3,017 nets and made shift mode worse (-1.104 ns under the bound). Neither is in the flow.
- dev15f, the channel tap on the pin as on the base: 0.405 ns of skew, but 12 to 17 clock cells from the pin and 2.76 ns of insertion, since the main builder balanced the tap's tree by adding levels.
- dev15g, the tap hung on the main tree: 0.312 ns of skew and 62.190 mW, with registers 9 to 12 cells deep. dev15h then merged the inverter pair (0.286 ns, 9 to 11 cells), and its advances were 0.088 ns (LB) and 0.055 ns (CB0) over the table until the trim. A first trim placed before the rounds, after the hold cure, left two SRAM inputs at -0.003 ns under the bound at the fast corner and stopped the rounds, so the trim runs ahead of the hold cure.

Open
----

- DRIFT's advance lands 0.047 ns under its table entry, 3 ps inside the tolerance, because one buffer is the trim's only step.
- The floorplan check reads the grade's starting utilization at 46.6%, 0.1 point over the base's 46.5% (1,401 um2), although the scan-counted synthesized area (776,506 um2) is under the base's.
- The kit's extra DRC rules have run to the end only on dev15e's GDS, not on the final layout's.
- Sign-off's mutant check passes with five survivors on the grade's RTL (a state RAM's A_REN, finder_idle, reader_start, a node tag of u_next_visit, assoc_idle), which no better test has been written for yet.
- No record or release run of the grade.
