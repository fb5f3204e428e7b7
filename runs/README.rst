Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (slow_1p08V_125C, 5% derate, 0.25 ns setup uncertainty) in the func mode. Before the clock tree the clocks are ideal and the wires estimated from placement, so hold figures are not yet meaningful there. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 00
     - 191e122
     - synthesis, SLOTS 12, 16, 20
     - 0.21 (estimate, SLOTS 16)
     - 
     - 
     - 
     - 
     - 643,875 / 692,998 / 743,467
     - 00_slots.rst
   * - 01
     - eb0a108
     - detailed placement, SLOTS 16
     - -0.209
     - -0.446
     - -0.605 (ideal clocks)
     - 0.098 (placement)
     - 
     - 856,355
     - 01_first_placement.rst
   * - 02
     - 8c13e76
     - detailed placement, SLOTS 12, scan stitched
     - -0.402
     - -0.834
     - -0.654 (ideal clocks)
     - 
     - 
     - 806,000 (49.3% placed)
     - 02_placement_slots12.rst
   * - 03
     - 03c79c5
     - detailed placement, finder search registered
     - +0.645
     - 0.000
     - -0.633 (ideal clocks)
     - 
     - 
     - 
     - 03_finder_search_registered.rst
   * - 04
     - 5201aa3
     - GDS and the whole sign-off (layout D)
     - +0.243 (sign-off)
     - 0.000
     - 0.103 (sign-off, fast)
     - 7,096 (global route)
     - 0
     - 872,244
     - 04_first_route.rst
   * - 05
     - 5da1f89
     - GDS and the whole sign-off, passed (layout C)
     - +0.255 (sign-off)
     - 0.000
     - 0.098 (sign-off, fast)
     - 2,945 (global route)
     - 0
     - 880,401
     - 05_channel_fence_signoff.rst
   * - 06
     - 1a2e957
     - GDS and the whole sign-off, passed, input registers at their pins
     - +0.193 (sign-off)
     - 0.000
     - 0.106 (sign-off, fast)
     - 4,187 (global route)
     - 0
     - 877,720
     - 06_input_registers_signoff.rst
   * - 07
     - 8b021cf
     - first late change on run 06's layout, GDS and its sign-off, passed
     - +0.193 (sign-off)
     - 0.000
     - 0.106 (sign-off, fast)
     - 
     - 0
     - 877,901 (20 cells added, none moved)
     - 07_eco1_saturation.rst
   * - 08
     - f23726c
     - second late change on run 07's layout, GDS and its sign-off, passed; alone on the base, partial sign-off passed
     - +0.193 (sign-off)
     - 0.000
     - 0.106 (sign-off, fast)
     - 
     - 0
     - 879,744 (96 cells added, none moved)
     - 08_eco2_unmatched.rst
   * - 09
     - e8b646d
     - release 1.0: base, first and second late change to GDS, each sign-off with --release passed
     - +0.193 (sign-off, every revision)
     - 0.000
     - 0.106 (sign-off, fast)
     - 4,187 (global route, base)
     - 0
     - 877,720 / 877,901 / 879,744
     - 09_release_1_0.rst
   * - 10
     - a040f74
     - release 1.0's layout timed on the corner extraction; routed repair margin 0.7 to 0.1 ns; calibration on the first release 1.1 layout (202aa8a)
     - +0.193 (sign-off, release 1.0)
     - 0.000
     - 0.106 (sign-off, fast)
     - 
     - 
     - 877,720
     - 10_corner_parasitics.rst
   * - 11
     - 6c0da96
     - clock tree forms at the tree stage and global route, two routed and timed by sign-off's slack, clocks, electrical and power checks
     - +0.288 (sign-off, chosen form before calibration)
     - 0.000
     - 0.135 (sign-off, fast)
     - 
     - 
     - 
     - 11_clock_tree.rst
   * - 12
     - 394012c
     - release 1.1: base, first and second late change to GDS, each sign-off with --record passed, then with --release from a clean clone of 3562644; workload power 55.997 mW
     - +0.080 (sign-off, every revision)
     - 0.000
     - 0.135 (sign-off, fast)
     - 4,021 (global route, base)
     - 0
     - 867,506 / 867,688 / 869,531
     - 12_release_1_1.rst
   * - 13
     - 3ee3015 to b3dc9be (trials in build/sp1)
     - spare groups and association tree, base and both late changes routed for each form
     - +0.165 (sign-off --only slack, trial with the u_assoc tap)
     - 0.000
     - 0.132 (fast)
     - 3,450 (global route, first spare trial)
     - 0
     - 
     - 13_spare_cells.rst
   * - 14
     - 8d0b876 (trials in build/sp1)
     - third change with spares and metal alone, routed, frozen and equiv checks passed on the trial base
     - 
     - 
     - 
     - 
     - 0 in the router's rules round the change
     - 
     - 14_eco3_metal_only.rst
   * - 15
     - b3dc9be
     - release 1.2 record run: base to GDS and sign-off, 27 checks passed, clocks failed (typical clock-pin slew 151.7 ps on 7 pins); workload power 56.497 mW
     - +0.362 (sign-off, base)
     - 0.000
     - 0.129 (sign-off, fast)
     - 3,817 (global route, base)
     - 0
     - 885,470 (base)
     - 15_release_1_2.rst
   * - 16
     - 1b4c158
     - release 1.2: driver sizing on the routed base, strong spare buffers for the third change; base and three revisions to GDS, each sign-off with --record passed (28 of 28 steps), then with --release from a clean clone of e0c0704; workload power 56.698 mW (base) to 56.779 mW (third revision)
     - +0.388 (sign-off, every revision)
     - 0.000
     - 0.129 (sign-off, fast, base; 0.091 ECO revision)
     - 3,961 (global route, base)
     - 0
     - 886,859 / 887,040 / 888,884 / 888,884
     - 16_release_1_2.rst
   * - 17
     - 1a509ea, 3c79187
     - 16-slot derivative to GDS, trials and record build; SIGNOFF PASS after the port buffer fix
     - +0.642 (sign-off)
     - 0.000
     - 0.061 (sign-off, fast)
     - 6,195 (global route)
     - 0
     - 967,531
     - 17_derivative_s16.rst
   * - 18
     - 3569b6b, 1a509ea
     - crosstalk bound of the base, the ECO and third revisions and the derivative; the derivative's cure
     - -2.039 base, -0.225 derivative (under the bound)
     - 
     - -0.030 derivative (under the bound, fast)
     - 
     - 
     - 
     - 18_crosstalk_bound.rst
   * - 19
     - 1a509ea, 3c79187
     - the kit's extra DRC rules and stricter antenna deck on four GDS, skew cause, sizing margins
     - 
     - 
     - 
     - 
     - 0 markers
     - 
     - 19_decks_and_findings.rst
   * - 20
     - 1a509ea, 3c79187, 03ef484
     - release 1.3: record run, derivative fixed and recorded, release run
     - +0.388 (base), +0.642 (derivative)
     - 0.000
     - 0.129 (base), 0.061 (derivative)
     - 3,961 / 6,195
     - 0
     - 886,859 / 967,531
     - 20_release_1_3.rst
   * - 21
     - 590a049
     - derivative's sizing stage with the flop and weaker buffer fallbacks and the hold round, to sign-off
     - +0.643 (derivative)
     - 0.000
     - 0.074 (derivative)
     - 
     - 0
     - 967,790
     - 21_derivative_crosstalk.rst
   * - 22
     - 3a266e2
     - crosstalk revision on the third revision's routed database, ten rounds, to sign-off (no record row yet)
     - +0.524 (crosstalk revision)
     - 0.000
     - 0.092 (crosstalk revision)
     - 
     - 0
     - 890,108
     - 22_crosstalk_revision.rst
   * - 23
     - abeeaf2
     - crosstalk revision closed: charge by launch pair, each layout timed under the bound on both sides, eight rounds; record run (abeeaf2) and release run (c3e5c23) of release 1.4
     - +0.524 (crosstalk revision)
     - 0.000
     - 0.091 (crosstalk revision)
     - 
     - 0
     - 890,120
     - 23_release_1_4.rst
   * - 24
     - 2b16d37
     - 133 MHz speed grade: tree with SRAM advances and the channel tap hung on it, sizing rounds under the crosstalk bound in both modes, to sign-off (no record row yet)
     - +0.484 (speed grade)
     - 0.000
     - 0.110 (speed grade)
     - 0
     - 0
     - 924,130
     - 24_speed_grade.rst
   * - 25
     - 51c205b
     - record run and release run of release 1.5, the steps in two chains side by side; the grade's layout repeats run 24's final DEF
     - +0.484 (speed grade)
     - 0.000
     - 0.110 (speed grade)
     - 0
     - 0
     - 924,128
     - 25_release_1_5.rst
   * - 26
     - da2fbe6
     - the three port faults mended; every level laid out anew from the mended RTL, record run; the base and the first two revisions miss the power goal (57.020 to 57.094 mW), the third change's script stopped on a fanout limit
     - +0.227 (base)
     - 0.000
     - 0.098 (base)
     - 0
     - 0
     - 881,272 (base)
     - 26_port_faults.rst
   * - 26 (second)
     - 3aa5948
     - the same with the released pins on the base and the derivative; the base and the first two revisions miss the power goal (57.506 to 57.582 mW), the third change's script stopped on a fanout limit again
     - +0.111 (base)
     - 0.000
     - 0.119 (base)
     - 0
     - 0
     - 889,361 (base)
     - 26_port_faults.rst
   * - 27
     - f9c29f0
     - every level laid out anew with sg13g2_buf_1 clock leaves, trunk buffers up to 600 um apart and 0.3 ns of repair margin behind the tree, record run; the base (55.807 mW), the first two revisions, the derivative and the speed grade pass sign-off; the third revision misses setup by 0.290 ns and the crosstalk revision moves 1,146 cells (bound 400)
     - +0.135 (base)
     - 0.000
     - 0.118 (base)
     - 0
     - 0
     - 878,141 (base)
     - 27_mended_levels.rst
   * - 28
     - 2561252
     - the third change takes each entry flag from the copy with the least wire over drive strength, the crosstalk revision's rounds place each change where it moves the fewest cells, record run; all seven levels pass sign-off, the third revision at +0.060 ns and the crosstalk revision with 301 cells moved (bound 400)
     - +0.060 (third revision)
     - 0.000
     - 0.111 (crosstalk revision)
     - 0
     - 0
     - 883,615 (crosstalk revision)
     - 28_revisions_signed_off.rst
   * - 29
     - 2d5694a
     - the crosstalk revision's rounds charge shift mode too and the derivative's sizing takes a buffer up to 20 um away, record run; all seven levels pass sign-off and the crosstalk bound is met on every endpoint of the crosstalk revision (+0.001 ns, 295 cells moved), the derivative (+0.024 ns) and the speed grade
     - +0.060 (third revision)
     - 0.000
     - 0.079 (derivative)
     - 0
     - 0
     - 883,564 (crosstalk revision)
     - 29_record_and_release.rst

Verification runs
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Bench
     - Lines
     - Branches
     - Mutants (all, control)
     - Record
   * - v01
     - a89657b
     - 12 of 12
     - 99.69%
     - 98.89%
     - 28 of 30, 18 of 20
     - v01_bench_coverage_mutants.rst
   * - v02
     - 2255743
     - 12 of 12 on the speed grade, and 4 of 4 of its directed bench
     - 99.70%
     - 98.91%
     - 28 of 30, 18 of 20 (speed grade, with the directed bench; 17 of 20 by the bench alone)
     - 25_release_1_5.rst
   * - v03
     - da2fbe6
     - 12 of 12 on the mended RTL, with the tests of the three faults
     - 99.70%
     - 98.74%
     - 28 of 30, 18 of 20
     - 26_port_faults.rst
