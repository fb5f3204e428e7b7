Run 16: release 1.2 signed off
==============================

Release 1.2 is release 1.1 with spare cells in the base (run 13), an association tree of smaller leaves, both late changes rebuilt on the new base, and a third change made on the ECO revision with spares and metal alone (run 14). Run 15's record run failed on the base's typical clock-pin slew. This run adds a stage on the routed base that sizes drivers, gives the sort channel's spare groups a strong buffer for the third change, and records the release: ``make signoff BUILD=build/rel12 SIGNOFF_ARGS=--record`` in a clean clone of commit 1b4c158, from an empty build folder at 7 threads.

.. image:: 16_release_1_2.png

The picture is the routed base (``build/rel12/final/medlar_dedx.png``).

What changed since run 15
-------------------------

Each fix below was found by a run, and each came with the next run of the flow. The trials were built in a second build folder from the same committed files as they landed, and judged with ``signoff run --only`` on the checks named.

.. list-table::
   :header-rows: 1

   * - Run or trial
     - Found
     - Fix (commit)
   * - Run 15, base sign-off
     - Clocks failed: 151.7 ps at the typical corner on the 7 registers of one finder leaf, an sg13g2_buf_1.
     - A stage between detailed routing and the final stage times the clock pins at the typical corner with that corner alone loaded, on the flow's nominal extraction, and gives each clock buffer over 140 ps the next drive strength, in place or at the nearest free place, with an incremental route (8fc45a8). On its first trial it sized 22 leaves and sign-off's clocks check read 132.7 ps.
   * - Third revision on that base, ``--only slack,clocks,frozen,equiv``
     - Setup missed by 2.08 ns at the slow corner, from state_word[71] into the flag register: four size-1 spare gates drove 117, 234, 143 and 75 fF of channel wire, each in 1.5 to 2.6 ns. No run before had timed the third revision.
     - Each channel group holds an sg13g2_buf_8, and the cone gathers the flags group by group from west to east, each group's buffer carrying the gathered flag on (2ce52ea). The slack check then passed.
   * - Third revision, ``--only electrical``, then the same on the base
     - 17 pins over sign-off's load limit (up to 361 fF against 300) on the base and on the third revision, and u_result.phase[2] driving 9 loads in the third revision, against the fanout limit of 8.
     - The sizing stage also takes every driver over 0.9 of its cell's Liberty load limit or driving a pin over its slew limit at the slow corner, keeps the sized cells' wiring but at their pins, and runs twice; the cone takes each phase bit through one spare inverter and fails on any tapped signal that would go over the fanout limit (1b4c158).

Two record starts were stopped when a trial found the next fault: one on 8fc45a8, whose base had passed sign-off (28 checks) with the old channel groups, and one on 2ce52ea, whose base failed only the electrical check, on the load limit above.

Why the routed repair left the loads: with the channel groups' new cells the detailed route drew a different layout, and the router's routed repair undid each of its three rounds, because each lost setup (slow setup -1.028, -0.213 and -0.456 ns after the rounds). Its log ends with 12 pins past their Liberty limit of slew or load, as many as when the repair began. Sizing the drivers adds no cell and moves no other cell. The first try rerouted the sized cells' whole nets, and through the crowded sort channel one net came back at 640 fF where it had been 349 fF, so the stage now leaves each net's wiring to the incremental route, which takes off only the parts at the changed pins.

Sizing stage on the base
------------------------

``build/rel12/clock_slew``: the flow's typical clock report before and after, and the two rounds' logs.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - Round 1
     - Round 2
   * - Clock nets over 140 ps at the typical corner (flow)
     - 6, worst 153.4 ps
     - 0, worst 140.0 ps
     - 0
   * - Drivers over 0.9 of their Liberty load limit at the slow corner (flow)
     - 34
     - 0
     - 0
   * - Cells sized
     - 
     - 40 (39 sg13g2_buf_1 to sg13g2_buf_2, 1 sg13g2_inv_1 to sg13g2_inv_2)
     - 0
   * - Largest move of a sized cell
     - 
     - 10.0 um (1.6 um mean)
     - 

Sign-off reads 133.2 ps of clock-pin slew at the typical corner on the final base, and no pin over a load, slew or fanout limit.

Sign-off
--------

Base::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        39 of 39 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 306 s
    PASS  power        4 of 4 items passed, 417 s
    PASS  lvs          14 of 14 items passed, 742 s
    PASS  drc          3 of 3 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 799 s
    figures: bench_sample_rate=1 bench_cluster_interval=1.9712 synth_cells=43654 die_area_um2=2.5081e+06 core_area_um2=2.4206e+06 cell_area_um2=8.8686e+05 wire_length_um=3.783e+06 power_mw=56.698 period_ns=8.333 setup_slack_ns=0.38757 hold_slack_ns=0.12898 timed_endpoints=31425 exceptions=10 excepted_endpoints=1558 max_delays_ns=8.333
    SIGNOFF PASS medlar_dedx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO revisions (each ``SIGNOFF PASS`` with 29 checks passed; not applicable: lock, rebuilt, levels, faults, record)::

    medlar_dedx_eco1  power_mw=56.699 setup_slack_ns=0.38757 hold_slack_ns=0.12913 cell_area_um2=8.8704e+05 timed_endpoints=31425 excepted_endpoints=1558
    medlar_dedx_eco2  power_mw=56.774 setup_slack_ns=0.38757 hold_slack_ns=0.090885 cell_area_um2=8.8888e+05 timed_endpoints=31533 excepted_endpoints=1594
    medlar_dedx_eco3  power_mw=56.779 setup_slack_ns=0.38757 hold_slack_ns=0.092037 cell_area_um2=8.8888e+05 timed_endpoints=31535 excepted_endpoints=1594

Third revision, frozen check against the ECO revision's final layout::

    PASS  frozen       12 of 12 items passed, 239 s
    ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
    layer/Metal4, Metal5, TopMetal1, Via3, Via4, TopVia1: 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 85

The lock check is not applicable in this run because the clean clone stands where no locked copy of the limits is found; the release run below is made where it is.

Steps::

    layout passed 259 s
    signoff-run passed 803 s
    scan-sim passed 3 s
    xprop-sim passed 0 s
    hold-area passed 1 s
    leaf-sinks passed 1 s
    wd-slack passed 1 s
    corner-slack passed 4 s
    check-floorplan passed 4 s
    check-final passed 4 s
    clock-tree passed 4 s
    eco-room passed 0 s
    handoff passed 80 s
    handoff-signoff passed 3 s
    eco1-layout passed 42 s
    eco1-signoff-run passed 852 s
    eco1-checks passed 7 s
    eco2-layout passed 40 s
    eco2-signoff-run passed 898 s
    eco2-checks passed 12 s
    handoff-eco2 passed 85 s
    handoff-signoff-eco2 passed 5 s
    eco3-layout passed 110 s
    eco3-signoff-run passed 935 s
    eco3-checks passed 120 s
    handoff-eco3 passed 87 s
    handoff-signoff-eco3 passed 5 s
    eco2-base-check passed 271 s
    28 passed, 0 failed

The run took 80 minutes. runs/signoff.csv is this run's record (commit e0c0704).

The whole sign-off builds hand-off views of the base, the ECO revision and the third revision, the revisions that are delivered. The first change's revision got its views afterwards in the same build folder, by hand: ``make handoff-signoff BUILD=build/rel12 HANDOFF_REVISION=eco1 FINAL_STAGE=build/rel12/eco1/final/medlar_dedx HANDOFF_SYNTH=build/rel12/eco1/synth/medlar_dedx.v``. Its checks passed, and its reports lie within 0.008 ns of its sign-off in every mode and corner (shift mode, slow corner, setup +1.357 against +1.349 ns; every other within 0.001 ns).

Before and after
----------------

The release 1.1 column is run 12's record run, the run 15 column the failed record of the base with spares, the release 1.2 column this run. Clock figures are scripts/clock_tree.tcl's on each layout with its own sign-off SPEF and power table; the rest is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure (base revision)
     - Release 1.1 (run 12)
     - Run 15
     - Release 1.2 (run 16)
   * - Workload power (goal at most 57.0 mW)
     - 55.997 mW
     - 56.497 mW
     - 56.698 mW, of which 0.460 mW the 90 spare flops
   * - Workload power, ECO revision / third revision
     - 56.077 mW / none
     - not finished
     - 56.774 / 56.779 mW
   * - Clock network power (share of the workload)
     - 10.06 mW (18.0%)
     - 10.08 mW (17.8%)
     - 10.33 mW (18.2%)
   * - core_clk buffers and inverters
     - 1,924 cells, 17,458 um2
     - 2,146 cells, 18,238 um2
     - 2,129 cells, 19,097 um2
   * - core_clk leaf nets
     - 1,259
     - 1,394
     - 1,349
   * - core_clk skew at the registers, slow (goal 0.40 ns)
     - 0.517 ns
     - 0.480 ns
     - 0.628 ns, not met
   * - Worst clock-pin slew, typical (limit 150 ps)
     - 146.6 ps
     - 151.7 ps, failed
     - 133.2 ps
   * - Setup, slow / hold, fast (base)
     - +0.080 / +0.135 ns
     - +0.362 / +0.129 ns
     - +0.388 / +0.129 ns
   * - Hold, fast (ECO and third revisions)
     - +0.135 ns
     - 
     - +0.091 / +0.092 ns
   * - Cell area (sign-off)
     - 867,506 um2
     - 885,470 um2
     - 886,859 um2, of which 13,178 um2 spares with their tie cells
   * - Utilization on the final layout
     - 51.6%
     - 52.7%
     - 52.8%
   * - Hold buffers (limit 8%)
     - 1.19%
     - 1.70%
     - 1.82%
   * - Global route, tracks over the adjusted capacity
     - 4,021
     - 3,817
     - 3,961
   * - Wire length
     - 3,757,266 um
     - 3,765,000 um
     - 3,783,021 um
   * - Timed endpoints, under exceptions (base)
     - 31,245, 1,558
     - 31,425, 1,558
     - 31,425, 1,558
   * - Free clock-leaf positions with slew room near association
     - 182
     - 500
     - 422
   * - Sort channel density (room check, limit 65%)
     - 
     - 49.1%
     - 47.7%
   * - Write-data setup slack (at least 0.5 ns)
     - +0.793 ns
     - +0.881 ns
     - +0.755 ns

The skew grew from run 15's 0.480 ns to 0.628 ns with this draw of the tree. Its earliest registers are the finder's dividers on clkbuf_leaf_650_core_clk at 2.533 ns (one of the leaves that the sizing stage gave an sg13g2_buf_2; the unsized leaves next to it arrive at 2.54 to 2.55 ns), and its latest are finder map registers on clkbuf_leaf_125_core_clk, an sg13g2_buf_1, at 3.161 ns (slow corner, the flow's extraction of the same layout). It is not useful skew, and no fix was tried on this release: the goal stays open. Setup and hold pass at every corner in both modes.

Global route overflow is 60 tracks under release 1.1's. The tightest spot is the sort channel's east opening (118% of what detailed routing can fill at 1814 to 1843 um), as in release 1.1, and detailed routing closes with no violation.

Spares: plan against placement
------------------------------

.. image:: 16_spares.png

The picture (``build/rel12/final/spares.png``) shows the spare groups in red in a window of the routed base, the macros dark grey and the other cells light grey.

.. list-table::
   :header-rows: 1

   * - 
     - Plan (specification, Spare cells)
     - Placement (run 16)
   * - Regions
     - association unit, result unit, trailer path; sort channel only for the entry flags
     - 22 association groups, 22 result unit groups (8 with the larger mix), 1 trailer path group, 4 channel groups
   * - Reach
     - every served register within 50 um of a group at placement, at most 60 um after
     - 945 registers served; at most 59.0 um on the placed layout and 58.9 um on the final one (u_assoc.s1_word[40])
   * - Cells by type
     - the table's mix, the larger mix and the channel mix
     - and2 53, aoi21 53, buf 45, drv 4, flop 90, inv 98, mux2 53, nand2 77, nor2 101, oai21 53, or2 53, xor2 45, and the tie cells (floorplan check)
   * - Keep-outs
     - clear of the macros' halo, the channel (but its four groups) and the hot spot at its opening
     - held by the floorplan check on the placed and final layouts
   * - Area
     - about 1% of the cell area in the plan, 1.4% in the specification's first estimate (run 13)
     - 13,178 um2 with the tie cells, 1.5% of 886,859 um2
   * - Power
     - about 0.42 mW, almost all the flops' clock pins
     - 0.460 mW in sign-off's power table (flops 0.460 mW, gates and tie cells 0.0001 mW)
   * - Timing
     - none: inputs tied, outputs open
     - the spare flops are sinks of the main tree; no spare flop is an endpoint of the base's worst setup or hold path in any mode and corner (+0.388 / +0.129 ns)

The 90 spare flops sit in the 16 scan chains (7,197 scan flops on the base, all on chains), and the scan shift simulation passes through every chain on each revision, the third revision's used flop included.

The first two changes on the new base
-------------------------------------

Both scripts ran unchanged from run 15 on the new base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Release 1.2 (run 16)
   * - First change: cells added, start cells moved
     - 20, 0
     - 20 (17 full-scale gates, 3 saturation buffers), 0
   * - Second change: cells added, start cells moved, largest displacement
     - 96, 0, 0 um
     - 96, 0, 0 um
   * - Second change: registers moved from the places that their logic gives them
     - 12 of 18, by 8 to 142 um (mean 74.5 um)
     - 0 of 18
   * - Second change: distance from each register to the nearest pin of the leaf it joins
     - (registers moved next to their leaves)
     - 21.6 um at most, 9.7 um mean; 13 on association tree leaves, 5 on main tree leaves
   * - Second change: largest slow slew estimate of a leaf it joins
     - 0.214 ns
     - 0.204 ns
   * - Second change's logic, setup / hold at slow (ECO revision, trailer bits, the edge 4 flag, the 18 counts)
     - 
     - +3.657 / +0.735, +2.774 / +1.005, +2.705 / +0.619 ns
   * - Second change alone on the base (eco2-base-check)
     - passed
     - passed: 96 added, 0 moved, 0 registers moved; partial sign-off (design, bench, placement, equiv, electrical, slack, frozen, clocks) passed

Every register of the second change stays where its logic puts it and joins a leaf with slew room; the association tree's leaves of 6 took 13 of them. The issue's bound of 20 um from the register's place holds with 0 um; the leaf pin lies further (up to 21.6 um), which the slew estimate counts.

The third change
----------------

.. image:: 16_eco3_window.png

The picture (``build/rel12/eco3/final/eco_cells.png``) shows the spares that the change uses in red, in a window of the final layout from the channel's west end to the output stage.

**Cone.** Synthesized from the channel groups' types (NAND2, NOR2, inverter and the sg13g2_buf_8) by ``tools/synth_spares.tcl``: 41 cells (20 NOR2, 8 NAND2, 9 inverters, 4 buffers) and one spare flop. The four buffers and the three inverters that take the phase bits are instances in flow/eco3_patch.sv, so synthesis keeps them.

**Mapping** (``build/rel12/eco3/eco/mapping.tsv``). The channel groups take the flags group by group, and each group's buffer carries the gathered flag on:

.. list-table::
   :header-rows: 1

   * - Group
     - Flags (state word entries)
     - Spares used
   * - spare_channel_00 (x 450 um)
     - 0, 1, 10, 11
     - 2 NOR2, NAND2, buffer hop_0
   * - spare_channel_01 (x 850 um)
     - 2, 12, 13
     - 2 NOR2, NAND2, buffer hop_1
   * - spare_channel_02 (x 1,240 um)
     - 14
     - NOR2, inverter, buffer hop_2
   * - spare_channel_03 (x 1,640 um)
     - 3, 4, 5, 15
     - 3 NOR2, NAND2, inverter, buffer hop_3
   * - result unit groups 02, 10, 18 (x 2,060 to 2,190 um)
     - 6, 7, 8, 9 (east of the channel)
     - 2 NOR2, NAND2
   * - association 00 and 14, result unit 00, 06 and 12 (at the output stage)
     - 
     - the rest of the OR, the load and push decode, the three phase inverters, and the flag register spare_assoc_00_flop_0

Spares used by type: 20 NOR2, 8 NAND2, 9 inverters, 4 sg13g2_buf_8 and 1 flop (42 spares from the 4 channel groups and 8 groups outside the channel). Each buffer lies 8.6 to 15.9 um from the spare that its driver took. The mapping left out two spares whose pins the held wiring shut in on the first try.

**Nets and layers.** 84 nets were routed in a window of 2,220 x 186 um with 9,328 nets held, and the splice changed 85 nets: the 41 new nets of the cone, the 16 flag nets, the seven sequencer and stage nets that the cone reads, bit 17's old data net, the flag register's scan link, and the tie nets that lost pins. 75 of them touch Metal1, Via1, Metal2, Via2 and Metal3, and 10 (tie nets that only lost pins) Metal1, Via1 and Metal2. No shape on Via3 or above changed (router step's check, and sign-off's frozen check above). The router's rules find 0 violations and 0 antenna violations on the changed nets in the box round the change, and sign-off's DRC, antenna and LVS checks pass.

**Timing.** Sign-off's slack check passes in every mode and corner. The worst path into the flag register, from a flag through the hops: setup +2.899 ns at slow, hold +0.347 ns at fast (the flow's path report on sign-off's SPEF), against -2.081 ns setup on the cone of size-1 gates. Bit 17 of the output stage, which the association tree clocks while the flag register is on the main tree: setup +2.516 ns at slow, hold +1.035 ns at slow and +0.311 ns at fast.

**Scan.** The flag register stays in its chain: 7,215 scan flops on the third revision, all on chains, and the scan shift simulation passes through every chain.

**Hand-off.** Every hand-off report of the third revision lies within 0.009 ns of sign-off's worst slack in each mode and corner (the check allows 0.05 ns).

Not run or open
---------------

- core_clk skew 0.628 ns at the slow corner, over the goal of 0.40 ns (above).
- The third change's grouping of flags follows where this base places their registers. A base placed otherwise needs the grouping derived again; the change script fails where a flag is taken over 300 um from its register.
- The changed nets' own wiring on Metal1 to Metal3 may move in the third change's routing session (run 14).
- Crosstalk, metal density fill, the kit's stricter antenna deck and its extra DRC rules were not run on release 1.2.
- The sizing stage reads the typical slew and the loads on the flow's extraction; its margins (10 ps of slew, 10% of load) were set from run 12's per-net spread and from the constraints' 268 fF, not measured again on this layout.
- Four surviving mutants and untested scan capture, as in release 1.1; 72 of 23,855 RTL compare points rest on random cycles.

Release run
-----------

Release 1.2 is ``make signoff BUILD=build/rel12 SIGNOFF_ARGS=--release`` in a clean clone of commit e0c0704, which holds this run's record, from an empty build folder at 7 threads, in 73 minutes. The clone stood beside the locked limits, so the lock check ran as well. All 28 steps passed::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco3: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         3 of 3 items passed (base; 2 of 2 on each revision)
    PASS  record       17 of 17 items passed (each revision)
    28 passed, 0 failed

Each revision's record check compared its 17 main figures with runs/signoff.csv of the record run above and found them within their bounds; the workload power read 56.698, 56.699, 56.774 and 56.779 mW again. The own checks, hand-off comparisons and the second change alone on the base passed as in the record run.
