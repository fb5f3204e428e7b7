Run 17: the 16-slot derivative
==============================

The derivative medlar_dedx_s16 is the frozen RTL with the three late changes and SLOTS = 16, built by the base's scripts in a die of the base's height (specification, 16-slot derivative). Its figures are from the record run of release 1.3 (run 20) in a clean clone of commit 1a509ea, whose derivative failed one sign-off item, and from the derivative's layout and sign-off with ``--record`` on commit 3c79187 in the same build folder, which fixed it. The trials before were built in separate build folders from the files as they stood.

.. image:: 17_derivative_route.png

The routed derivative (``build/rel13/s16/final/medlar_dedx_s16.png``).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Third revision
   * - Cells (without buffers)
     - 46,383 (43,985)
     - 43,586 (41,766)
   * - Flops
     - 7,590
     - 7,126
   * - Scan-counted cell area
     - 829,442 um2
     - 775,908 um2

The outline script held the die height at 790.02 um and took the width from 46%: a core of 2,543,343 um2, 3,314.88 um wide, and a die of 3,335.04 x 790.02 um (2,634,748 um2, 4.22:1). Sign-off's goals check reads the height and area inside the locked windows (789.9 to 790.1 um, 2,610,000 to 2,690,000 um2). The floorplan check reads 46.3% at the floorplan, 50.4% placed and 53.6% on the final layout.

.. image:: 17_derivative_floorplan.png

The placed derivative with the cells coloured by unit and the data flow between the units' centroids (``make s16-floorplan-picture``). The macro rows keep the base's order and gaps from the west, and the added 160 um lies at the east end, taken by track slots and association. The FIFO and parser sit in the middle of the band, not at the sample pins on the west edge, in the derivative as in the base (the same script on release 1.2's placed base shows the same), while their port registers stand at the pins.

Fixes found on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Found
     - Fix
   * - The stitcher stopped: 7,052 core_clk flops do not fit 14 chains of 500.
     - Its bound reads "about 500" as the floorplan check does, 550 (b55b08c). The chains hold 269 to 533 flops.
   * - Floorplan check: u_assoc.s2_pad_offset[87] 64.4 um from its spare group, over 60 um.
     - Spare groups within 45 um for the derivative (282a828). 72 groups, 136 spare flops, 19,995 um2; the check reads 58.5 um.
   * - The second change's unmatched-and-dropped case never overflowed at 16 slots (review row D3).
     - Its extra peaks go in time bins clear of the tracks (3f2e30d).
   * - Crosstalk bound -3.10 ns on 421 endpoints, and sign-off's setup slack only +0.068 ns (u_result.entries[7] behind an sg13g2_buf_1 on 227 fF).
     - The routed sizing stage cures weak drivers of coupled nets (1a509ea, run 18). Plain setup +0.642 ns, bound -0.225 ns on 5 endpoints.
   * - Sign-off electrical, port_buffers: smp_valid met an sg13g2_nand3_1. The repair behind the tree had folded the port's buffer into the gate.
     - The sizing stage buffers such a port next to its pin (3c79187). The base has none, so its layout did not change.

Timing by stage
---------------

The flow's own figures at the slow corner, func mode (layout constraints, with 0.75 ns more uncertainty on the state write data):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst endpoints
   * - Placement (ideal clocks)
     - +0.530
     - 
     - gain stage, u_gain.b_gain_word[3] and [17]
   * - Clock tree
     - +0.729
     - +0.191 (fast +0.100)
     - 
   * - Global route
     - -0.350
     - +0.251 (fast +0.099)
     - cluster finder, u_finder.next_bin[0:4] and next_near
   * - Detailed route with its repair
     - +0.229
     - +0.100
     - 
   * - After the sizing stage
     - +0.220
     - +0.219 (fast +0.065)
     - 
   * - Sign-off (sign-off's SPEF, func constraints)
     - +0.642
     - +0.061 (fast)
     - gain stage, the gain table's read data into u_gain.b_gain_word[14], [0], [21] (SRAM read path)

Global route ends with 6,195 tracks over the adjusted capacity (the base: 3,961), and its tightest place is the sort channel's east opening under ST2, at 1,836 um and 619 um, 34 wires on 22 tracks, as in the base. Detailed routing ends with no violation.

A trial of the same layout without the crosstalk cure was signed off at +0.068 ns of setup, on u_result.entries[7] through four sg13g2_buf_1 repair buffers with 227, 88, 91 and 182 fF of wire. The cure sized those drivers, so the derivative closes with more setup margin than the base (+0.388 ns).

Sizing stage
------------

.. list-table::
   :header-rows: 1

   * - 
     - Round 1
     - Round 2
   * - Clock nets over 140 ps, typical corner (flow)
     - 21 before, worst 152.5 ps
     - 4, worst 146.4 ps; after the stage 140.0 ps
   * - Drivers of coupled nets weaker than their nets need under the bound
     - 1,712 (291 more strong enough)
     - 33
   * - Cells sized
     - 1,378
     - 17
   * - Buffers added
     - 324 for crosstalk, 1 at the port smp_valid
     - 3
   * - Drivers left, no size strong enough and no free site within 10 um
     - 30 (20 flops, 12 of them state word flops in the sort channel and 7 seed word flops)
     - 16

Sign-off reads 132.9 ps of clock-pin slew at the typical corner and no pin over a load, slew or fanout limit.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Derivative
     - Third revision
   * - core_clk register insertion, min / mean / max
     - 2.806 / 3.003 / 3.444 ns
     - 2.533 / 2.708 / 3.161 ns
   * - core_clk skew at the registers (goal 0.40 ns)
     - 0.637 ns, not met
     - 0.628 ns, not met
   * - link_clk register insertion, min / mean / max, skew
     - 2.864 / 2.957 / 3.010 ns, 0.147 ns
     - 1.634 / 1.670 / 1.769 ns, 0.134 ns
   * - Clock buffers and inverters, gates
     - 2,466, 52
     - 2,424, 44

The earliest core_clk register is u_cbuf.w_frame[1] at 2.806 ns on clkbuf_leaf_302_core_clk (sg13g2_buf_1, x = 2,725 um, 21 clock cells to the root). The latest is u_state.write_data[276] at 3.444 ns on clkbuf_leaf_67_clock_tap_channel_net (sg13g2_inv_1, x = 1,343 um, 30 clock cells), at the far end of the sort channel's own tree. The channel tap's tree sets the late end, as the base's west end of the finder did. The typical and fast skews are 0.393 and 0.274 ns. link_clk's insertion delay is 1.3 ns longer than the base's, and its cause was not traced. The port budgets count from the mean register arrival, and sign-off's port skew check passes (link_clk 0.053 ns, core_clk 0.285 ns, against 0.5 ns).

Power
-----

Workload power by unit (scripts/power_by_unit.py on sign-off's instance tables; cells without a unit's name take the unit of the nearest named cell that they drive):

.. list-table::
   :header-rows: 1

   * - Group
     - Third revision (mW)
     - Derivative (mW)
     - Difference (mW)
   * - u_finder
     - 25.513
     - 25.643
     - +0.130
   * - u_state
     - 5.937
     - 6.407
     - +0.470
   * - u_gain
     - 4.046
     - 4.018
     - -0.028
   * - u_slots
     - 2.240
     - 2.812
     - +0.572
   * - u_assoc
     - 2.101
     - 2.483
     - +0.382
   * - u_result
     - 2.246
     - 2.333
     - +0.086
   * - u_fifo, u_cbuf, u_parser, u_config, the unmatched count and the reset synchronizers
     - 3.880
     - 4.010
     - +0.131
   * - clock network
     - 10.357
     - 10.698
     - +0.341
   * - spares
     - 0.460
     - 0.697
     - +0.237
   * - total
     - 56.779
     - 59.101
     - +2.323
   * - of which SRAMs
     - 11.809
     - 12.116
     - +0.307

The four extra slots cost about 0.95 mW in track slots and association and 0.47 mW in the state update, the longer tree 0.34 mW and the larger spare plan 0.24 mW. The clock network's share is 18.1% (release 1.2: 18.2%), inside the expectation. The derivative has no power goal.

Own checks
----------

::

    hold area: 542 cells, 5338.0 um2 of 967481.6 um2 standard-cell area, 0.55% (limit 8.0%)
    leaf sinks: 658 of them within the slew bound of 0.215 ns at slow (need 18)
    wd slack: worst 1.366 ns at u_state.write_data[311]$_DFFE_PP_/D (need 0.5), 0 of 320 endpoints under
    note: served registers lie at most 58.5 um from a spare group (u_assoc.s1_frame\[4\]$_DFF_P_)
    note: chains 16, lengths 269 to 533
    scan chain 12: 533 flops, 565 of 565 bits arrived
    xprop: unknown control outputs in 0 core and 0 link cycles
    compare slack: flow worst setup slack 0.651 ns, sign-off 0.642 ns, difference +0.009 ns

The hand-off views (``make s16-handoff``) are checked as the base's, and their reports lie within 0.003 ns of sign-off in every mode and corner (shift, slow, setup +2.424 against +2.421 ns).

The bench reads SLOTS as 16, and all 16 of sign-off's bench items pass (sample rate 1.0000, cluster interval 1.9711). Coverage is 99.70% of lines and 99.27% of branches, and the mutant check catches 28 of 30 (18 of 20 in control), with the base's survivors 13 and 29 among the misses. The equivalence of the placed and final netlists with the derivative's RTL, the four-state simulation and the scan shift through all 16 chains pass.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_sample_rate=1 bench_cluster_interval=1.9711 synth_cells=46383 die_area_um2=2.6347e+06 core_area_um2=2.5436e+06 cell_area_um2=9.6753e+05 wire_length_um=3.9354e+06 power_mw=59.101 period_ns=8.333 setup_slack_ns=0.64244 hold_slack_ns=0.061461 timed_endpoints=33589 exceptions=10 excepted_endpoints=1654 max_delays_ns=8.333
    SIGNOFF PASS medlar_dedx_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the third revision (sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Third revision
   * - Die
     - 3,335.04 x 790.02 um
     - 3,174.72 x 790.02 um
   * - Cell area
     - 967,531 um2
     - 888,884 um2
   * - Wire length
     - 3.935 m
     - 3.800 m
   * - Setup, slow / hold, fast
     - +0.642 / +0.061 ns
     - +0.388 / +0.092 ns
   * - Scan shift setup, slow
     - +2.421 ns
     - +1.338 ns
   * - Workload power
     - 59.101 mW
     - 56.779 mW
   * - Clock-pin slew, typical
     - 132.9 ps
     - 133.2 ps
   * - Port skew, slow
     - 0.285 ns
     - 0.166 ns
   * - Static IR drop
     - 0.092% (1.1 mV)
     - 0.092% (1.1 mV)

.. image:: 17_derivative_spares.png

The spare groups of the derivative in red (``build/rel13/s16/final/spares.png``).

Open
----

- core_clk skew 0.637 ns at the slow corner, over the 0.40 ns goal; no fix was tried.
- Five setup endpoints (write data behind state_word[220] and state_word[18]) and two scan hold endpoints still fail the crosstalk bound (run 18). The sizing stage leaves a flop at sg13g2_sdfrbpq_1 when its buffer finds no room, where sg13g2_sdfrbpq_2 would help; that fallback is not written.
- The derivative has no late change of its own yet, so its spare plan and free leaf positions are checked, not used.
