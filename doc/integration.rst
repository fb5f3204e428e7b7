Integration notes
=================

Medlar-DEDX is delivered as a hard block for the channel between the seeding block (north) and the raw-data buffer (south). These notes give what the chip needs to place, power, clock and time it. The port behaviour is in the interface note, and the block's internals in the specification.

Views
-----

``make handoff`` builds the views from a clean checkout into build/handoff/ (or from the build folder that ``BUILD`` names, into its handoff/):

- GDS of the block (kit cells and SRAMs merged),
- LEF abstract with pins and obstructions on Metal1 to Metal5 and the TopMetal1 supply straps as pins,
- Liberty timing views at the slow, typical and fast corners, each written in its own session,
- the final netlist (Verilog) with and without supply connections, and the synthesized netlist,
- SPEF at the slow and fast corners,
- the SDC of each mode (func.sdc and shift.sdc, with common.sdc, which both read).

The LEF has no obstruction on TopMetal1, because the chip reaches the supply straps there from TopMetal2 and the block has no other shapes on that layer.

The Liberty views are written from the func constraints without set_driving_cell, so no driver delay is counted into their arcs. Each view holds the block's clock tree delay, and the chip must time it with propagated clocks. With ideal clocks the timer takes the tree delay off every clock-to-output arc. The views leave out the crossing bounds between core_clk and link_clk, because the model writer drops exceptions given with -to. Every data port's arcs refer to its own clock only, so no arc is affected.

The flow's extraction rules hold one RC corner, so both SPEF files hold the same parasitics, and the timing views use the same extraction at every corner.

The build stops unless these checks pass (build/handoff/check.txt):

- every view is present and not empty,
- each Liberty view reads back in OpenSTA and has every port bit of the final netlist, with its direction,
- the LEF has every port bit, VDD and VSS on TopMetal1, and the die size of the final DEF,
- the fast view's latest and earliest clock-to-output are below the slow view's.

``make handoff-selftest`` runs the checks on copies of the views with one fault each, and each must fail.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - smp_valid, smp_data, smp_ready, link_clk, link_rst_n, scan_en, scan_mode, scan_in, scan_out
   * - North, west 250 um
     - seed_valid, seed_data, seed_ready, core_clk, core_rst_n (52 pins)
   * - East
     - res_valid, res_data, res_ready

Signal pins are on Metal2 to Metal5. Every input has a buffer behind it and every output comes from a buffer, so the chip sees one cell load and one cell drive at each pin.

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

Each clock's insertion delay inside the block, from its pin to the register clock pins (the mean of early and late arrival, run 06, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min / mean / max (ns)
     - SRAM clock pins, min / mean / max (ns)
     - Skew at the registers (ns)
   * - core_clk
     - slow_1p08V_125C
     - 2.372 / 2.499 / 3.273
     - 1.730 / 1.955 / 2.612
     - 0.901
   * - core_clk
     - fast_1p32V_m40C
     - 1.044 / 1.081 / 1.392
     - 0.781 / 0.852 / 1.077
     - 0.349
   * - link_clk
     - slow_1p08V_125C
     - 1.538 / 1.562 / 1.599
     - 
     - 0.061
   * - link_clk
     - fast_1p32V_m40C
     - 0.702 / 0.719 / 0.730
     - 
     - 0.028

The chip's tree must allow for these delays. The port budgets above already count from the mean register arrival, so a chip that balances its own flops to that mean sees the budgets as stated.

core_clk (120 MHz) and link_clk (100 MHz) are asynchronous. The resets are asynchronous, active low and must be held for at least 40 ns. In scan shift both clocks run at 25 MHz, with scan_en and scan_mode at 1. Chains 0 and 1 shift on link_clk and chains 2 to 15 on core_clk. The chip must keep scan_mode at 0 in functional mode.

Power
-----

The block's supply pins are TopMetal1 straps, VDD and VSS, running north to south across the whole die. The chip connects them from its TopMetal2 grid, and nothing of the block is on TopMetal2. We assume the chip's TopMetal2 straps run west to east, one VDD and one VSS in every 150 um of height (VDD at 75 um plus multiples of 150 um from the block's south edge, VSS at multiples of 150 um), so that each block strap is fed where it crosses a chip strap of its net. The sign-off's IR-drop analysis feeds the grid at exactly those points. The static IR drop limit of 3% per rail is the block's own share. The chip's drop down to those points comes on top and is the chip's to budget.
