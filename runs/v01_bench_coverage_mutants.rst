Verification run v01: bench, coverage and mutants
=================================================

The top-level testbench (twelve runs) was run through the sign-off command's bench, coverage and mutants checks at commit a89657b, after the bench had been brought in line with the interface note's rules for configuration inside a frame and for readbacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Measured
   * - Bench runs passing
     - 12 of 12
     - 12 of 12 (about 3.5 s together in Verilator)
   * - sample_rate (workload)
     - at least 0.99
     - 1.0000
   * - cluster_interval (workload)
     - at most 2.0
     - 1.9712
   * - Lines covered
     - 90%
     - 99.69% (1,298 of 1,302)
   * - Branches covered
     - 90%
     - 98.89% (532 of 538)
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 18 of 20

The coverage check took 45 s and the mutants check 219 s.

Not covered
-----------

- The time-position limits in cluster_finder (lines 1006 and 1008): the time offset is never negative at bin 0 nor positive at bin 511, because the window has no samples outside the sector.
- The saturated-entries limit of 255 in result_unit: 12 slots keep at most 192 entries.
- The scan_mode arm of reset_sync: the bench runs in functional mode only. The scan shift check covers that mode on the netlist.
- cluster_finder line 569 (second_below) and the else arm of stream_parser line 141, not examined further.

Surviving mutants
-----------------

Each survivor was given a new test first, and the survivors below remained. They are weaknesses of the bench and are listed as such:

- 12: ST3's read enable held high during writes. The write-through only changes SRAM output that no flop captures in that cycle.
- 28: finder_idle ignoring the finder's write stage, and 108: assoc_idle ignoring edges 1 and 2. Both make a configuration write outside a frame start earlier. The config run gained 24 frames with every cluster in row 63 followed at once by window, threshold and table writes, and neither mutant was caught on six seeds, so the early start does not seem to be visible at the ports.
- 90: a constant in the finder's credit test. The abort run gained frames broken right after a row of 256 or more isolated peaks, which reach the finder's abort without credit, and the mutant still survived.

Mutant 15 was set aside by the check itself (a RAM's read enable during writes, which no output uses).
