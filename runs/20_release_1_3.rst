Run 20: release 1.3 signed off
==============================

Release 1.3 adds the 16-slot derivative medlar_dedx_s16 (run 17) and the crosstalk bound of every released layout (run 18) to release 1.2, whose base and three revisions it builds again from the same scripts. This record gives the record run, the derivative's fix and the release run.

Record run
----------

``make signoff BUILD=build/rel13 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean clone of commit 1a509ea, beside the locked limits, from an empty build folder at 7 threads, took 106 minutes. 45 of 46 steps passed::

    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  electrical   18 of 19 items passed, 124 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_valid
    SIGNOFF FAIL medlar_dedx_s16 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    45 passed, 1 failed

The base and its three revisions repeat release 1.2. Their final DEF files are byte for byte those of release 1.2's record run, ``strmcmp`` finds their GDS files equal, and the record run wrote their rows of runs/signoff.csv unchanged: every figure of the four revisions is release 1.2's (workload power 56.698, 56.699, 56.774 and 56.779 mW, setup +0.388 ns, hold at fast +0.129, +0.129, +0.091 and +0.092 ns).

The derivative failed one item. The post-tree repair had folded smp_valid's port buffer into an sg13g2_nand3_1, which sign-off's electrical check refuses. Commit 3c79187 makes the routed sizing stage buffer any port that meets logic (run 17), which finds no such port on the base. In the same build folder ``make s16-layout s16-signoff-run BUILD=build/rel13 SIGNOFF_ARGS=--record`` on that commit redid the derivative from the sizing stage in 16 minutes, and its own checks, hand-off views and crosstalk bound were made again on the new layout::

    clock slew: port smp_valid meets remap21632 (sg13g2_nand3_1) with no buffer
    clock slew: port smp_valid gets crosstalk_round1_port_buf_324 (sg13g2_buf_2)
    PASS  electrical   19 of 19 items passed, 106 s
    SIGNOFF PASS medlar_dedx_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv of commit 03ef484 is that build's record: the four revisions' rows from the record run and the derivative's 15 figures from its second sign-off.

Release run
-----------

``make signoff BUILD=build/rel13 SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` in a clean clone of commit 03ef484, which holds the record above, beside the locked limits and from an empty build folder at 7 threads, took 93 minutes. All 46 steps passed::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed (base and derivative; 2 of 2 on each revision)
    PASS  record       17 of 17 items passed (each level and revision)
    46 passed, 0 failed

The derivative's final DEF of this run equals that of the record build's second sign-off. The own checks, the hand-off comparisons, the second change alone on the base, the crosstalk bounds and their self-test passed as in the record build.

Extra decks
-----------

The kit's extra DRC rules and the stricter antenna deck found nothing on the base, the ECO revision, the third revision and the derivative (run 19).

Figures
-------

Sign-off figures of the release (the base's, unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base / ECO revision / third revision
     - Derivative
   * - Workload power
     - 56.698 / 56.774 / 56.779 mW (goal at most 57.0)
     - 59.101 mW (no goal)
   * - Setup, slow / hold, fast
     - +0.388 / +0.129, +0.091, +0.092 ns
     - +0.642 / +0.061 ns
   * - Crosstalk bound, func setup at slow
     - -2.039 / -2.039 / -2.085 ns (360 to 362 endpoints)
     - -0.225 ns (5 endpoints)
   * - Crosstalk bound, hold
     - holds (+0.032 ns at fast at worst)
     - -0.030 ns at fast (2 scan endpoints)
   * - core_clk skew, slow (goal 0.40 ns)
     - 0.628 ns
     - 0.637 ns
   * - Clock-pin slew, typical
     - 133.2 ps
     - 132.9 ps
   * - Cell area
     - 886,859 / 888,884 / 888,884 um2
     - 967,531 um2
   * - Die
     - 3,174.72 x 790.02 um
     - 3,335.04 x 790.02 um
   * - Hand-off reports against sign-off
     - within 0.009 ns
     - within 0.003 ns
   * - Extra DRC rules, stricter antenna deck
     - 0 markers, 0 markers
     - 0 markers, 0 markers

Not run or open
---------------

- core_clk skew over the 0.40 ns goal on every layout (0.628 and 0.637 ns).
- The crosstalk bound fails setup on the released base and revisions (listed, not cured), and on 5 setup and 2 hold endpoints of the derivative (run 18).
- The third change's flag grouping follows this base's register places, and its changed nets' own wiring on Metal1 to Metal3 may move in its routing session (runs 14 and 16).
- Four small spare groups stand in the sort channel of both levels, where the plan kept it free.
- Metal density fill was not run. The derivative has no late change of its own.
- Four surviving mutants of the base, scan capture untested, and 72 (base) and 73 (derivative) RTL compare points resting on random cycles.
