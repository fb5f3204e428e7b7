Run 19: the kit's extra decks, the skew of release 1.2 and the sizing margins
=============================================================================

Release 1.2 left three review findings open: the kit's extra DRC rules and its stricter antenna deck had not been run, core_clk skew had moved from 0.480 ns (run 15) to 0.628 ns (run 16) without a cause, and the sizing stage's margins (10 ps of slew, 10% of load) rested on run 12's spread. This record closes them for the release 1.3 layouts.

Which layouts
-------------

Release 1.3 builds the base and its revisions from the same scripts as release 1.2, and their layouts did not change. The record run of release 1.3 (run 20) wrote a base final DEF byte for byte equal to that of release 1.2's record run, and ``strmcmp`` found no difference between the two final GDS files of the base, the ECO revision and the third revision. The decks therefore ran on release 1.2's record GDS files, started before the release 1.3 build finished. The derivative's decks first ran on the GDS of a trial build of commit 1a509ea, which ``strmcmp`` found equal to the derivative's first GDS of run 20, and then again on its final GDS of run 20 (commit 3c79187), which adds a buffer at the port smp_valid (run 17).

Kit's extra DRC rules
---------------------

``make extra-drc`` runs the kit's sg13g2_maximal deck in KLayout's deep mode. The count comes from scripts/drc_markers.py, which fails on any marker.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Markers
     - Threads, time
   * - Base
     - 272
     - 0
     - 2, 95 minutes
   * - ECO revision
     - 272
     - 0
     - 2, 95 minutes
   * - Third revision
     - 272
     - 0
     - 2, 95 minutes
   * - Derivative, first GDS of run 20
     - 272
     - 0
     - 3, 92 minutes
   * - Derivative, final GDS of run 20
     - 272
     - 0
     - 2, 87 minutes

::

    drc markers: 272 rules checked, 0 markers

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver that only a higher metal joins as a diode, so it passes nets where only a hardened block's edge or a long upper-metal route protects the gate. ``make strict-antenna`` makes a copy of the deck in the report folder at run time, in which only diffusion of over 0.16 um2 on the net itself counts as a diode, and runs it on a final GDS. The build stops if the kit's deck no longer takes that edit.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Markers
     - Threads, time
   * - Base
     - 31
     - 0
     - 2, 13 minutes
   * - ECO revision
     - 31
     - 0
     - 2, 17 minutes
   * - Third revision
     - 31
     - 0
     - 2, 17 minutes
   * - Derivative, first GDS of run 20
     - 31
     - 0
     - 2, 16 minutes
   * - Derivative, final GDS of run 20
     - 31
     - 0
     - 2, 14 minutes

Nothing was found to fix on the derivative, and nothing is listed on the others.

What moved core_clk skew in release 1.2
---------------------------------------

The clock-tree check now names the earliest and the latest register with its leaf. We ran it at the slow corner on release 1.2's routed base before the sizing stage, on an extraction by sign-off's extractor and factors of that stage's DEF, and on the final base with sign-off's own SPEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew (ns)
     - Earliest register, leaf
     - Latest register, leaf
   * - Routed, before the sizing stage
     - 0.623
     - spare_assoc_04_flop_1 at 2.539 ns, clkbuf_leaf_367_core_clk (sg13g2_buf_1) at x = 2761 um
     - u_finder.map_near[217] at 3.162 ns, clkbuf_leaf_125_core_clk (sg13g2_buf_1) at x = 351 um
   * - Final, after the sizing stage
     - 0.628
     - u_finder.div_charge[2][0] at 2.533 ns, clkbuf_leaf_650_core_clk (sized to sg13g2_buf_2) at x = 1979 um
     - u_finder.map_near[217] at 3.161 ns, the same leaf

The sizing stage moved the skew by 5 ps, through one sized leaf that became the earliest. The rest of the 0.148 ns between run 15 and run 16 was already in the routed tree before the sizing stage, so it came from the tree that the builder drew on the new base. Its latest register is a finder register 1.5 mm west of the clock pin, 26 clock cells from the root. Run 15's tree was not traced this way, so which of its leaves moved is not known. No fix was tried, and the goal of 0.40 ns stays open.

Sizing stage margins
--------------------

The stage sizes clock buffers over 140 ps at the typical corner (sign-off's limit is 150 ps) and drivers over 0.9 of their Liberty load limit, both on the flow's own extraction. scripts/sizing_margins.py compares that extraction with sign-off's SPEF of the same final layout, the clock-pin slews timed by the same session on each (flow/clock_slew_report.tcl, which can now read a given SPEF) and the net capacitance summed from each SPEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock nets at or over 100 ps: sign-off's SPEF minus the flow
     - Nets of 150 fF or more: sign-off over the flow
   * - Base (release 1.2 and 1.3)
     - -5.8 to -0.2 ps over 673 nets
     - 0.958 to 1.044, median 1.022, over 648 nets
   * - Derivative
     - -6.6 to -0.2 ps over 663 nets
     - 0.949 to 1.043, median 1.020, over 599 nets

On both layouts the sign-off SPEF reads the slew lower than on the flow's extraction on every clock net, and sign-off's own timer reads lower still (133.2 ps on the base's pin where the flow reads 140.0 ps, and 132.9 ps on the derivative's). The loads read at most 4.4% higher. The 10 ps and 10% margins therefore cover the spread with room, and they stand. We did not tighten them, since a tighter slew margin would only size fewer leaves, and the stage's cost is small.
