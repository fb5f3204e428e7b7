Run 14: the third change with spares and metal alone
====================================================

The third change sets bit 17 of each track result to the OR of the reported word's 16 entry flags (specification, Third change). It is made on the ECO revision's routed database with spare cells and metal alone: ``make eco3-layout``, whose steps are the cone's synthesis from the spare types, the mapping onto free spares, the DEF edits with stub cuts, the routing session in a window of held nets, the splice, the checks and the flow's final stage. The trials below, and the figures of the kept form, were made in build/sp1 on a trial base of run 13 (the spare groups of commit 420bca8, with 45 groups and stray registers to 60 um), with the change's scripts of commit 8d0b876. Run 15 builds the same change on its own base. Run 16 timed the third revision for the first time: this cone of size-1 gates missed setup into the flag register by 2.08 ns at the slow corner, and the kept form there gathers the flags group by group along the channel with a strong spare buffer in each channel group (run 16, The third change).

.. image:: 14_eco3_window.png

The picture (``build/sp1/eco3/final/eco_cells.png``) shows the spares that the change uses in red, in a window of the final layout.

Cone and mapping
----------------

Synthesized from the spare types alone, the cone is 27 gates: 13 NOR2, 7 NAND2, 3 AOI21, 2 AND2 and 2 inverters, plus the spare flop that holds the flag. The review of the plan had the cone tap the flags where they arrive in the result unit, but on the layout the saturated count's gates sit in the sort channel next to the state word registers, and a flag's pin nearest to the output stage lies anywhere from x = 365 to 2,235 um. The first mapping, on groups outside the channel only, put gates up to 716 um from their places, and the routing session then left 49 shorts between the flag branches at the channel's east opening, the global-route hot spot: sixteen branches on Metal2 and Metal3 had to leave the channel there. With four small groups inside the channel (run 13), the first levels of the OR tree gather the flags where they are, and fewer wires leave the channel.

The mapping of the kept form (``build/sp1/eco3/eco/mapping.tsv``) used 27 spare gates and one spare flop from 10 groups: 5 gates of spare_result_12, 5 of spare_channel_02, 4 each of spare_channel_01, spare_channel_03 and spare_assoc_00, 2 each of spare_result_06 and spare_result_02, and one each of spare_result_16 and spare_assoc_14, with the flag in spare_assoc_00's flop. The gates lie a mean 74.6 um and at most 348.5 um from the places that their connections give them; the far ones are the first levels of the OR tree, whose flags lie along the whole channel.

Routing
-------

Each try that the kept form fixes:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Fix
   * - Changed nets routed whole, detailed route up to Metal5, window round every pin of the changed nets (the channel)
     - a Metal4 patch on a state word net; the splice stopped
     - the router keeps to Metal2 and Metal3
   * - Same, with the detailed route up to Metal3
     - Metal4 jumps in the branches through the channel, and the long state word nets would be routed anew
     - a net that gains a branch is seen in the window as its new pins, the nearest old pin and the Metal1 to Metal3 wiring between
   * - Local nets as above
     - the router cut back the wiring that leads up to Metal4 or out of the window, and four state word nets came out in two pieces
     - a pin of the scratch design marks each such end
   * - Ends marked
     - 13 shorts and a spacing fault against wiring of the same nets that the window did not show
     - the rest of a local net's wiring in the window is held under a name of its own, and markers on those held parts alone are not counted
   * - Kept form
     - 66 nets routed in 4.6 s in a window of 2,191 x 174 um with 8,491 nets held; 0 violations that involve a routed net in the changed area
     - 

Spare pins shut in by held wiring end a try with DRT-0073. The script then leaves that spare out and maps again; the kept form needed one such try.

Checks
------

The router step's check compares the output DEF with the start: every net other than the changed ones is unchanged, no element on Via3 or above changed, every changed net is one connected piece and touches no other net's pin. The router's rules then run on the whole output in the box around the changed wiring, with the antenna check of the changed nets. On faulty copies of its own output (``make eco-wires-selftest``) the check fails each time: a branch left unrouted (not connected), a stub left on a moved pin (wiring touches a pin of another net), a Metal4 wire moved one track (wiring changed on Metal4) and a neighbour's Metal3 wire copied into a new net (not connected).

On the kept form::

    check: wiring changed within (340.45 544.22) (2501.62 691.42) um, 5 um margin included
    check: PASS (0 faults)
    check drc: eco3.def: 0 violations in 340455 544215 2501625 694785
    check drc: eco3.def: 0 antenna violations on 69 changed nets

Sign-off's frozen and equivalence checks of the third revision on that layout (``signoff run signoff/medlar_dedx_eco3.toml -D build=build/sp1 --only frozen,equiv``)::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  frozen       12 of 12 items passed, 117 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 69

The 69 nets are the 27 new nets of the cone, the 16 flag nets, the seven sequencer and stage nets that the cone reads, bit 17's old data net, the flag register's scan link, and the tie nets that lost pins.

Sign-off of the third revision holds the ECO revision's base layers, clock tree and the layers Metal4, Metal5, TopMetal1, Via3, Via4 and TopVia1 with [frozen]; on the sp1 trial its frozen and equivalence checks passed (above). Its whole sign-off was not run on the trial, and its slack check, first run in run 16, fails on this form.

Not run or open
---------------

- The changed nets' own wiring on Metal1 to Metal3 may move in the routing session; the plan had it kept as it was. Every other net's wiring is unchanged.
- The flag's register is a spare flop on the main tree, and bit 17 of the output stage is on the association tree, so the one new register path crosses the two trees; sign-off's hold check covers it.
- Crosstalk, fill and the stricter antenna deck were not run on the third revision.
