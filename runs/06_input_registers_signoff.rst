Run 06: input registers at their pins, closure review of the base
==================================================================

Run 06 is ``make signoff BUILD=build/run06 SIGNOFF_ARGS=--record`` from an empty build folder at commit 1a2e957, on 8 threads: 3 minutes to GDS, 12.5 minutes of sign-off, then the project's own checks and the hand-off views. It gave SIGNOFF PASS with the locked limits, which now hold the outline goal, and every own check passed. It settles the base before the late changes freeze its macros, clock tree and cell places.

.. image:: 06_input_registers_signoff.png

The picture shows the routed layout with its signal wires. It looks much as run 05 did, since only the port registers and the repair changed.

What changed after run 05
-------------------------

**Locked limits.** signoff/medlar_dedx.limits.toml is the locked copy again, with the outline goal on die_area_um2 (2,480,000 to 2,535,000 um2). The die is 2,508,092 um2. The cell entry of 64,000 is the level's ceiling, not the estimate, so the project's own pending row on it was removed and signoff/pending is gone. The specification gives the planned size as about 44,000 cells at SLOTS 12.

**Input registers beside their pins.** Run 05's worst func path was seed_data[45] into u_slots.seed_word[45] at +0.255 ns, although the register has 5.08 ns from its pin. The register sat at x = 2,658 um, 2.45 mm east of its pin at x = 206 um, next to the twelve next-frame seed copies that it feeds. The path ran through one port buffer, nine max_cap and wire buffers and two inverters, 3.9 ns in all. The clock was not the cause (the port registers were within 0.02 ns of the mean arrival). The sample interface had the same fault: u_fifo.input_data sat at x = 1,690 to 2,218 um, about 2 mm from the west pins, at +1.75 ns.

A fence around the pins during global placement (first try) turned the whole band round: the slots and association went to the west end, away from the cluster buffers, and placement timing fell from +0.23 to -0.74 ns. The flow now moves the registers after global placement instead (flow/port_registers.tcl, called from the post-placement hook). The box beside each interface's pins is found by query from the pin shapes and trimmed to clear the macros' halo. The registers that each input reaches through buffers and at most one other cell, with the cells on the way, go into it in pin order. For samples that is 94 cells in 41 x 118 um, for seeds 197 cells in 63 x 145 um.

Output registers are left with their logic. Moving them too (second try) put seed_ready, whose data comes from the slots' activation at the east end, at the north-west pins, and that one-cycle path then crossed the die twice: -0.11 ns in sign-off. Their pin paths have 5 ns and more.

**Routed repair margin.** With the registers moved, the worst path was u_finder.head_bin[8] to u_finder.next_second[1]: +0.54 ns in the router's extraction but +0.01 ns in sign-off. An a21oi_1 on it drove 104 fF at 1.35 ns of slew, where sign-off's 12% heavier wires cost most. The routed repair now keeps 0.7 ns of setup margin instead of 0.5. A wider load and slew margin (30% for 15%) was tried alongside and gained less (+0.58 ns in the router's extraction).

Sign-off figures
----------------

Worst slack in ns, run 05 against run 06 (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, run 05
     - Setup, run 06
     - Hold, run 05
     - Hold, run 06
   * - func slow_1p08V_125C
     - +0.255
     - +0.193
     - 0.295
     - 0.293
   * - func typ_1p20V_25C
     - +2.209
     - +3.074
     - 0.184
     - 0.175
   * - func fast_1p32V_m40C
     - +3.284
     - +3.709
     - 0.098
     - 0.106
   * - shift slow_1p08V_125C
     - +3.644
     - +2.747
     - 0.295
     - 0.293
   * - shift fast_1p32V_m40C
     - +6.621
     - +6.241
     - 0.098
     - 0.106

The worst func path is now internal to the finder: u_finder.head_bin[7] to u_finder.next_second_found at +0.193 ns. The next are the same start to next_first[8] and next_first[5] at +0.337 and +0.347 ns. The worst shift path is the reset bypass into u_result.remainder (recovery), as before.

The sign-off's last lines::

    figures: ... synth_cells=43654 die_area_um2=2.5081e+06 core_area_um2=2.4206e+06 cell_area_um2=8.7772e+05
    wire_length_um=3.8078e+06 power_mw=60.225 period_ns=8.333 setup_slack_ns=0.19271 hold_slack_ns=0.1056 ...
    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Interfaces
----------

Worst slack at each interface, from scripts/interface_slack.tcl on run 06's final database and the sign-off's SPEF of each corner, one corner a session, func mode except for the scan ports (shift). Run 05's slow-corner setup from the same script is given for comparison. scan_en and scan_mode are held by case analysis in both modes, so they have no timed path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup slow, run 05
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - samples in (smp_valid, smp_data)
     - +1.755
     - +4.782
     - 0.345
     - +5.333
     - 0.122
   * - sample ready out
     - +2.126
     - +2.148
     - 2.492
     - +4.141
     - 0.853
   * - seeds in (seed_valid, seed_data)
     - +0.290
     - +3.856
     - 0.226
     - +4.537
     - 0.106
   * - seed ready out
     - +2.255
     - +3.719
     - 0.801
     - +4.596
     - 0.225
   * - results out (res_valid, res_data)
     - +2.793
     - +2.729
     - 0.788
     - +4.080
     - 0.228
   * - result ready in
     - +2.176
     - +2.081
     - 0.444
     - +3.712
     - 0.143
   * - scan in (shift)
     - +25.749
     - +26.797
     - 0.227
     - +28.735
     - 0.104
   * - scan out (shift)
     - +26.430
     - +26.493
     - 0.558
     - +28.596
     - 0.135

The script times without the sign-off's port driver, so its seed figure for run 05 (+0.290) is 0.035 ns above the sign-off's (+0.255).

Utilization
-----------

By the specification's definition (standard cells without taps, fill or antenna diodes, over the core less the macros), from the floorplan check's script: 46.5% at floorplan, 49.9% after placement and 52.2% on the final layout (877,687 um2). Sign-off's own utilisation_pct is 66.8%, because it counts the macros with the cells over the whole core. Run 05's final figure by the same script was 52.4%.

Room for the late changes
-------------------------

From scripts/eco_room.tcl on the final layout, with fill cells counted as free:

.. list-table::
   :header-rows: 1

   * - Place
     - Local density
     - Free within 15 um
     - Needed (twice the cells' area)
   * - Sort channel (2,383 x 100 um)
     - 48.4% (limit 65%)
     - 113,220 um2 in the channel
     - 
   * - ECO 1: the state update's charge and saturation registers and the loads of their outputs (61 cells)
     - 41.1% within 30 um
     - 17,208 um2 (9,484 sites)
     - 400 um2
   * - ECO 2: association's edge 3 registers and the trailer bits of the output stage (57 cells)
     - 56.8% within 30 um
     - 13,358 um2 (7,362 sites)
     - 2,848 um2

The room is many times what each change needs, so nothing was opened in the base. Both changes were then tried on this layout (see runs 07 and 08) and moved no start cell.

Clock tree
----------

From scripts/clock_tree.tcl on run 06, sign-off's SPEF and its workload power table. Insertion delay is the mean of early and late arrival at the register clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk slow
     - core_clk fast
     - link_clk slow
     - link_clk fast
   * - Insertion, registers (min / mean / max, ns)
     - 2.372 / 2.499 / 3.273
     - 1.044 / 1.081 / 1.392
     - 1.538 / 1.562 / 1.599
     - 0.702 / 0.719 / 0.730
   * - Insertion, SRAM clock pins (min / mean / max, ns)
     - 1.730 / 1.955 / 2.612
     - 0.781 / 0.852 / 1.077
     - 
     - 
   * - Skew at the registers (ns)
     - 0.901
     - 0.349
     - 0.061
     - 0.028

core_clk has 2,711 buffers and inverters (27,806 um2) and 28 clock gates (864 um2) over 1,798 leaf nets, link_clk 366 (4,329 um2) and 16 gates (494 um2) over 220 leaves. No leaf has more than 6 sinks, and the mean is 3.9 on core_clk. The clock network takes 13.94 mW of the 60.23 mW workload (23.1%): core_clk 13.26 mW, link_clk 0.67 mW.

That share is large, so leaves of 8 were tried at the clock tree stage on the same placement (both clocks, 6 threads, with the output registers still moved, which changes nothing at this stage):

.. list-table::
   :header-rows: 1

   * - Leaves
     - Leaf buffers
     - Clock cells
     - Clock cell area (um2)
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
   * - at most 6 (as built)
     - 1,837
     - 2,882
     - 34,145
     - +0.672
     - 0.163
   * - at most 8
     - 2,055
     - 3,018
     - 33,617
     - +0.675
     - 0.223

Leaves of 8 gave more leaf buffers, not fewer. The leaves are bounded by the 50 um cluster diameter (kept because a cluster that spans the inner state row detours its wire around it), not by their sink count: at 6 the mean is 3.9. Their cost in timing was nil, but so was the gain, so the tree stays as built, with leaves of at most 6 everywhere. Of core_clk's 2,711 buffers and inverters, about 900 lie above the leaves and carry the clock 3 mm along the band from its pin at the west end, which a leaf size does not change.

Own checks
----------

- scan shift through all 16 chains (269 to 470 flops),
- four-state simulation of the RTL and the synthesized netlist,
- hold buffers 0.99% of the cell area (991 cells, 8,711 um2; limit 8%),
- 1,322 free sink positions on ungated leaves in the association region (16 needed), no leaf there over 6,
- write-data slack +0.989 ns at u_state.write_data[220] on sign-off's slow SPEF (0.5 ns needed); see the next paragraph,
- floorplan and final-layout checks (aspect 4.02, macros, pins, layers, 16 chains),
- hand-off views and their checks, with each signal pin's antenna data in the LEF.

The write-data check as it ran in this make (and in run 05) gave +2.184 ns (run 05: +2.208 ns), which was wrong: its extraction never reached the timer, so every wire counted as none (the layout tool's warning is in tools/logs/06_wd_slack.txt). Timed again on the same layout with sign-off's slow-corner SPEF, the worst write-data path is u_state.write_data[220] at +0.989 ns, still above the 0.5 ns that the first late change needs. The check now uses sign-off's SPEF when the sign-off has run, and otherwise the flow's extraction passed through a SPEF file, and it fails when more than 500 drivers are left without parasitics; its self-test shows that case failing on a SPEF cut after its first net.

Global routing left 4,187 tracks of overflow (run 05: 2,945), with its tightest spot at 116% of what detailed routing fills, at the channel's opening under ST2. Detailed routing closed with no violation, and DRC, LVS and antenna pass. Static IR drop is 0.085% (1.02 mV).

Not checked
-----------

- Crosstalk, metal density fill and the kit's stricter antenna deck.
- The kit's extra DRC rules, left out over 10,000 cells as the sign-off configuration states (run on the release layouts, see the release record).
- Clock power with leaves of 8 was not measured at the workload, only the tree's cell count and area at the clock tree stage.
