Run 08: second late change, unmatched clusters in the trailer
==============================================================

The second late change was made by flow/eco2_unmatched.tcl on the routed database of the first change (run 07), in the build folder of run 07, at commit f23726c after two fixes to the script (below). Its own sign-off (signoff/medlar_dedx_eco2.toml, the locked limits, a [frozen] table against the first change's final DEF) gave SIGNOFF PASS with 30 checks. The same script was then run on the base alone, as it must apply there if its approval comes first. The ECO revision that is handed off carries both changes.

.. image:: 08_eco2_unmatched.png

The picture shows the window of the final layout from x = 2,353 to 2,645 um and y = 485 to 641 um, between association and the opening of the sort channel: the change's 96 cells in red, the 6 clock leaf buffers whose leaves took the new registers in blue, and the placed cells in grey (fill cells left out).

The change
----------

The new module unmatched_count registers association's no-candidate event and its context, and keeps an 8-bit count for each frame context. The output stage of the result unit ORs the reported context's count into trailer bits [28:21] when the trailer is pushed and its frame was not aborted. The specification gives the design and the design review its cases (E1, E3, E4).

The script synthesizes that logic alone (flow/eco2_patch.sv around the patched unmatched_count) and builds its 96 cells into the database. It finds every signal it needs by register name: s3_cluster and s3_ctx in association, the data input of the state update's s4_update (the match signal), context_busy in the track slots, the result unit's phase, stage_valid, frame_open, report_ctx and pending_abort, the parser's rb_valid, and the data nets of the output stage's bits 21 to 28. The 18 new registers are scan registers. Each joins the nearest ungated core_clk leaf that stays within the fanout limit of 8 (six leaves took 1 to 4 each), takes its reset and scan enable from a nearby core-domain register's nets, and the 18 are stitched into chain 12 between u_assoc.s3_charge[1] and u_assoc.s2_charge[6].

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Cells added
     - 96 (18 scan registers, 78 gates)
     - 150
   * - Start cells moved, removed, resized
     - 0, 0, 0
     - 400 moved, none over 15 um
   * - Largest displacement of a start cell
     - 0.00 um
     - 15 um
   * - Clock cells added, moved or resized
     - 0 (18 sinks added to 6 existing leaves)
     - 0
   * - New cells: farthest from the place their logic set, after legalization
     - 110 um (31 cells moved over 12 rows, where the neighbourhood was full)
     - 
   * - Nets rerouted (sign-off's count)
     - 185
     - 
   * - Scan chain 12
     - 487 flops (469 before)
     - about 500
   * - Hold buffers
     - 0.99% of the cell area (none added)
     - 8%

The move check against the first change's layout::

    eco moves: cells added 96 (0 on the clock network), removed 0, resized 0, moved 0 (limit 400)
    eco moves: largest displacement 0.00 um (limit 15.0 um, Manhattan)
    eco moves: new cells on existing clock cells 18

Changed paths
-------------

Worst slack in ns, from scripts/path_slack.tcl on each layout with its own sign-off SPEF (func mode). The start is the first change's layout.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Corner
     - Setup, start
     - Setup, ECO 2
     - Hold, start
     - Hold, ECO 2
   * - trailer bits stage_data[28:21]
     - slow
     - +4.034
     - +3.297
     - 0.686
     - 0.785
   * - trailer bits
     - fast
     - +6.581
     - +6.352
     - 0.239
     - 0.283
   * - s4_update (the match signal, now with one more load)
     - slow
     - +2.658
     - +2.486
     - 0.915
     - 1.172
   * - s4_update
     - fast
     - +5.967
     - +5.905
     - 0.304
     - 0.389
   * - the 18 new registers
     - slow
     - 
     - +2.239
     - 
     - 0.586
   * - the 18 new registers
     - fast
     - 
     - +5.836
     - 
     - 0.207

Sign-off
--------

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed          (against the patched RTL, resynthesized)
    PASS  frozen       4 of 4 items passed          (ports, pins, pin order, outline: 0 changes)
    PASS  parasitics   3 of 3 items passed
    PASS  goals        6 of 6 items passed          (cells_added 96, cells_moved 0, die area)
    figures: ... cell_area_um2=8.7974e+05 wire_length_um=3.8223e+06 power_mw=60.312 setup_slack_ns=0.19271 hold_slack_ns=0.1056
    SIGNOFF PASS medlar_dedx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The clock tree is left out of the [frozen] keep list, because the new registers join existing leaves, which the requirements allow and which that item counts as a change. The move check holds the rest of it: every clock buffer, inverter and gate keeps its place and cell, and every start sink keeps its leaf.

The patched bench passed its 12 runs with the directed cases in the overflow run: 0, 1, 254, 255, 256 and 300 unmatched clusters in a frame, counts of consecutive frames kept apart while trailers are held by res_ready low, a frame aborted by a link reset and one cut by a core reset. Coverage is 99.70% of lines and 98.91% of branches, mutants 28 of 30 and 18 of 20 (the base's four survivors, drawn again). The project's own checks passed: scan shift through all 16 chains, the four-state simulation, hold-buffer area 0.99%, write-data slack +0.963 ns.

Two faults of the script were found on this run and fixed before the figures above. The first layout named the new registers with plain brackets, which DEF and SPEF read as bus bits, so sign-off found no parasitics on 62 of their nets and could not run the power and drop checks. The names now carry escaped brackets like every other register. The scan link was then chosen from a place the renaming had broken, which stopped the script.

The second change alone on the base
-----------------------------------

The same script on the base of run 06 (``make eco2-base-check``), with the patches of the second change alone:

- layout: 96 cells added (18 scan registers on existing leaves, stitched into chain 12), 0 start cells moved, removed or resized, 184 nets rerouted,
- equivalence with the resynthesized RTL of the base plus the second change, and the comparison with that RTL (rtl): passed,
- the [frozen] items against the base (ports, pins, pin order, outline) and the goals on cells added and moved: passed,
- timing in every mode and corner (slack): passed, setup +0.193 ns at the slow corner and hold 0.106 ns at the fast one, the base's own worst paths,
- the patched bench of the second change alone: 12 runs passed.

The sign-off ran these checks only (``--only design,bench,equiv,rtl,frozen,placement,goals,slack``), which gives SIGNOFF PARTIAL. The revision that is signed off in full is the one above, with both changes.

Not checked
-----------

- The same items as run 06. The kit's extra DRC rules on this layout are in the release record.
- The 31 new cells that legalization placed up to 110 um from their first place cost no timing here, but a denser neighbourhood would. Spreading the first places over the free sites around each cell's logic would keep them closer.
