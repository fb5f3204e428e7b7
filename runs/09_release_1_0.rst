Run 09: release 1.0
===================

Release 1.0 is ``make signoff BUILD=build/release SIGNOFF_ARGS=--release`` from an empty build folder at commit e8b646d, on 8 threads, in 49 minutes. It built the base to GDS, then the first late change on the routed base and the second on the first change's layout, each to GDS, and ran ``signoff run --release`` on the three configurations with the same locked limits. The release bars allow nothing open and compare every main figure with runs/signoff.csv, which runs 06 to 08 recorded.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``layout``
     - passed
     - 179
   * - ``signoff-run``
     - passed
     - 746
   * - ``scan-sim``
     - passed
     - 3
   * - ``xprop-sim``
     - passed
     - 1
   * - ``hold-area``
     - passed
     - 0
   * - ``leaf-sinks``
     - passed
     - 1
   * - ``wd-slack``
     - passed
     - 1
   * - ``check-floorplan``
     - passed
     - 3
   * - ``check-final``
     - passed
     - 4
   * - ``clock-tree``
     - passed
     - 3
   * - ``eco-room``
     - passed
     - 1
   * - ``handoff``
     - passed
     - 16
   * - ``eco1-layout``
     - passed
     - 43
   * - ``eco1-signoff-run``
     - passed
     - 824
   * - ``eco1-checks``
     - passed
     - 10
   * - ``eco2-layout``
     - passed
     - 46
   * - ``eco2-signoff-run``
     - passed
     - 815
   * - ``eco2-checks``
     - passed
     - 8
   * - ``handoff-eco2``
     - passed
     - 15
   * - ``eco2-base-check``
     - passed
     - 237

The sign-off's last lines of each configuration::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in each (17 items), so every figure repeats runs 06 to 08 within the sign-off's tolerance. The final DEF of each revision is identical to that of runs 06, 07 and 08, and the figures below are theirs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2 (ECO revision)
   * - Setup, func slow (ns)
     - +0.193
     - +0.193
     - +0.193
   * - Hold, func fast (ns)
     - 0.106
     - 0.106
     - 0.106
   * - Cell area (um2)
     - 877,720
     - 877,901
     - 879,744
   * - Wire length (m)
     - 3.808
     - 3.810
     - 3.822
   * - Workload power (mW)
     - 60.23
     - 60.23
     - 60.31
   * - Cells added, moved
     - 
     - 20, 0
     - 96, 0

The own checks passed on each revision: scan shift through all 16 chains, the four-state simulation, hold-buffer area, write-data slack, and for the late changes the move check against their start. The hand-off views of the base and of the ECO revision were built and their checks passed, including each signal pin's antenna data in the LEF.

After the release run, the self-tests of the project's own checks were run on its base layout (``make check-selftest checks-selftest eco-checks-selftest BUILD=build/release``). Every broken copy failed for the reason it was broken, among them the move check on a cell moved 20 um, 401 cells moved one site, a moved macro, a moved clock inverter, two flops that swapped clock leaves and an extra pin shape, while the unchanged layout passed it; the write-data check on a SPEF cut after its first net; and the extra-DRC marker count on a report with one marker. A clean clone at commit 8d6ad55 (the release plus its records) with an empty HOME passed ``.ci/run`` (9 steps, 4 minutes).

Lines of the ECO revision's hand-off check (handoff_eco2/check.txt), with the flow's extraction::

    medlar_dedx.lef: 3174.72 by 790.02 um, as the die
    medlar_dedx.lef: 156 of 156 port bits
    timing/func_slow_1p08V_125C_setup.rpt    worst slack   0.592 ns
    timing/func_fast_1p32V_m40C_hold.rpt     worst slack   0.090 ns
    timing/shift_slow_1p08V_125C_setup.rpt   worst slack   2.953 ns
    medlar_dedx.lef antenna: 105 inputs with gate area (4 of them with a diode, 2 reaching no cell), 51 outputs with diffusion area
    medlar_dedx.lef antenna: every signal pin as the final DEF and the cells' LEF give it
    every view present and consistent

and the antenna data of one input pin in its LEF::

    PIN seed_data[14]
      DIRECTION INPUT ;
      ANTENNAPARTIALMETALAREA 2.709000 LAYER Metal2 ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.241800 LAYER Metal2 ;

The hand-off reports time the flow's one-corner extraction, so their slow-corner setup (+0.592 ns) is above the sign-off's (+0.193 ns) and their fast hold (0.090 ns) below it (0.106 ns).

Kit's extra DRC rules
---------------------

The sign-off leaves the kit's extra rules (the sg13g2_maximal deck) out over 10,000 cells, so they were run once with ``make extra-drc`` on the final GDS of the base (run 06) and of the ECO revision (run 08), whose final DEFs the release repeats, outside CI, with KLayout in deep mode:

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Markers
     - Time
   * - base (run 06, 3 threads)
     - 272
     - 0
     - 77 minutes
   * - ECO revision (run 08, 2 threads)
     - 272
     - 0
     - 83 minutes

The marker count comes from scripts/drc_markers.py, which fails on any marker and was seen to fail on a report with one (its case in ``make check-selftest``)::

    drc markers: 272 rules checked, 0 markers

What was not checked
--------------------

- Crosstalk, metal density fill and the kit's stricter antenna deck.
- Scan capture with functional clocks (the chains are only shifted).
- The chip-level antenna check on the LEF views.
