Run 05: sort channel fence and the first passing sign-off
=========================================================

The RTL changed after run 04 (the finder's search registered, the parser's readback rule), so the whole flow was rebuilt from synthesis with ``make signoff``, which empties the build folder, builds every stage to GDS, runs the whole sign-off and then the project's own checks. One such run takes 16 minutes on 8 threads: 2 to 3 minutes to GDS and 13 for sign-off.

Three layouts were built on the way. Layout A is the flow of run 04 with the per-clock scan chains (commit 2036f41), and stopped at global routing on congestion. Layout B adds the sort channel fence (commit b3262aa) and went through the whole sign-off with one real miss, the load of two long nets. Layout C adds the flow's load limit and the timed reset bypass (commit 5da1f89) and passes every check. The figures below are of C.

.. image:: 05_channel_fence_signoff.png

The picture shows layout C with its signal wires. The sort channel between the state rows now carries the state update's own traffic, and the finder keeps to the band over LB.

Results
-------

Sign-off of layout C, worst slack in ns (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.255
     - 0.295
   * - func
     - typ_1p20V_25C
     - +2.209
     - 0.184
   * - func
     - fast_1p32V_m40C
     - +3.284
     - 0.098
   * - shift
     - slow_1p08V_125C
     - +3.644
     - 0.295
   * - shift
     - typ_1p20V_25C
     - +5.576
     - 0.184
   * - shift
     - fast_1p32V_m40C
     - +6.621
     - 0.098

The worst func setup path is now a port path (seed_data[45] to u_slots.seed_word[45], 3.0 ns of external delay), and the worst in shift mode is the reset bypass (core_rst_n to u_result.remainder[3] recovery). The flow's own figures, func mode (setup WNS / TNS / hold, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow corner
     - Fast corner
   * - Clock tree, repaired
     - +0.534 / 0 / 0.204
     - +3.311 / 0 / 0.100
   * - Global route, repaired
     - +0.525 / 0 / 0.209
     - +3.474 / 0 / -0.027
   * - Final, flow extraction
     - +0.537 / 0 / 0.283
     - +3.282 / 0 / 0.119

Global routing of C left 2,945 tracks of overflow, its tightest spot at 104% of what detailed routing fills, and detailed routing closed with no violation. DRC, LVS and antenna pass. The cell area is 880,401 um2, a utilization of 52.4% by the specification's definition (standard cells over the core less the macros, measured on the final layout by the floorplan check's script). Sign-off's own utilisation_pct of 67.0% counts the macros with the cells over the whole core, the wire length 3.70 m, power 60.9 mW on the workload and the static drop 0.07% on the feed points of signoff/power_sources.toml.

The last lines of the run::

    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  lvs          14 of 14 items passed, 780 s
    PASS  drc          3 of 3 items passed, 786 s
    SIGNOFF FAIL medlar_dedx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compared with the figures of run 04 (setup -6.52 ns, wire length 3.90 m). The run was therefore repeated with ``make signoff SIGNOFF_ARGS=--record``, which rebuilt C with the same figures and ended::

    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    8 passed, 0 failed

runs/signoff.csv now holds the figures of C.

Diagnosis and fixes
-------------------

**Shift-mode port paths.** In run 04 every scan port was timed against both clocks, so the bounds between the clocks also covered a scan port of one clock and a register of the other. Chains 0 and 1 now hold the link_clk flops (269 each) and chains 2 to 15 the core_clk flops (469 or 470 each), and each scan port is timed against its own chain's clock only. The stitching stops when a domain does not fit its chains at 500 flops. The floorplan check traces all 16 chains and the scan shift simulation passes every bit through them.

**Congestion in the sort channel.** In A, 208 finder flops and 97 result flops sat in the channel, which the placer fills with whatever spills from the band. Global routing stopped on congestion, with 149% of what detailed routing can fill at the channel's west mouth, and 1,032 nets that had to cross the channel's edge against 676 tracks. The router's lines for A, B and C are kept in tools/logs/05_routing.txt.

Only the state update has pins on the state macros, and the finder and the result unit have none, so nothing but the insertion logic needs the channel. Both global placements now fence the channel and the opening under ST2 (2,383 x 100 um, found from the positions of ST0, ST2 and ST3). The fence holds the state update's flops and every cell whose output reaches only the state update's registers and macro pins, 4,269 cells of 80,000 um2, and keeps every other cell out. It is dropped after global placement, because buffers added later join no group and would be legalized out of the channel.

.. list-table::
   :header-rows: 1

   * - Global route
     - A, no fence
     - Fence, as in B
   * - Overflow (tracks)
     - 14,841
     - 2,538
   * - Overflow inside the channel (tracks)
     - 10,194
     - 1,333
   * - Tightest spot
     - 149% at the west mouth
     - 110% at the east end of ST4
   * - Share of the die over 100%
     - 4.8%
     - 0.3%
   * - Wire length (m)
     - 5.26
     - 4.64
   * - Finder / result flops in the channel
     - 208 / 97
     - 0 / 0
   * - Result
     - stopped on congestion
     - routed, slow setup +0.098 ns

**Load.** Sign-off of B failed on two drivers::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer15649/X 303.5 fF (at most 300),
         rebuffer15725/X 302.7 fF (at most 300)

Both are sg13g2_buf_1 cells driving 1.1 mm of channel wire (272 fF in the flow's extraction). The first carries u_state.state_word[184] (entry 10, bit 4 of the edge 5 state word, read from ST2 at the east end of the north row) to the multiplexer that moves entry 10 down into write_data[202] (entry 11, written to ST3 at the west end of the inner row), four cells before the flop. The shift between entries 10 and 11 thus runs from ST2 to ST3, the length of the channel. The routed repair calls its design repair, with the 15% margin, only when a limit is broken, and 272 fF did not break 300. The layout constraints now hold every driver to 300 / 1.12 = 268 fF, the ratio between sign-off's slow-corner wires and the flow's, and electrical passes.

**Shift-mode reset.** With that change one layout missed recovery in shift mode by 0.53 ns (core_rst_n to u_finder.next_bin[6], 12 endpoints). In shift mode scan_mode bypasses the reset synchronizer, and core_rst_n reached the bypass multiplexer through 16 buffers (4.6 ns) before the reset tree. The flow held scan_mode at 0, so it never timed that path. The layout constraints now leave scan_mode free, with a false path from the port itself, and shift recovery has 3.64 ns at worst.

**Four-state check.** The xprop-sim run pulsed the link reset 50 cycles after a readback request. Since the parser change the request waits in the FIFO until the frame's rows drain, and the link reset cleared it, so the check saw two words where it expects three. The reset now waits for the three words. Its self-test still fails on the netlist whose res_valid flop is never reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04, layout D
     - Run 05, layout C
   * - Sign-off setup, func slow / shift slow (ns)
     - +0.243 / -6.52
     - +0.255 / +3.644
   * - Sign-off hold, worst corner (ns)
     - 0.103
     - 0.098
   * - Global route overflow (tracks)
     - 7,096
     - 2,945
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Cell area (um2)
     - 872,244
     - 880,401
   * - Wire length (m)
     - 3.90
     - 3.70
   * - Power (mW), static drop
     - 60.0, 0.06%
     - 60.9, 0.07%
   * - Sign-off checks passed / failed
     - 22 / 7
     - 29 / 0, SIGNOFF PASS

Project checks on C: scan-sim, xprop-sim, hold-area, leaf-sinks, wd-slack and check-floorplan pass.

Not checked
-----------

- Crosstalk. The repair's crosstalk cures are off and sign-off does not judge it.
- Metal density fill, and the stricter antenna deck of the closing notes.
- The rtl check proves 23,787 of 23,855 compare points. The other 68 (u_finder.pk_charge and more) rest on 20,000 random cycles.
- Scan capture and stuck-at coverage. The chains are only shifted.
- Equivalence runs with scan_en and scan_mode at 0, and the scan outputs are not compared.
