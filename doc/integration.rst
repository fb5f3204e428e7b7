Integration notes
=================

Medlar-DEDX is delivered as a hard block for the channel between the seeding block (north) and the raw-data buffer (south). These notes give what the chip needs to place, power, clock and time it. The port behaviour is in the interface note, and the block's internals in the specification.

Views
-----

``make handoff`` builds the views of the base revision into build/handoff/ (or into the handoff/ folder of the build that ``BUILD`` names), and ``make handoff-eco2`` those of the ECO revision into handoff_eco2/. Both are built by ``make signoff``. Each holds:

- GDS of the block (kit cells and SRAMs merged),
- LEF abstract with pins, each signal pin's antenna data, and obstructions on Metal1 to Metal5, with the TopMetal1 supply straps as pins,
- Liberty timing views at the slow, typical and fast corners, each written in its own session,
- the final netlist (Verilog) with and without supply connections, and the synthesized netlist,
- SPEF at the slow (max RC) and fast (min RC) corners,
- the SDC of each mode (func.sdc and shift.sdc, with common.sdc, which both read),
- timing reports in timing/, setup and hold for each mode and corner, with the 50 worst endpoints and the 3 worst paths of every path group.

The LEF has no obstruction on TopMetal1, because the chip reaches the supply straps there from TopMetal2 and the block has no other shapes on that layer.

The chip checks antennas on the nets into the block from the LEF alone. Each input pin carries ANTENNAGATEAREA, the gate area of every cell input that its net reaches inside the block, and ANTENNADIFFAREA where an antenna diode sits on that net. Each output carries ANTENNADIFFAREA, the diffusion area of the cell that drives it. The area is given on the layer where the block's wire joins the pin. smp_data[26] and smp_data[27] reach no cell (no word format uses those bits), so their gate area is 0.

The Liberty views are written from the func constraints without set_driving_cell, so no driver delay is counted into their arcs. Each view holds the block's clock tree delay, and the chip must time it with propagated clocks. With ideal clocks the timer takes the tree delay off every clock-to-output arc. The views leave out the crossing bounds between core_clk and link_clk, because the model writer drops exceptions given with -to. Every data port's arcs refer to its own clock only, so no arc is affected.

Each corner's parasitics are extracted as sign-off extracts them: by OpenROAD from the final DEF, with the kit's nominal extraction rules and the technology LEF's cut resistance (20 ohm a cut for Via1 to Via4), and with the rules' capacitance tables scaled by sign-off's factor for the corner, 1.12 at the slow corner (max RC) and 0.88 at the fast corner (min RC). The typical SPEF is nominal and stays in the work folder. Wire resistance is the same at every corner. Each SPEF holds sign-off's capacitance on every net. Each Liberty view is written and each report is timed on its own corner's SPEF, in a session of that corner alone. The SPEF is read before the SDC and again after it, as sign-off does, because the port budgets count from the register nearest the mean clock arrival and the SDC picks that register by the timing it sees.

On the release 1.2 layout (run 16) the base's reports lie within 0.009 ns of sign-off's worst slack in every mode and corner, and those of the ECO revision and the third revision within the same:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func slow_1p08V_125C
     - +0.389
     - +0.388
     - 0.265
     - 0.265
   * - func typ_1p20V_25C
     - +3.287
     - +3.287
     - 0.188
     - 0.188
   * - func fast_1p32V_m40C
     - +3.848
     - +3.848
     - 0.129
     - 0.129
   * - shift slow_1p08V_125C
     - +1.357
     - +1.348
     - 0.265
     - 0.265
   * - shift typ_1p20V_25C
     - +4.212
     - +4.212
     - 0.188
     - 0.188
   * - shift fast_1p32V_m40C
     - +5.845
     - +5.844
     - 0.129
     - 0.129

The build stops unless these checks pass (check.txt in the hand-off folder):

- every view is present and not empty,
- each Liberty view reads back in OpenSTA and has every port bit of the final netlist, with its direction,
- the LEF has every port bit, VDD and VSS on TopMetal1, and the die size of the final DEF,
- every signal pin of the LEF has its antenna data, equal to what an independent count from the final DEF and the kit's LEF gives,
- every timing report names its mode, corner and check and holds at least one path,
- the fast view's latest and earliest clock-to-output are below the slow view's,
- the slow and fast SPEF hold 1.12 and 0.88 times the typical SPEF's total capacitance (within 0.005), on the same nets.

``make handoff-selftest`` runs the checks on copies of the views with one fault each, and each must fail. Once sign-off has run on the same layout, ``make handoff-signoff`` compares every hand-off report with sign-off's timing of its mode and corner. It fails where the worst slack differs by more than 0.05 ns, or where one of sign-off's ten worst endpoints is missing from the report, and ``make handoff-signoff-selftest`` shows it failing on a report cut short.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place and order (um from the south-west corner)
   * - West
     - scan_in[0:15], scan_out[0:15], scan_en, smp_ready, link_rst_n, smp_valid, scan_mode, link_clk, smp_data[0:31]
     - Metal3
     - from y = 428.8 to 616.1; scan_in[15] at 428.8 up to scan_in[0] at 441.4, scan_out[15] at 458.2 up to scan_out[0] at 470.8, smp_data[31] at 590.1 up to smp_data[0] at 616.1
   * - North, west 250 um
     - core_rst_n, seed_valid, seed_ready, seed_data[0:47]
     - Metal2
     - from x = 200.1 to 249.1; seed_data[47] at 204.0 up to seed_data[0] at 249.1
   * - North, gap between ST1 and ST2
     - core_clk
     - Metal2
     - x = 1843.7, at the west end of the 14.7 um gap (x = 1843.4 to 1858.1)
   * - East
     - res_valid, res_data[0:31], res_ready
     - Metal3
     - from y = 580.9 to 611.9; res_valid at 580.9, res_data[31] at 581.7 up to res_data[0] at 607.7, res_ready at 611.9

The places are those of release 1.1 (run 12), which moved core_clk from the seed window to the middle of the north edge, where the chip's clock must now reach the block. The ECO revision keeps every pin (the sign-off's frozen check holds pins and their order). Every input has a buffer behind it and every output comes from a buffer, so the chip sees one cell load and one cell drive at each pin.

Timing
------

The block's constraints assume an sg13g2_buf_4 driving each input and a 20 fF load on each output. Port budgets count from the mean clock arrival at the block's port registers. The external share of each budget is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External share
   * - smp_valid, smp_data
     - link_clk
     - 4.0 ns
   * - smp_ready
     - link_clk
     - 4.5 ns
   * - seed_valid, seed_data, seed_ready
     - core_clk
     - 3.0 ns
   * - res_valid, res_data, res_ready
     - core_clk
     - 3.3 ns
   * - scan ports
     - both
     - 25% of the period

Each clock's insertion delay inside the block, from its pin to the register clock pins (the mean of early and late arrival, release 1.2, run 16, sign-off's extraction of the base). core_clk enters at the middle of the north edge; its tree is that of run 11 with the association region's own tap (run 13). The ECO and third revisions add no clock buffer; their new registers join existing leaves, and their insertion delays were not tabulated:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min / mean / max (ns)
     - SRAM clock pins, min / mean / max (ns)
     - Skew at the registers (ns)
   * - core_clk
     - slow_1p08V_125C
     - 2.533 / 2.708 / 3.161
     - 1.721 / 2.072 / 2.789
     - 0.628
   * - core_clk
     - typ_1p20V_25C
     - 1.581 / 1.691 / 1.972
     - 1.084 / 1.294 / 1.726
     - 0.390
   * - core_clk
     - fast_1p32V_m40C
     - 1.043 / 1.123 / 1.299
     - 0.733 / 0.863 / 1.130
     - 0.256
   * - link_clk
     - slow_1p08V_125C
     - 1.634 / 1.670 / 1.769
     -
     - 0.134
   * - link_clk
     - typ_1p20V_25C
     - 1.054 / 1.084 / 1.106
     -
     - 0.052
   * - link_clk
     - fast_1p32V_m40C
     - 0.716 / 0.758 / 0.777
     -
     - 0.060

The chip's tree must allow for these delays. The port budgets above already count from the mean register arrival, so a chip that balances its own flops to that mean sees the budgets as stated.

core_clk (120 MHz) and link_clk (100 MHz) are asynchronous. The resets are asynchronous and active low. Their minimum lengths and what each reset alone does are given in the interface note under Resets. The chip must keep scan_en and scan_mode at 0 in functional mode.

Scan
----

In scan shift both clocks run at 25 MHz, with scan_en and scan_mode at 1. Chain k runs from scan_in[k] to scan_out[k], and each chain shifts on one clock:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, base revision
     - Flops, ECO revision
   * - 0, 1
     - link_clk
     - 269 each
     - 269 each
   * - 2 to 15
     - core_clk
     - 469 or 470 each
     - the same, but chain 12 has 487 (the 18 registers of the unmatched count)

No chain ends on a synchronizer's first stage. The chains are shifted in simulation through every chain of every revision, the spare flops included. Capture with functional clocks is not tested.

Revisions
---------

The base revision, the ECO revision and the third revision have the same pins, port timing budgets, outline, supply straps and clock tree. The ECO revision carries two late changes, both applied as scripts to the routed database:

- A saturated cluster enters the sort at full scale (131,071). Seen at the ports, the mean of a track with saturated clusters changes.
- Bits [28:21] of the frame trailer carry the frame's count of unmatched clusters, which the base revision sends as 0.

The third revision adds a third change to the ECO revision, made with spare cells and metal alone, so only the masks of Metal1 to Metal3, Via1 and Via2 change:

- Bit 17 of each track result carries the track's saturation flag, which the earlier revisions send as 0.

The interface note gives all three under Revisions. Nothing else at the ports changes, and the chip needs no new constraint. ``make handoff-eco3`` builds the third revision's views into handoff_eco3/, as for the others.

The crosstalk revision is the third revision with the drivers behind its crosstalk bound failures sized or buffered. Its function, pins, port budgets, outline, supply straps and clock tree are the third revision's, and ``make handoff-eco4`` builds its views into handoff_eco4/. It is an all-layer revision: sized and added cells change the base layers, so integration takes a full mask set of it in place of the third revision's. It is the revision for integration.

16-slot derivative
------------------

The derivative medlar_dedx_s16 is a separate block with all three changes and 16 track slots. It fits the same channel: the die is 3,335.04 x 790.02 um, the height of the 12-slot block and 160.32 um longer, with the same macro rows from the west and the added width at the east end. Its views carry its own name (``make s16-handoff`` builds them into s16/handoff/ of the build folder) and are made and checked as for the base. Its pins stay on their edges and layers, and only their places along the west and east edges differ:

.. list-table::
   :header-rows: 1

   * - Edge
     - Place and order (um from the south-west corner)
   * - West
     - from y = 417.9 to 616.1; scan_in[15] at 417.9 up to scan_in[0] at 430.5, scan_out[15] at 460.7 up to scan_out[0] at 473.3, link_clk at 536.3, smp_data[31] at 590.1 up to smp_data[0] at 616.1
   * - North, west 250 um
     - as the base, from x = 201.1 to 249.1
   * - North, core_clk
     - x = 1843.7, as the base, in the gap between ST1 and ST2
   * - East (x = 3,334.7)
     - from y = 582.5 to 610.3; res_data[31] at 582.5 up to res_data[0] at 608.6, res_ready at 609.4, res_valid at 610.3

Its supply straps follow the same pitch over the longer die, and its IR feed points at the assumed TopMetal2 crossings are its own (signoff/medlar_dedx_s16.power_sources.toml). The port budgets, the constraints and the scan chains are the base's. Its clock insertion delays (mean of early and late arrival, release 1.3, run 17, sign-off's extraction) are longer than the base's, link_clk's by about 1.2 ns at the slow corner, and the chip's tree must allow for them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min / mean / max (ns)
     - SRAM clock pins, min / mean / max (ns)
     - Skew at the registers (ns)
   * - core_clk
     - slow_1p08V_125C
     - 2.806 / 3.003 / 3.444
     - 1.910 / 2.319 / 2.963
     - 0.637
   * - core_clk
     - typ_1p20V_25C
     - 1.731 / 1.852 / 2.124
     - 1.184 / 1.430 / 1.820
     - 0.393
   * - core_clk
     - fast_1p32V_m40C
     - 1.116 / 1.205 / 1.391
     - 0.777 / 0.936 / 1.188
     - 0.274
   * - link_clk
     - slow_1p08V_125C
     - 2.864 / 2.957 / 3.010
     -
     - 0.147
   * - link_clk
     - typ_1p20V_25C
     - 1.801 / 1.863 / 1.902
     -
     - 0.101
   * - link_clk
     - fast_1p32V_m40C
     - 1.197 / 1.238 / 1.274
     -
     - 0.077

Its hand-off reports lie within 0.003 ns of its sign-off in every mode and corner (run 17).

Power
-----

The block's supply pins are TopMetal1 straps, VDD and VSS, running north to south across the whole die. The chip connects them from its TopMetal2 grid, and nothing of the block is on TopMetal2. We assume the chip's TopMetal2 straps run west to east, one VDD and one VSS in every 150 um of height (VDD at 75 um plus multiples of 150 um from the block's south edge, VSS at multiples of 150 um), so that each block strap is fed where it crosses a chip strap of its net. The sign-off's IR-drop analysis feeds the grid at exactly those points. The static IR drop limit of 3% per rail is the block's own share. The chip's drop down to those points comes on top and is the chip's to budget.

Not checked
-----------

- Crosstalk and the chip's own antenna check on this LEF were not run.
- Metal density fill is not in the block. The kit's stricter antenna deck was not run.
- The Liberty views are not compared arc by arc with sign-off's timing; their reports' worst slack is compared in every mode and corner (above).

133 MHz speed grade
-------------------

The speed grade medlar_dedx_f133 is a separate block with the crosstalk revision's function and core_clk at 7.5 ns (133 MHz). It drops into the base's place: the die is the base's 3,174.72 x 790.02 um, and every pin keeps the base's place, layer, size and order, which the build checks against the base's hand-off LEF. Its supply straps and IR feed points are the base's. ``make f133-handoff`` builds its views into f133/handoff/ of the build folder, named medlar_dedx_f133, made and checked as for the base.

The chip must clock core_clk at 7.5 ns. link_clk stays at 10 ns and scan shift at 40 ns. The external shares of the port budgets are the base's absolute figures in the table under Timing, so the chip's own timing toward the block does not change, and the block takes the tighter cycle inside. The crossing and reset bounds inside the block become 7.5 ns.

Worst slack at each interface on the grade's development layout (run 24) and on the crosstalk revision, sign-off's SPEF, func mode, one corner a session (scripts/interface_slack.tcl):

.. list-table::
   :header-rows: 1

   * - Interface
     - Grade, slow: setup / hold (ns)
     - Crosstalk revision, slow
     - Grade, fast: setup / hold (ns)
     - Crosstalk revision, fast
   * - samples in
     - 4.397 / 0.444
     - 4.823 / 0.265
     - 5.186 / 0.174
     - 5.308 / 0.151
   * - smp_ready out
     - 2.220 / 2.375
     - 1.929 / 2.618
     - 4.195 / 0.822
     - 4.112 / 0.847
   * - seeds in
     - 2.731 / 0.476
     - 3.465 / 0.593
     - 3.634 / 0.175
     - 4.384 / 0.257
   * - seed_ready out
     - 3.165 / 0.616
     - 3.543 / 0.814
     - 3.814 / 0.212
     - 4.543 / 0.225
   * - results out
     - 1.872 / 0.829
     - 2.494 / 0.579
     - 3.194 / 0.278
     - 3.935 / 0.207
   * - res_ready in
     - 1.214 / 0.604
     - 2.257 / 0.925
     - 2.915 / 0.196
     - 3.841 / 0.290

The grade's clock insertion delays (mean of early and late arrival, run 24, sign-off's extraction) are shorter than the base's, and its core_clk skew is 0.286 ns at the slow corner. The line buffer's read port, GAIN, DRIFT and CB0 are clocked early on purpose (specification, 133 MHz speed grade):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min / mean / max (ns)
     - SRAM clock pins, min / mean / max (ns)
     - Skew at the registers (ns)
   * - core_clk
     - slow_1p08V_125C
     - 1.966 / 2.135 / 2.251
     - 1.533 / 1.931 / 2.183
     - 0.286
   * - core_clk
     - typ_1p20V_25C
     - 1.233 / 1.326 / 1.395
     - 0.946 / 1.199 / 1.374
     - 0.162
   * - core_clk
     - fast_1p32V_m40C
     - 0.811 / 0.863 / 0.921
     - 0.608 / 0.780 / 0.905
     - 0.110
   * - link_clk
     - slow_1p08V_125C
     - 1.746 / 1.774 / 1.827
     -
     - 0.081
   * - link_clk
     - typ_1p20V_25C
     - 1.105 / 1.129 / 1.156
     -
     - 0.051
   * - link_clk
     - fast_1p32V_m40C
     - 0.741 / 0.766 / 0.783
     -
     - 0.042

These figures are from a development build. The grade's record and release runs are still to come, and its views are not yet handed off.
