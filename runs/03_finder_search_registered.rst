Run 03: the finder's next-visit search registered
=================================================

Run 02 missed setup by 0.402 ns at placement, on paths from the finder's occupancy maps through the 512-bit first-set search into the pass-start decision, the map load enable and the output-queue credit counter. The finder was changed (commit 03c79c5) so that the search result is held in flops and looks one visit ahead, a new pass takes its first two bins from registers that the pad's writes keep up to date, and the credit counter adds last cycle's visit one cycle later. The finder's unit bench measured the same 249 core cycles a row on the workload before and after, and its peaks still matched the direct 3 x 3 evaluation.

.. image:: 03_finder_search_registered.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS / TNS at placement (ns)
     - -0.402 / -0.834
     - +0.645 / 0.000
   * - Worst endpoint
     - u_finder.map_near[347]
     - u_finder.next_near
   * - Worst state write data slack (ns)
     - 1.396
     - 1.422
   * - smp_ready (ns)
     - 
     - +3.06

Worst endpoints after the change::

    u_finder.next_near$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.73    7.08    0.64 (MET)
    u_state.state_word[299]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.59    6.90    0.69 (MET)
    u_finder.lb_word[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)       7.76    7.03    0.73 (MET)

The line-buffer read into lb_word is now among the worst, as the read-path budget predicts (6.56 ns of macro read). The unit synthesis at a 6.833 ns clock still shows the finder's charge sum and first divider stage without 1.5 ns of margin, so they are the next to watch after the clock tree.

Not checked in this run: clock tree, hold, routing.
