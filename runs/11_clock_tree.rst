Run 11: a core_clk tree designed for power
==========================================

Release 1.0's core_clk tree had 2,711 buffers and inverters (27,806 um2) for 6,580 sinks and took 13.94 mW of the 60.23 mW workload (23.1%). It was grown from the pin in the seed window at the west end, with leaves of at most 6 sinks within 50 um (mean 3.7), and its buffers were sized for a slew far below sign-off's limit (63.6 ps worst at the typical corner, against 150 ps). The leaf drivers alone (1,243 sg13g2_buf_2) drew 6.7 mW. Its 0.90 ns of skew at the slow corner came from 11 registers in the sort channel (u_state.write_data and state_word) whose leaf drivers sat in the band, across the inner state row. Their wires go round the row, which the tree builder's estimate does not see: skew read 0.10 ns at the tree stage and 0.97 ns after global route. No skew was spent on purpose.

Each form of the tree was built on the same placement (pin in the ST1/ST2 gap unless noted) and judged at the tree stage and after global route with scripts/clock_stage.tcl. Skew, insertion and slack are at the slow corner on the stage's own wire estimate. Power is an estimate at the typical corner on those wires, with the workload activity of release 1.0's sign-off on every pin whose name still exists (about 176,000). The estimate reads release 1.0's clock network at 14.4 mW against sign-off's 13.94 mW. Its sequential power is lower than sign-off's, so only differences between forms count.

.. list-table::
   :header-rows: 1

   * - Form
     - Settings
     - core_clk cells / um2
     - Leaves
     - Skew, tree stage (ns)
     - Skew, global route (ns)
     - Typical slew, global route (ps)
     - Clock power estimate (mW)
   * - R
     - release 1.0: west pin, 6 sinks, 50 um, builder's slew
     - 2,711 / 27,806
     - 1,798
     - 0.097
     - 0.966
     - 75.8
     - 14.4
   * - F0
     - R's settings, pin in the gap
     - 2,491 / 28,952
     - 1,579
     - 0.097
     - 
     - 
     - 14.7 (tree stage)
   * - F1
     - 8 sinks, 100 um
     - 1,849 / 26,098
     - 1,018
     - 0.126
     - 
     - 
     - 14.5 (tree stage)
   * - E1
     - 8 sinks, 100 um, slew 0.2 ns
     - 1,723 / 18,277
     - 982
     - 0.116
     - 
     - 
     - 11.4 (tree stage)
   * - E3
     - 8 sinks, 80 um, slew 0.25 ns
     - 1,617 / 15,713
     - 1,054
     - 0.193
     - 
     - 
     - 10.2 (tree stage)
   * - E4
     - 8 sinks, 60 um, slew 0.25 ns
     - 2,064 / 17,848
     - 1,259
     - 0.247
     - 1.714
     - 157.5
     - 10.5
   * - E6
     - 8 sinks, 60 um, slew 0.3 ns
     - 1,899 / 16,743
     - 1,233
     - 0.139
     - 0.986
     - 170.4
     - 10.2
   * - E6L
     - E6, clock nets above leaves on Metal4 and Metal5
     - 1,899 / 16,743
     - 1,233
     - 0.139
     - 0.782
     - 158.9
     - 10.3
   * - T1
     - own trunk: root, three arms, 9 taps, trees below the taps only (-clk_nets)
     - 1,644 / 29,214
     - 1,058
     - 1.825
     - 
     - 
     - 11.7 (tree stage)
   * - T2
     - own trunk with 18 taps
     - 1,673 / 31,963
     - 1,056
     - 2.000
     - 
     - 
     - 13.0 (tree stage)
   * - T3
     - sort channel tap, main tree and channel tree in one call (-clk_nets)
     - 1,986 / 36,883
     - 1,248
     - 1.816
     - 
     - 
     - 
   * - T4
     - sort channel tap built first, then the main tree; 8 sinks, 60 um, slew 0.25 ns, upper layers
     - 1,950 / 16,912
     - 1,268
     - 0.211
     - 0.351
     - 157.8
     - 10.2
   * - T5
     - T4 with slew 0.2 ns
     - 2,155 / 20,916
     - 1,284
     - 
     - 0.307
     - 140.5
     - 11.7
   * - T6
     - T4 with slew 0.225 ns
     - 2,121 / 18,966
     - 1,334
     - 
     - 0.648
     - 144.5
     - 10.5

The table above gives no insertion delay or timing for each form, and those figures were not kept. Release 1.0's tree (R) and the chosen tree as built for release 1.1 (T6, run 12's build) were measured again at both stages with scripts/clock_stage.tcl, on the layouts of runs 09 (rebuilt from its commit, run 12) and 12:

.. list-table::
   :header-rows: 1

   * - Figure
     - R, tree stage
     - R, global route
     - T6, tree stage
     - T6, global route
   * - core_clk insertion, slow (min / mean / max, ns)
     - 2.295 / 2.344 / 2.392
     - 2.337 / 2.446 / 3.302
     - 2.557 / 2.657 / 2.703
     - 2.558 / 2.745 / 2.946
   * - core_clk skew, slow / fast (ns)
     - 0.097 / 0.067
     - 0.966 / 0.701
     - 0.146 / 0.095
     - 0.388 / 0.191
   * - link_clk insertion, slow (min / mean / max, ns)
     - 1.447 / 1.462 / 1.475
     - 1.529 / 1.555 / 1.594
     - 1.422 / 1.440 / 1.460
     - 1.465 / 1.492 / 1.558
   * - Worst register clock slew, typical (core_clk / link_clk, ps)
     - 57.9 / 47.6
     - 75.8 / 46.7
     - 154.8 / 80.0
     - 155.6 / 78.2
   * - Setup, slow / hold, fast (ns)
     - +0.612 / 0.096
     - +0.582 / 0.069
     - +0.672 / 0.094
     - +0.704 / 0.096
   * - Clock power estimate, core_clk + link_clk (mW)
     - 13.41 + 0.63
     - 13.67 + 0.66
     - 9.76 + 0.43
     - 9.78 + 0.44

The stage timing is on the stage's own wire estimate and before the routed repair. T6's typical clock slew reads 155.6 ps at global route in this build against 144.5 ps in the trial build of the same settings above; the routed layout reads 146.6 ps in sign-off. The difference between the two builds was not traced.

What the forms showed:

- Moving the pin alone (F0) and larger leaves alone (F1) saved nothing: the builder sized the leaf drivers up to keep its own slew aim, so fewer leaves came with larger buffers. The slew aim is what sets the tree's power. At 0.2 to 0.3 ns at the slow corner the tree needs 30 to 40% less cell area and 20 to 30% less power, and sign-off's typical-corner limit of 150 ps then binds.
- Own trunks with taps (T1, T2) cut the number of buffers, but the builder, given the tap nets to grow, neither balances the taps against each other nor the branches behind clock gates, and the skew went to 1.8 to 2.0 ns. The link_clk tree, which must then be listed as well, lost its balance too (0.76 ns). They were not routed.
- Every form without a channel tap (E4, E6, E6L) read 0.1 to 0.25 ns of skew at the tree stage and 0.8 to 1.7 ns after global route, from channel leaves fed across the inner row. Routing the upper levels on Metal4 and Metal5 (E6L) took 0.2 ns off that. A tap of the channel's own, built before the main tree (T4 to T6), kept the routed skew at 0.3 to 0.35 ns in two of three draws.
- With the tap, a slew aim of 0.25 ns read 158 ps at the typical corner after global route, over sign-off's limit, and 0.2 ns read 141 ps. Only the 0.2 ns form (T5) meets both the slew limit and the skew goal at global route.

Routed forms
------------

The two tap forms that passed at global route were routed (the first of them as T5 after the review's fixes C1 and C2) and timed by sign-off's slack, clocks, electrical and power checks (``signoff run --only``):

.. list-table::
   :header-rows: 1

   * - Form
     - Workload power (mW)
     - Clock network (mW)
     - Register skew, slow (ns)
     - Worst clock slew, typical (ps)
     - Port register skew, slow (ns)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.0 (run 09)
     - 60.23
     - 13.94
     - 0.901
     - 63.6
     - 0.147
     - +0.193
     - +0.106
   * - T5, slew 0.2 ns
     - 57.52
     - 11.43
     - 0.465
     - 121.8
     - 0.245
     - +0.222
     - +0.129
   * - T6, slew 0.225 ns (chosen)
     - 55.99
     - 10.06
     - 0.526
     - 146.6
     - 0.222
     - +0.288
     - +0.135
   * - T6 with the calibrated extraction (release 1.1)
     - 56.00
     - 10.06
     - 0.517
     - 146.6
     - 0.229
     - +0.080
     - +0.135

T5 misses the locked power goal of 57.0 mW by 0.5 mW. T6 meets it with 1.0 mW to spare and keeps the typical clock slew 3.4 ps inside sign-off's limit, so T6 is the tree of release 1.1.

The last row is T6 rebuilt with the flow's extraction calibrated to sign-off's (run 10, Calibration), which is the layout of release 1.1 (run 12 gives its whole sign-off). The tree is the same; the routed repair, which now reads the wires as sign-off does, adds fewer buffers, so setup at the slow corner comes out at +0.080 ns instead of +0.288 ns, and the power is unchanged.

.. image:: 11_clock_tree.png

The picture (``make clock-picture``, release 1.1's layout) shows the clock wires alone over the cells: core_clk enters at the north edge between ST1 and ST2 (red marker), the upper levels run along the band on Metal4 (horizontal) and Metal5 (vertical), and the leaves below them on the lower layers. link_clk enters at the west edge (green marker).

Skew
----

No skew is bought on purpose. The tree stage reads 0.15 ns of register skew at the slow corner, with every 400 um strip of the die within 0.03 ns of the mean (2.66 ns). The spread comes from routing. Sign-off's arrivals on T6, by region:

- sort channel registers under the tap: mean 3.071 ns, up to 3.171 ns (write data, state word and s5 registers of the state update),
- band west of x = 1600 um: means of 2.95 to 3.00 ns,
- band east of x = 2000 um: means of 2.76 to 2.85 ns, down to 2.646 ns (association and result unit registers).

The tree runs as a chain of about 14 levels of buffers and inverters along each half of the band, and the router's wires on the longer west half and in the crowded channel come out slower than the builder's estimate. What a bound buys was tried at global route on the same placement:

.. list-table::
   :header-rows: 1

   * - Try
     - Register skew at global route (ns)
     - Cost
   * - T6 as built
     - 0.388
     - 
   * - -max_skew 0.3 (S1)
     - 0.414
     - the link_clk tree is built to core_clk's insertion (2.84 ns against 1.49) at 216 ps of slew
   * - -max_skew 0.2 (S2)
     - 0.375
     - as S1
   * - pin in the GAIN/DRIFT gap on the south edge, arms of equal length (V1)
     - 0.394
     - 
   * - non-default rule on every level (V4)
     - 0.359
     - 
   * - trunk built of sg13g2_buf_4 (W1)
     - 0.795
     - 
   * - trunk built of sg13g2_buf_8 (W2)
     - 0.305
     - 2.1 mW more clock power than T6, which breaks the power goal
   * - the router's tree repair on T6's global routes, bound 0.3 or 0.15 ns
     - 0.388
     - every core_clk round undone for hold (down to -0.23 ns)

None reaches the 0.40 ns goal at sign-off within the power goal, so the skew goal stays open at 0.526 ns. It costs no timing: the worst setup path is in the cluster finder (+0.288 ns), the port registers lie within sign-off's bound (0.222 ns against 0.3 ns), and hold passes at every corner.

Leaves and the second change
----------------------------

T6 has 1,454 leaf nets. The association region keeps 338 free positions under the fanout limit on 209 ungated leaves, against the 18 that the second change needs, so no smaller leaf size was set there. No leaf has its driver or registers on both sides of the inner state row (leaf-sinks check).

The slew aim binds the leaves as well as the fanout limit: a leaf built for a slew of 0.225 ns at the slow corner has no room for a distant pin. The first run of the second change on this tree joined its 18 registers to the nearest leaves with fanout room, up to 92 um from their drivers, and sign-off's clocks check failed on 72 clock pins at up to 238 ps at the typical corner. The change now joins leaves by an estimate of their slew (run 12), and the leaf-sinks check counts only positions where a register 10 um from the leaf keeps its slow slew within 0.215 ns: 182 of the 338 on release 1.1's layout, on sign-off's SPEF. Leaves of fewer sinks in the association region, as the plan allowed, would have kept more of that room near the change's logic; they were not built.

Not checked
-----------

- Power at the tree and global route stages is an estimate on the workload activity of release 1.0's netlist, and only its differences between forms were used.
- The forms other than T5 and T6 were judged at global route only, and each setting was built once, on one placement.
