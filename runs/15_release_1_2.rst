Run 15: release 1.2 record run
==============================

Release 1.2 is release 1.1 with spare cells in the base (run 13), an association tree of smaller leaves, both late changes rebuilt on the new base, and a third change made on the ECO revision with spares and metal alone (run 14). Its figures come from ``make signoff BUILD=build/rel12 SIGNOFF_ARGS=--record`` in a clean clone of commit b3dc9be, from an empty build folder at 7 threads. The base's sign-off failed one check, so runs/signoff.csv was not committed from it and keeps release 1.1's record. Run 16 builds the fix, finds and fixes two more faults, and records release 1.2; this record stays as it was written, with notes of what run 16 changed.

Two earlier starts on commit 3b43cbc were stopped. The first, with ``SIGNOFF_ARGS="--release --record"``, passed its layout step (458 s), and its first sign-off stopped at once: signoff refuses both in one run ("CI and releases compare figures with the record; write it in a run of your own"). During the second, with ``--record``, CI's floorplan check failed on the same commit's placement: one association register lay 60.3 um from its spare group, over the check's 60 um, because the groups let a few stray registers lie up to 54 um off at placement and detailed placement moved them. The groups now reach every register within 50 um (b3dc9be), and that run was stopped. The release run with ``--release`` was not made.

.. image:: 15_release_1_2.png

The picture is the routed base (``build/rel12/final/medlar_dedx.png``).

Sign-off::

    FAIL  clocks       14 of 16 items passed, 540 s
            fail slew/func/typ_1p20V_25C: 151.7 ps (at most 150), u_finder.map_far[361]$_DFFE_PP_/CLK; 7 of 7197 pins over
            fail slew/shift/typ_1p20V_25C: 151.7 ps (at most 150), u_finder.map_far[361]$_DFFE_PP_/CLK; 7 of 7197 pins over
    figures: power_mw=56.497 setup_slack_ns=0.36179 hold_slack_ns=0.12914 cell_area_um2=8.8547e+05 wire_length_um=3.765e+06 timed_endpoints=31425 excepted_endpoints=1558
    SIGNOFF FAIL medlar_dedx (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Steps::

    layout passed 509 s
    signoff-run failed 1567 s
    scan-sim passed 6 s
    xprop-sim passed 1 s
    hold-area passed 1 s
    leaf-sinks passed 2 s
    wd-slack failed 2 s
    corner-slack failed 5 s
    check-floorplan passed 5 s
    check-final passed 7 s
    clock-tree passed 8 s
    eco-room passed 1 s
    handoff passed 169 s
    handoff-signoff passed 6 s
    eco1-layout passed 79 s

The steps listed are those finished when this record was written; the ECO revisions' layouts and sign-offs were still running. The first change's sign-off, then under way, had passed equiv, slack and frozen and failed clocks on the same leaf::

    PASS  equiv        6 of 6 items passed, 214 s
    PASS  slack        39 of 39 items passed, 224 s
    FAIL  clocks       14 of 16 items passed, 374 s
            fail slew/func/typ_1p20V_25C: 151.7 ps (at most 150), u_finder.map_far[361]$_DFFE_PP_/CLK; 7 of 7197 pins over
    PASS  frozen       5 of 5 items passed, 424 s

wd-slack and corner-slack failed on their guard against a SPEF that did not reach the timer: they allow at most 500 unannotated drivers, and the 679 open outputs of the spare gates count as unannotated. Both checks now leave open outputs out of that count (commit after b3dc9be). Run again by hand on run 15's layout, the write-data check reads ``wd slack: worst 0.881 ns at u_state.write_data[208]$_DFFE_PP_/D (need 0.5), 0 of 320 endpoints under``; corner-slack was not run again.

Before and after
----------------

The release 1.1 column is run 12's record run. The clock figures are scripts/clock_tree.tcl's on each layout with its own sign-off SPEF and power table; the rest is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure (base revision)
     - Release 1.1 (run 12)
     - Release 1.2 (run 15)
     - Change
   * - Workload power (goal at most 57.0 mW)
     - 55.997 mW
     - 56.497 mW
     - +0.500 mW, of which 0.46 mW the 90 spare flops
   * - Clock network power (share of the workload)
     - 10.06 mW (18.0%)
     - 10.08 mW (17.8%)
     - 
   * - core_clk buffers and inverters
     - 1,924 cells, 17,458 um2
     - 2,146 cells, 18,238 um2
     - the association tree's leaves of 6
   * - core_clk leaf nets
     - 1,259
     - 1,394
     - 
   * - core_clk skew at the registers, slow (goal 0.40 ns)
     - 0.517 ns
     - 0.480 ns
     - not met
   * - Worst clock-pin slew, typical (limit 150 ps)
     - 146.6 ps
     - 151.7 ps on 7 pins
     - failed
   * - Setup, slow / hold, fast
     - +0.080 / +0.135 ns
     - +0.362 / +0.129 ns
     - 
   * - Cell area (sign-off)
     - 867,506 um2
     - 885,470 um2
     - +17,964 um2, of which 13,033 um2 spares
   * - Utilization on the final layout
     - 51.6%
     - 52.7%
     - 
   * - Hold buffers (limit 8%)
     - 1.19%
     - 1.70%
     - 
   * - Global route, tracks over the adjusted capacity
     - 4,021
     - 3,817
     - -204
   * - Wire length
     - 3,757,266 um
     - 3,765,000 um
     - +0.2%
   * - Timed endpoints, under exceptions
     - 31,245, 1,558
     - 31,425, 1,558
     - +180 timed: the 90 spare flops in two modes
   * - Free clock-leaf positions with slew room near association
     - 182
     - 500
     - 
   * - Sort channel density (room check, limit 65%)
     - 
     - 49.1%
     - 

The slew fault is one leaf of the main tree in the cluster finder, clknet_leaf_41_core_clk, driven by an sg13g2_buf_1 at (829.9, 268.4) um with 7 registers within about 50 um. The tree is built for a slew aim of 0.225 ns at the slow corner, which read 146.6 ps at the typical corner on release 1.1, so a weak leaf in another draw of the tree goes over. The spares change the placement and so the draw. The fix is a scripted stage on the routed base, ahead of the late changes, that sizes up each leaf driver whose typical slew on the flow's extraction lies within a few picoseconds of the limit (here one sg13g2_buf_1 to sg13g2_buf_2), with an incremental route of its pins; it was not built in this session. A lower slew aim for the whole tree costs about 0.5 mW (run 11). Run 16 builds that stage (bound 140 ps on the flow's typical extraction, which read this leaf at 160.0 ps), and sign-off's clocks check passes there at 133.2 ps.


Review findings of release 1.1
------------------------------

**Endpoints under exceptions.** Sign-off timed 31,245 endpoints with 1,558 under exceptions on release 1.1, against 31,243 and 1,554 on release 1.0. Both releases were rebuilt from their commits (the same slacks as recorded) and timed with ``signoff run --only constrained`` and ``--only exceptions``. The difference is one pin, ``ANTENNA_2/A``, an antenna diode that the router's repair at the end of detailed routing put on link_rst_n in release 1.1 (its log: "Inserted 4 diodes"); release 1.0's net had none. The exception ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports link_rst_n]`` has no -to, so every pin that the port reaches ends a path, the diode's input included, and the same pin is covered by ``set_false_path -hold -from [get_ports link_rst_n]``. One pin in two exceptions and two modes makes the 4 excepted endpoints, and in the two modes the 2 timed endpoints. Nothing else differs between the two endpoint lists. The net got the diode because its route changed between the releases (Metal3 262 to 49 um, Metal4 229 to 482 um, Metal5 323 to 517 um). The count moves with such diodes and does no harm; the bound was left as it is.

**The routed repair's limit margin.** ROUTED_LIMIT_MARGIN = 15% was set when the routed repair read the nominal extraction, to cover sign-off's heavier slow-corner wires. The repair now reads the slow corner's own extraction. On release 1.1's layout, at the slow corner, the flow's extraction and sign-off's were compared pin by pin over the pins nearest their limits:

.. list-table::
   :header-rows: 1

   * - Pins
     - Sign-off over flow, min / median / largest
     - Margin needed
   * - Slew, the 50 worst against their limits
     - 1.000 / 1.020 / 1.036
     - 3.5%
   * - Load, the 50 worst against their limits
     - 0.983 / 1.023 / 1.039
     - 3.8%
   * - Slew, all 593 pins over half their limit
     - 0.983 / 1.022 / 1.047
     - 4.5%
   * - Load, all 594 pins over half their limit
     - 0.973 / 1.021 / 1.042
     - 4.1%

No pin lies over 85% of its limit in sign-off while under it in the flow. The margin that the extraction's spread needs is therefore under 5%, and 15% covers it three times over. It stands: lowering it was not tried on a layout, it would move only repair sizing and buffering near the limits, and the spread was measured on one layout. The comparison is the flow's slow SPEF and sign-off's electrical check's own SPEF in one timing session.

Not run
-------

- The release run with ``--release`` from a clean clone, after the record: it did not fit in this session. The record run's checks are the release run's less the release bars.
- Crosstalk, metal density fill, the stricter antenna deck and the kit's extra DRC rules, as in release 1.1.
