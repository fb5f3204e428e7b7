Run 29: record run of the shift-mode rounds and the derivative's far buffer
===========================================================================

Run 28's record run signed off all seven levels laid out from the mended RTL, but under the crosstalk bound the crosstalk revision failed shift-mode setup by 0.124 ns on one endpoint and the derivative failed setup by 0.103 ns on two. Commits 085c063 (the crosstalk revision's rounds charge shift mode too) and a240b84 (the derivative's routed sizing stage takes a buffer within 20 um where none fits within 10 um) closed both after that run, in development only. This run records a whole make signoff of commit 2d5694a, which builds both, and runs the kit's extra DRC rules and its stricter antenna deck on the final GDS of every level.

Record run
----------

``make signoff BUILD=build/rel29 SIGNOFF_ARGS=--record THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit 2d5694a, from an empty build folder, passed all 74 steps in 141 minutes (09:35:52 to 11:57:05 UTC). It renewed runs/signoff.csv (commit d93e735): only the crosstalk revision's and the derivative's rows changed, and the other five levels' rows are run 28's.

- Sign-off verdicts::

    SIGNOFF PASS medlar_dedx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_s16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_f133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  The clone has no locked limits beside it, so the lock is not compared there; CI and the release run compare it.

- Figures from sign-off (slow corner setup, fast corner hold, workload power):

  .. list-table::
     :header-rows: 1

     * - Level
       - Setup (ns)
       - Hold (ns)
       - Power (mW)
       - Cells added, resized, moved
     * - medlar_dedx
       - +0.135
       - +0.118
       - 55.807
       -
     * - medlar_dedx_eco1
       - +0.137
       - +0.118
       - 55.809
       - 20, 0, 0
     * - medlar_dedx_eco2
       - +0.137
       - +0.112
       - 55.884
       - 96, 0, 0
     * - medlar_dedx_eco3
       - +0.060
       - +0.112
       - 55.887
       - 0, 0, 0
     * - medlar_dedx_eco4
       - +0.384 (run 28: +0.386)
       - +0.112
       - 55.978 (55.977)
       - 66, 381, 295 (70, 384, 301)
     * - medlar_dedx_s16
       - +0.735
       - +0.079 (+0.078)
       - 58.374 (58.365)
       -
     * - medlar_dedx_f133 (7.5 ns)
       - +0.269
       - +0.089
       - 62.769
       -

- Every own check of every level passes, as in run 28, with the crosstalk revision's move check::

    eco moves: cells added 66 (0 on the clock network), removed 0, resized 381, moved 295 (limit 400)
    eco moves: largest displacement 14.82 um (limit 15.0 um, Manhattan) at rebuffer5348

- The crosstalk bound (worst slack under the bound, endpoints failing):

  .. list-table::
     :header-rows: 1

     * - Level
       - Worst (ns)
       - Failing
       - Run 28
     * - medlar_dedx
       - -2.108
       - 461
       - -2.108, 461
     * - medlar_dedx_eco2
       - -2.108
       - 479
       - -2.108, 479
     * - medlar_dedx_eco3
       - -2.123
       - 486
       - -2.123, 486
     * - medlar_dedx_eco4
       - +0.001
       - 0
       - -0.124, 1 (shift setup)
     * - medlar_dedx_s16
       - +0.024
       - 0
       - -0.103, 2
     * - medlar_dedx_f133
       - +0.003
       - 0
       - +0.003, 0

The crosstalk revision
----------------------

The first round charged the one shift-mode endpoint (-0.128 ns on the charge, 14 nets growing by 0.02 ns or more) with the 514 endpoints of func mode. Setup under the bound at the slow corner, endpoints below the target of 0.03 ns and hold under the bound, from the rounds' table:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Endpoints
     - Hold, slow / fast (ns)
     - Sized, added, shifted
   * - start
     - -2.123
     - 514
     - +0.181 / +0.003
     -
   * - round 1
     - -1.623
     - 163
     - +0.182 / +0.003
     - 156, 22, 24
   * - round 5
     - -0.598
     - 17
     - +0.182 / +0.001
     - 27, 5, 2
   * - round 9
     - -0.120
     - 3
     - +0.182 / +0.001
     - 5, 2, 2
   * - round 10
     - +0.028
     - 1
     - +0.182 / +0.001
     - 1, 0, 0
   * - round 11
     - +0.043
     - 0
     - +0.182 / +0.001
     - 1, 0, 0

Round 12 changed nothing, and round 13 planned what round 12 had on the same layout, which ended the rounds on round 11's layout. This is the development result of run 28 on the same third revision, now from a clean build. The bound of the final layout in both modes:

::

    mode   corner           check sign-off   plain   bound  change failing
    func   slow_1p08V_125C  setup    0.384   0.383   0.038  -0.345       0
    func   slow_1p08V_125C  hold     0.331   0.331   0.182  -0.149       0
    func   fast_1p32V_m40C  hold     0.112   0.112   0.001  -0.111       0
    shift  slow_1p08V_125C  setup    1.676   1.682   0.456  -1.226       0
    shift  slow_1p08V_125C  hold     0.331   0.331   0.182  -0.149       0
    shift  fast_1p32V_m40C  hold     0.112   0.112   0.001  -0.111       0

The crosstalk revision's changes over the third revision, from the record run's final DEF (scripts/eco4_picture.py): sized drivers in red, added buffers in blue and moved neighbours in orange, with a line from each changed driver to its loads; the grey boxes are the SRAMs.

.. image:: 29_eco4_changes.png

Its routed layout (flow/route_picture.tcl):

.. image:: 29_eco4_route.png

The derivative
--------------

The derivative's routed sizing stage ran two passes. The first sized 1,181 cells and added 320 buffers, 11 of them on a free site 10.7 to 18.5 um from their driver's pin, beyond the 10 um reach; four drivers found no site within 20 um (_041801_, an sg13g2_nand2_2 on 216 fF under the bound, and the seed word registers u_slots.seed_word[10], [25] and [36]). The second sized 5 cells and added 5 buffers, 3 of them beyond the reach, and _041801_ again found no site. The bound then reads +0.024 ns with 0 endpoints failing (func setup +0.236 ns, shift setup +2.267 ns, hold +0.051 ns at slow and +0.024 ns at fast), as in run 28's development build.

Its routed layout (flow/route_picture.tcl):

.. image:: 29_s16_route.png

Extra DRC rules and the stricter antenna deck
---------------------------------------------

``make extra-drc`` (the kit's 272 extra rules) and ``make strict-antenna`` (its 31-rule antenna deck) ran on copies of the record run's final GDS files, with sha256 digests taken at the copy, side by side with lowered priority while the release run went on. Every run ended with exit status 0 and 0 markers:

.. list-table::
   :header-rows: 1

   * - Level
     - Extra rules (minutes, threads)
     - Stricter antenna deck (minutes)
   * - medlar_dedx
     - 0 markers (88, 3)
     - 0 markers (16)
   * - medlar_dedx_eco1
     - 0 markers (92, 3)
     - 0 markers (17)
   * - medlar_dedx_eco2
     - 0 markers (98, 2)
     - 0 markers (16)
   * - medlar_dedx_eco3
     - 0 markers (97, 2)
     - 0 markers (16)
   * - medlar_dedx_eco4
     - 0 markers (96, 2)
     - 0 markers (17)
   * - medlar_dedx_s16
     - 0 markers (92, 3)
     - 0 markers (16)
   * - medlar_dedx_f133
     - 0 markers (92, 3)
     - 0 markers (17)

The first revision's run, which had crashed on exit after its report in run 28, ended normally here.

Release run
-----------

``make signoff BUILD=build/rel16 SIGNOFF_ARGS=--release THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit d93e735 (the record commit), beside the locked limits and from an empty build folder, passed all 74 steps in 143 minutes (12:05:11 to 14:28:34 UTC). This is release 1.6.

- Sign-off verdicts under the release bars, with the lock and the record compared::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_f133: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The record check passes with 17 of 17 items on every level.
- The sha256 digests of the seven final DEF files equal the record run's, so every figure above holds for the release.
- The seven final GDS files equal the copies on which the extra DRC rules and the stricter antenna deck ran, under strmcmp (exit status 0 for each; 1 for the base against the first revision, as a bad input). Their bytes differ, so the comparison is of layout content. The decks were not run again on the release run's GDS.

Not checked and open
--------------------

- The derivative's _041801_ still has no larger size and no free site within 20 um; the bound passes without it.
- The crosstalk revision's rounds time fast-corner hold under the bound in func mode only; the bound on the final layout times shift mode, which passes (+0.001 ns).
- Run 28's other open items stand: the third change ranks the taps of entries 7, 8 and 9 by the distance to the channel groups, which is not their wire's; the third revision keeps +0.060 ns on entry 12's path; the repair after global routing keeps 0.5 ns of setup margin; the grade's tap trials compare with the mean taken before any hang and its leaf-slew step runs once; the crosstalk revision's rounds stop on their guard of 16 without failing.
