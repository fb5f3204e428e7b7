Run 07: first late change, saturated clusters at full scale
===========================================================

The first late change was made by flow/eco1_saturation.tcl on the routed base of run 06, inside ``make signoff BUILD=build/rec SIGNOFF_ARGS=--record`` at commit 8b021cf (8 threads). The script took 33 s to the final stage and GDS, and the revision's own sign-off (signoff/medlar_dedx_eco1.toml, the locked limits, a [frozen] table against the base's final DEF) gave SIGNOFF PASS with 30 checks. The base layout of that run is identical to run 06's (same final DEF).

.. image:: 07_eco1_saturation.png

The picture shows the window of the final layout around the change: its 20 cells in red among the placed cells in grey (fill cells left out), with the east end of the inner state row (ST4) at the lower left. The gates sit at the 17 charge registers, which the insertion logic spreads along the sort channel from x = 1,816 to 2,424 um.

The change
----------

The edge 5 charge register of the state update now takes s4_charge ORed with s4_sat, so a saturated cluster enters the comparators, the insertion multiplexers and the sum as 131,071. The first trial put the OR behind the register and took 1.2 ns of the loop from read data to write data (design review case E2), so it now sits ahead of the register, where the path from edge 4 has over 6 ns to spare.

The script finds the 17 charge registers and the saturation register by name, adds 17 sg13g2_or2_1 at the charge registers' data pins and 3 sg13g2_buf_2 that share the saturation flag's 17 new loads, and reroutes the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Cells added
     - 20 (17 OR2, 3 buffers)
     - 150
   * - Start cells moved, removed, resized
     - 0, 0, 0
     - 400 moved, none over 15 um
   * - Largest displacement of a start cell
     - 0.00 um
     - 15 um
   * - New cells: farthest from the register they serve, after legalization
     - 5.2 um
     - 
   * - Nets rerouted (sign-off's count)
     - 47
     - 
   * - Hold buffers
     - 0.99% of the cell area (none added)
     - 8%

The move check (scripts/eco_moves.tcl) compared every cell of the base with the result::

    eco moves: cells added 20 (0 on the clock network), removed 0, resized 0, moved 0 (limit 400)
    eco moves: largest displacement 0.00 um (limit 15.0 um, Manhattan)
    eco moves: new cells on existing clock cells 0

Changed paths
-------------

Worst slack in ns into the registers whose logic the change touches, from scripts/path_slack.tcl on each layout with its own sign-off SPEF (func mode):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Corner
     - Setup, base
     - Setup, ECO 1
     - Hold, base
     - Hold, ECO 1
   * - s5_charge (17 registers)
     - slow
     - +6.725
     - +6.301
     - 0.480
     - 0.626
   * - s5_charge
     - fast
     - +7.588
     - +7.411
     - 0.163
     - 0.220
   * - write data (320 registers)
     - slow
     - +0.989
     - +0.963
     - 0.653
     - 0.653
   * - write data
     - fast
     - +5.318
     - +5.318
     - 0.237
     - 0.237

The write data lost 26 ps where rerouted nets run past the loop. Its slack stays above the 0.5 ns that the plan reserved for this change.

Sign-off
--------

The whole sign-off of the revision passed. The lines of the checks that judge the change::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed          (against the patched RTL, resynthesized)
    PASS  frozen       5 of 5 items passed          (ports, pins, pin order, outline, clock tree: 0 changes)
    PASS  rtl          7 of 7 items passed
    PASS  goals        6 of 6 items passed          (cells_added 20, cells_moved 0, die area)
    figures: ... cell_area_um2=8.779e+05 wire_length_um=3.8098e+06 power_mw=60.227 setup_slack_ns=0.19271 hold_slack_ns=0.1056
    SIGNOFF PASS medlar_dedx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The worst paths are those of the base (the finder at +0.193 ns slow, fast hold 0.106 ns). The patched bench passed its 12 runs with the directed cases of the change in the saturation run (0, 1, 4 and more than 4 saturated clusters, ties at full scale, and saturated clusters meeting the same-slot bypass), with 99.69% of lines, 98.88% of branches and mutants 28 of 30 and 18 of 20, the same four survivors as the base.

The project's own checks on the revision passed: scan shift through all 16 chains, the four-state simulation of the patched RTL and its netlist, hold-buffer area 0.99%, write-data slack +0.963 ns on sign-off's SPEF.

Not checked
-----------

- The same items as run 06 (crosstalk, density fill, the stricter antenna deck). The kit's extra DRC rules were run on the ECO revision's GDS, which carries this change (see the release record).
- The first change alone was not handed off. Its views would differ from the ECO revision's only in these 20 cells.
