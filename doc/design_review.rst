Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the same kind followed. Each finding below held for the plan and was fixed there, or in the specification, before the RTL was written. No requirement was eased. The last column names the bench run or the flow run that covers the case, and says so where that is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Async FIFO reset of one side alone. With both pointers at 9 (Gray 01101) a link reset drops the write pointer to 00000, three bits at once. The core can sample a torn value and read stale words from the previous lap.
     - high
     - Pointers have no reset and are cleared only by the clear handshake, while the reading side reads nothing. The words in the FIFO are discarded.
     - bench run test=fifo, crossings check at sign-off
   * - R2
     - A link reset in mid-frame leaves frame F open. Its context is never read out, frame F+2 waits for it forever and smp_ready stays low.
     - high
     - The parser sends an abort marker on a link reset, on a frame start inside a frame and on any framing error. The open row is dropped, the context freed and an aborted trailer sent.
     - bench runs test=abort and test=resets
   * - R3
     - A seed for frame f+2, sent before association reaches f+1's boundary, overwrites f+1's seed for the same slot.
     - high
     - The seed word has a last-seed flag. seed_ready stays low from the closing word until the set is activated.
     - bench run test=seeds
   * - R4
     - A cluster with ADC-clipped samples has a low charge and no saturation flag, so the first late change does nothing for it.
     - high
     - The finder sets the flag when any of the nine samples is 1023, and the gain stage ORs in its own overflow.
     - bench run test=saturation
   * - R5
     - The north macro row (600 + 3 x 784.48 um) is longer than the south row and neither fits a core of 4:1 at the planned area.
     - high
     - Seed window cut to 250 um. The core width follows the longer row with its gaps, the height follows the area, and DRIFT moves north if the south row does not fit.
     - floorplan check in CI (macro rows, orientation, seed window, 4.02:1 die in run 05)
   * - R6
     - A seeded slot with no cluster reads an older frame's word or divides 0 by 0. The result unit walking the new frame's slots reports phantoms.
     - medium
     - The valid bit also applies on the result read, a count of zero skips the division, and the active set is copied into a per-context mask at activation.
     - bench run test=seeds
   * - R7
     - Stepping predictions after the last cluster of a row is associated makes the first cluster of the next row use stale predictions, and a bubble per row gives 2.125 cycles per cluster. A slot-only bypass hands frame f's word to frame f+1.
     - medium
     - Row and frame ends ride on the last word. Predictions step and seeds activate when it leaves the window stage, the free mask refills at its edge 4, and the bypass compares context and slot.
     - bench run test=backlog, cluster_interval figure of bench run test=workload
   * - R8
     - Reading the empty bins at the edges of a 5-sample bunch needs 7 line-buffer reads in 6 cycles, so sample_rate would be about 0.86.
     - medium
     - Occupancy maps in flops tell which bins hold samples, so known-empty bins are never read, and flushes run beside passes that read nothing.
     - bench run test=workload, sample_rate figure
   * - R9
     - The full-scale substitution of the first late change lies on the charge-to-WD paths, not only on RD to WD.
     - medium
     - Every path into WD is built with at least 0.5 ns of setup slack at the slow corner.
     - write-data slack check, worst 2.208 ns after routing (run 05)
   * - R10
     - Clock leaves built to the fanout limit of 8 leave no room for the 16 flops of the second late change.
     - medium
     - Leaf nets in the association region are built to at most 6 sinks, with at least 16 free positions on ungated leaves.
     - clock-leaf check, 1,481 free positions and no leaf over 6 sinks (run 05)
   * - R11
     - A registered res_ready sends a word twice when ready rises while valid is high.
     - medium
     - res_ready drives the output register enable directly, within its 4.78 ns budget.
     - bench run test=ready
   * - R12
     - Sizing the die on the plain netlist puts the start above 46%, because the scan flop is 63.50 um2 against 48.99 um2.
     - medium
     - Utilization counts every flop as its scan flop.
     - floorplan check, 46.6% at floorplan (run 03)
   * - R13
     - SRAM input hold is largest at the slow corner (DIN 1.05 ns), so repair at the fast corner alone leaves slow-corner misses.
     - medium
     - Hold is repaired at the slow and fast corners.
     - sign-off slack, hold +0.295 ns slow and +0.098 ns fast (run 05)
   * - R14
     - Reading the noise as 1% of all bins gives 344 clusters a row against a 256-word row buffer.
     - medium
     - Workload noise is 1% of the samples, peaks need a programmable charge threshold, and clusters past 256 in a row are dropped and counted.
     - bench run test=overflow

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Seed sets carry no frame number. A set that activates at a frame boundary before all its seeds arrived is split between two frames, and the first frame after a reset takes the second frame's seeds, so every later frame runs on an earlier frame's set.
     - high
     - A frame's first row waits at association until a closed set is present, and activation takes exactly that set. Every frame, aborted ones and the first after a reset included, uses one set, but for a frame opened before a link reset and not yet activated, which is an aborted one and takes none (row P1).
     - bench run test=seeds
   * - S2
     - A short frame that ends while an earlier frame's results are stalled activates the next set and overwrites the slot mask of the context still being reported, so results are lost.
     - high
     - Activation also waits until the frame's context has been released by the result unit, and the mask is copied only then.
     - bench run test=backlog
   * - S3
     - A window or table write sent after frame N's end overtakes frame N's clusters still waiting in a row buffer or in the finder, and the result depends on stalls.
     - medium
     - Configuration words wait until the finder, the gain stage, the row buffers and association up to the winner are empty, so they act in stream order.
     - bench run test=config
   * - S4
     - After a link reset alone, an old frame start left in the FIFO reopens a frame that the reset had cut, and it is reported with samples missing.
     - high
     - A reset of either side clears the FIFO by the handshake, so no word from before the reset is used, and the stream is then searched for a new frame start.
     - bench runs test=fifo and test=reset_min,seed=3
   * - S5
     - Two single resets close together clear only the core side's pointer, since the core still sees the link reset when its own reset arrives. The FIFO then appears to hold 21 words in 16 entries.
     - high
     - The pointers are cleared only by the four-phase handshake, which the core restarts after either reset and which each side must acknowledge.
     - bench run test=fifo
   * - S6
     - After a core reset alone, configuration reloaded before the next frame start is accepted and thrown away while the parser searches for the frame start.
     - medium
     - While the parser searches for a frame start it discards only event words and executes every configuration word. All configuration words are single words.
     - bench runs test=resets and test=reset_min,seed=3

Late changes
------------

The design of the two late changes was worked through against the plan's ECO section and the base RTL. Cases E2 to E4 were found on the first trial layouts and fixed before the runs that are recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A counter with one register that holds the finished count: frame N's trailer is held by res_ready low while frame N+1 is associated and ends. N+1's count must then wait somewhere, or it overwrites N's before N's trailer leaves.
     - high
     - A count for each of the two frame contexts. A context is activated again only after its trailer has left, so each count keeps its frame's value until then, with no hand-off and no control flop.
     - bench case unmatched_held in run test=overflow of the ECO revision
   * - E2
     - The full-scale OR between the edge 5 charge register and the comparators puts the saturation flag, with 17 more loads, at the start of the one-cycle loop from read data to write data. On the first trial it took 1.2 ns, and the loop missed by 0.29 ns in the router's extraction with the layout constraints' 0.5 ns reserve.
     - high
     - The OR sits ahead of the charge register (s5_charge takes s4_charge ORed with s4_sat), which gives the same values at every port and leaves the loop as it was.
     - run 07 (changed paths' slack), bench cases of run test=saturation
   * - E3
     - The no-candidate signal comes at the end of association's winner tree. Fed straight into the counts, which lie between association and the result unit, it missed setup by 0.05 ns on the first trial layout.
     - medium
     - The event and its context are registered next to association before the counts (two more flops).
     - run 08
   * - E4
     - A new register that takes its reset net from the nearest association register can take a tied-high reset pin, since registers without a reset in the RTL have theirs tied. Equivalence failed on one count bit.
     - high
     - The script takes reset nets only from registers whose reset net is not driven by a tie cell.
     - equivalence in the sign-off of the ECO revision (run 08)

Clock plan of release 1.1
-------------------------

The clocking section of the specification was rewritten for a lower-power core_clk tree (pin in the ST1/ST2 gap, a sort channel tap, leaves of 8 within 60 um, upper layers above the leaves). Before the tree was built into a release layout, it was read by a reviewer who had no part in the plan, with the first trial layout of the plan at hand. The cases below are the faults that reading showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sort channel tap does not stay at the pin. It also drove the clock pins of ST0 and ST1, so repair moved it 1.14 mm west, towards them.
     - high
     - SRAM clock pins stay on the main tree, and the tap is fixed once placed.
     - run 11 (tap place in the layout), run 12
   * - C2
     - The channel filter took 8 seed port registers (u_slots.seed_word at x 240 to 249 um) onto the tap, 23 levels deep. The seed port registers spread 0.35 ns at the slow corner, against sign-off's 300 ps bound on port registers.
     - high
     - Only registers inside the channel box (between the inner row's ends, between the inner and north rows) go to the tap.
     - port skew in the sign-off of run 12
   * - C3
     - The main tree is built over the whole clock, tap included, and regroups channel leaves under its own branches. Only 269 of the 461 channel registers still traced back through the tap, so the plan's claim that the tap's tree is kept whole does not hold.
     - high
     - The specification says what the builder does, and the routed skew and slew are judged, not the structure. A tree with the channel built apart (-clk_nets) left gated branches unbalanced (1.8 ns of skew) and was rejected.
     - run 11 (forms T3 and T4), run 12
   * - C4
     - Channel registers spread evenly over 1.6 mm, so a tap at the east end is far from most of them.
     - medium
     - Kept. The tap is fed from the pin with no detour, and its own tree spreads along the channel, which has no macro in the way.
     - run 11
   * - C5
     - The integration notes still put core_clk in the seed window and give release 1.0's insertion delays.
     - medium
     - The notes give the new pin and the new insertion delays.
     - integration notes, run 12
   * - C6
     - The second late change adds 18 registers, not 16, so a layout with 16 or 17 free leaf positions passes the check and cannot take the change.
     - medium
     - The leaf check and the specification ask for 18.
     - leaf-sinks check, run 12
   * - C7
     - The leaf rule limits the spread of a leaf's registers, not where its driver sits, which was release 1.0's cause of skew.
     - medium
     - The leaf check also fails a leaf whose driver lies on the other side of the inner row from any of its registers.
     - leaf-sinks check and its self-test
   * - C8
     - Metal4 does not have half of Metal2's capacitance per length. Only Metal5 does, and Metal4 is closed over every SRAM.
     - medium
     - Text corrected.
     - specification
   * - C9
     - The skew goal and the typical slew were not yet measured on the chosen setting.
     - medium
     - Measured at global route for every form and at sign-off for the chosen one.
     - runs 11 and 12
   * - C10
     - The SRAM clock figures of run 04 are stale, and GAIN's clock was 45 ps late against its capture flops in the trial layout.
     - low
     - The specification gives them as run 04's and adds release 1.1's (0.05 to 1.09 ns early at the slow corner, GAIN's 0.05 ns early). SRAM input hold is judged by sign-off at every corner.
     - hold in the sign-off of run 12
   * - C11
     - A clock gate among the channel's registers stops the flow.
     - low
     - Kept as a hard stop, since its tree would be unbalanced. No gate lies in the channel.
     - flow log of run 12
   * - C12
     - Seed input hold is thin (0.09 to 0.11 ns at the fast corner), and late clocks on seed registers would make it worse.
     - low
     - Follows from C2. Judged by sign-off.
     - hold in the sign-off of run 12
   * - C13
     - Scan chains stitched by location cross between the tap's tree and the main tree.
     - low
     - Shift mode is timed by sign-off at every corner.
     - shift-mode slack in the sign-off of run 12
   * - C14
     - The pin sits at the gap's west edge, 0.22 um from ST1, not at its middle.
     - low
     - The specification states where it lands. The router and DRC are clean there.
     - DRC in the sign-off of run 12

Spare cells and the third change, release 1.2
---------------------------------------------

The plan for spare cells and a metal-only third change was read by a reviewer who had no part in it, with the RTL, flow scripts and run records of release 1.1 at hand. Rows S1 to S5 are the faults that reading showed, each fixed in the plan before the specification was written. The specification's new sections were then read the same way by another reviewer, whose findings follow from S6 on.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Spare flops and tie cells as first planned. With every spare dont_touch, a dont_touch flop stops the tree builder (ODB-0370). One tie cell for a whole group would drive about 21 inputs against the kit's fanout limit of 8.
     - high
     - Only spare gates and tie cells are dont_touch. Spare flops stay free. Each tie cell drives at most 8 loads.
     - base layout through the tree stage with spares, and the floorplan check's tie count (run 13); sign-off's electrical check (fanout) on every revision (run 16)
   * - S2
     - Flag taken from the result unit's held saturated count. With slots 0 and 1 active, slot 0 keeping one saturated entry and slot 1 none, the count adds up the whole frame, so slot 1 would report the flag. The per-word count exists only in the LOAD cycle.
     - high
     - The flag is the OR of the word's 16 entry flags at LOAD, held in a register of its own until the result push. The cone taps the flags in the result unit, not at the state word registers along the sort channel.
     - bench of the third change: adjacent slots with and without saturated entries in both orders, and a saturated cluster left out of the kept 16 (flag cases in the saturation run); the cone does tap the flags at the state word registers, since they reach no pin outside the sort channel (S14)
   * - S3
     - Bit 17 is shared with bit 4 of the trailer's dropped count and bit 1 of a readback address. An AND into the output register under res_ready lets a stalled slot leave with the next slot's flag, and an AND qualified by phase alone sets dropped-count bit 4 or turns a readback of address 4 into 6.
     - high
     - The flag enters the staging register's data only on the push of a track result (EMIT, stage empty, no readback in that cycle).
     - bench of the third change: res_ready stalls over result pushes, trailers with 0 to 31 dropped clusters after a saturated last slot, a readback ready in the first cycle of a result push; each wrong form was seen to fail there (run 14)
   * - S4
     - Third change routed as the earlier changes are finished. Destroying and rerouting whole nets on Metal2 to Metal5, a whole-database detailed route and antenna diodes break the held layers and the base layers, and the router moves neighbouring wires and the clock trunks. Mapping by type fails where the cone needs a type that the groups lack.
     - high
     - The cone is synthesized from the spare types only. New branches are routed on Metal2 and Metal3 in a window where every other net is held as special wiring, then spliced into the DEF. No diode or cell is added. The mix has AND2, OR2 and the types the earlier changes used, and the result stage's groups are sized for the cone.
     - sign-off's frozen and equivalence checks of the third revision with [frozen] base_layers, clock_tree and the held layers, passed on the trial layout (run 14) and in the whole sign-off of the third revision (run 16: 0 cells added or moved, 85 nets rerouted)
   * - S5
     - Clock slew with extra sinks. Release 1.1's tree is 3.4 ps inside the 150 ps limit, and the same settings read 144.5 and 155.6 ps at global route in two builds. About 80 spare flops as sinks can break it, and the known remedy (slew aim 0.2 ns) read 57.52 mW against the goal of 57.0 mW.
     - medium
     - Spare flops join the main tree as sinks at the tree stage, and their power is budgeted against the goal (about 0.42 mW).
     - sign-off's clocks and power checks: in run 15 power passed at 56.497 mW and clocks failed at 151.7 ps on one leaf of the main tree in the cluster finder, away from the spares' leaves; closed by S13 in run 16 (133.2 ps, 56.698 mW on the base, 56.779 mW on the third revision); leaf check
   * - S6
     - The clocking section described a tap over the association unit's 439 registers, while the tree script also takes the result unit's registers in a box stretched to its output stage (552 registers). The figures quoted were of the smaller tree, and bit 17 of the output stage then sits on the tap's tree while the flag's spare flop is on the main tree, so the third change's one new register path crosses the two trees, where a metal-only change can add no hold buffer.
     - medium
     - The specification describes the tree as built and takes its figures from the release 1.2 base. The crossing path is left to sign-off's hold check of the third revision.
     - leaf check and power on the base (run 15); the crossing path's hold in the third revision's sign-off, +0.311 ns at fast (run 16)
   * - S7
     - The specification let the second change keep a register in place only with a leaf within 40 um, while the script allows 60 um. A register whose nearest leaf with room is 50 um away would move by the text and stay by the script.
     - low
     - The specification gives 60 um and says that the slew estimate counts the wire from the leaf's nearest pin.
     - second change's log of each register's leaf, distance and slew estimate (run 13)
   * - S8
     - The specification gave the larger mix to every group near the output stage, but the script gives it to result unit groups only; three association groups lie within 120 um of the stage.
     - low
     - The wording now says result unit groups.
     - floorplan check's count of groups by mix (run 15: 8 groups with the larger mix)
   * - S9
     - The two groups at the output stage held 12 NOR2, one short of the 13 that the cone synthesized from the spare types needs, and the first trial mapping took NOR2 from groups up to 716 um away, because the flags reach no pin outside the sort channel.
     - low
     - Result unit groups within 250 um of the channel's east opening also get the larger mix (8 groups in all), and the cone's flag gates are drawn to the opening.
     - third change's mapping and its distances (run 14)
   * - S10
     - The spare area left out the tie cells (172 of them, about 1,250 um2).
     - low
     - The script counts them, and the specification gives about 11,800 um2, 1.4% of the cell area.
     - spare script's log (run 13)
   * - S11
     - The specification said the gates nearest to the design's pins are mapped first, while the script maps them in order of their distance from the output stage.
     - low
     - The wording follows the script.
     - third change's mapping (run 14)
   * - S12
     - The specification cited run records that did not exist yet.
     - low
     - Runs 13 to 15 are recorded.
     - runs/README.rst

The record runs of release 1.2 then showed three faults that neither reading had found. They are rows S13 to S15.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - S13
     - The tree's slew aim is met on placement estimates, and the routed leaves land on either side of sign-off's typical bound: on the base with spares one leaf of seven finder registers on a sg13g2_buf_1 read 151.7 ps against 150 ps (run 15).
     - high
     - A stage on the routed base times the clock pins at the typical corner alone and gives each clock buffer over 140 ps the next drive strength, with an incremental route, before the final stage.
     - sign-off's clocks check of every revision (run 16)
   * - S14
     - The third change's cone of size-1 spare gates drove the entry flags along the 1,600 um sort channel, which opens to the east only, up to 234 fF a stage, and missed setup into the flag register by 2.08 ns at the slow corner. No run before had timed the third revision.
     - high
     - Each channel group holds an sg13g2_buf_8, and the cone gathers the flags group by group from west to east, each group's buffer carrying the gathered flag to the next. The cone is synthesized from the channel groups' types, each buffer is mapped next to its driver, and the script fails where a flag is taken over 300 um from its register.
     - sign-off's slack check of the third revision (run 16)
   * - S15
     - With the channel groups' new cells the routed repair undid all three of its rounds (each lost setup), which left 17 pins over sign-off's load limit, up to 361 fF against 300 fF. The third change also put two cone pins on phase[2], which then drove 9 loads against the kit's fanout limit of 8.
     - high
     - The sizing stage on the routed base also takes each driver over 0.9 of its cell's Liberty load limit or driving a pin over its slew limit, and runs twice. The cone takes each phase bit through one spare inverter, and the script fails on any tapped signal that would go over the fanout limit.
     - sign-off's electrical check of every revision (run 16)

16-slot derivative and crosstalk bound
--------------------------------------

The plan for release 1.3 was read by a reviewer who had no part in it, against the requirements, both sets of locked limits and release 1.2 as it landed. Rows D1 to D5 are that reading's findings, each fixed in the plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The outline script kept no height. It took the width from the longer macro row or a 4:1 square root and the height from the area, which at about 837,000 um2 of cells gives 3,253.9 x 812.7 um, inside the area window and the aspect range but 22.7 um taller than the channel between the neighbours.
     - high
     - The script takes a die height for a level that needs one, holds it at 790.02 um for the derivative and takes the width from the 46% rule. The locked limits hold the height between 789.9 and 790.1 um.
     - sign-off's goals check of the derivative (die height and area) and the floorplan check's aspect and starting utilization (run 17: 3,335.04 x 790.02 um, 4.22:1, 46.3%)
   * - D2
     - One file of IR feed points for two outlines. The final stage wrote the feed points at the assumed TopMetal2 crossings to one committed file and failed when it differed, and the base's configuration included it, so one of two final stages would always fail, or a level would be fed at points outside its die.
     - high
     - Data generated from one layout is kept for each level (signoff/LEVEL.power_sources.toml), and each configuration includes its own.
     - sign-off's ir check of the base and the derivative in one make signoff (run 20)
   * - D3
     - A bench case sized for 12 slots. The second change's unmatched-and-dropped case placed its extra peaks from pad 4 x tracks + 2, which is pad 66 with 16 tracks. The stimulus drops samples outside the sector, so the row held only the tracks' clusters and the case's 240 unmatched and 1 dropped never happened.
     - high
     - The case puts its extra peaks in time bins that the tracks leave free, so it holds at every legal SLOTS value. The released revisions' benches still pass.
     - the derivative's bench in CI, the ECO and third revisions' benches, and the case alone at 12, 16, 20 and 24 slots (run 17)
   * - D4
     - The crosstalk figure was not a bound. Coupling doubled on every net also delays capture clock leaves, which adds setup slack, and coupling removed everywhere makes the capture clock early, which adds hold slack. Hold was bounded only at the fast corner, though the SRAMs' input hold (DIN 1.05 ns) is largest at the slow corner.
     - high
     - Late paths take the doubled coupling and early paths none, so a capture clock is never helped. Setup is bounded at slow, hold at slow and fast, in both modes.
     - crosstalk bound of the base, the ECO revision, the third revision and the derivative (run 18)
   * - D5
     - The die area window was locked from an estimate. At 790.02 um the first window admitted 818,600 to 849,800 um2 of scan-counted cells against an estimate of up to about 840,000 um2, about 1.2% of room above, and a missed locked goal keeps a level from SIGNOFF PASS.
     - medium
     - The window was widened on the high side to 2,690,000 um2 (819,000 to 854,000 um2 of cells at 46%). A miss is listed with its figure.
     - the derivative's first synthesis (829,442 um2) and floorplan check, and sign-off's goals check (run 17)

The specification's new sections (16-slot derivative, crosstalk bound) and the interface note's derivative table were then read by a reviewer who had no part in them, against the requirements, the plan, the limits and the scripts, on a trial layout of the derivative. Rows V1 to V14 are that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The setup bound handed back the coupling on the shared clock trunk. With CRPR on, the late (x2) and early (x0) delays of the common launch and capture clock path were credited back, although launch and capture are different edges. At u_state.write_data[193] on the trial layout the credit was 0.270 ns under the bound against 0.180 ns plain on the same launch register.
     - medium
     - Setup is timed under the bound with CRPR off, and each launch and capture pair gets back only its plain credit. Hold keeps CRPR, since there launch and capture are one edge. Release 1.2's base moves from -1.969 to -2.039 ns.
     - crosstalk bound of every layout (run 18)
   * - V2
     - The cure could put a buffer behind an SRAM read output (a trial round buffered A_DOUT[2] of the gain table), against the rule that every read port is captured at its pins, and it measured its 10 um reach from the cell's origin.
     - medium
     - Drivers that are macros are skipped, and the reach counts from the driver's pin.
     - the sizing stage's log of the derivative (run 17)
   * - V3
     - The cure was broader than the text: every driver of a coupled net that missed under the bound was sized, 2,445 cells in two rounds on one trial, some on nets of 31 fF, and a trial with buffers behind strong inverters lost 2 ns of plain setup. Hold under the bound was not mentioned, nor the plan's power comparison by unit.
     - medium
     - A driver is changed only where it is weaker than one size for each 50 fF of its net under the bound. The specification states the scope, that hold is listed only, and the run record gives the power by unit against the third revision.
     - run 17 (counts, power by unit), run 18 (bound before and after)
   * - V4
     - "At least one drive strength for each 50 fF" was false for cells whose largest size falls short (sg13g2_a21o_2 on 168 fF).
     - low
     - Such a driver gets a buffer of the needed strength.
     - the sizing stage's log (run 17)
   * - V5
     - The sizing stage's coupling check could not fail: its table holds every net, coupled or not.
     - low
     - The stage reads the count of coupling capacitors from the SPEF's summary and fails on none.
     - code reading; the bound's own check is seen to fail in crosstalk-selftest
   * - V6
     - The factor-1 check could not tell the two sides apart, and nothing compared the plain timing with sign-off's.
     - low
     - A second check reads -min alone at factor 0 and needs the early arrival to move and the late one to stay; it was seen to fail on a copy that reads -max for both sides. The summary fails where plain and sign-off's worst slack differ by over 0.05 ns.
     - crosstalk bound of every layout (run 18)
   * - V7
     - The third revision's scan-counted area was given as 775,672 um2, which is the base's.
     - low
     - 775,908 um2.
     - specification
   * - V8
     - The spare radius arithmetic did not add up (50 + 10.5 is not 64.4).
     - low
     - The text gives both parts: 10.5 um of the register's move and 3.9 um of the group's centre.
     - floorplan check of the derivative (run 17)
   * - V9
     - "Every routed layout" was bounded, but the first change alone and the second change on the base have no target, and the self-test ran in no step list.
     - low
     - The four layouts are named, and crosstalk-selftest is a step of make signoff.
     - make signoff (run 20)
   * - V10
     - "A failing endpoint is listed" overstated the report, which lists the worst 100 of each session.
     - low
     - The wording says so.
     - specification
   * - V11
     - Older text contradicted the derivative: one flat level, SLOTS = 12 as the design's value, a core width set by the macro row (false on the base too, whose width comes from the 4:1 rule), 50 um spare reach and chains of about 500 for every level.
     - low
     - Each statement names its level, the outline rule is stated as the script applies it, and the chain bound is given as 550.
     - specification
   * - V12
     - The integration notes had no pin places or feed points of the derivative.
     - low
     - The integration notes give the derivative's pins and its own feed-point file.
     - integration notes (run 17)
   * - V13
     - Stale comments: the sizing stage's header said it adds no cell, and run 17 was cited before it existed.
     - low
     - Header updated; run 17 recorded.
     - runs/
   * - V14
     - The statement that the flow computes no crosstalk delay holds only because the layout tool's noise cures are turned off.
     - low
     - The specification says so and points to the tools notes.
     - specification

Crosstalk revision
------------------

The plan for release 1.4 was read by a reviewer who had no part in it, against the requirements and the records of release 1.3. Rows X1 to X5 are that reading's findings, each fixed in the plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The masks were left unstated. The third change was made with spares and metal alone, and its frozen table holds the base layers, but sizing the sg13g2_inv_1 on the 208 fF net and adding buffers change the base layers, so the crosstalk revision cannot be built on the third revision's base masks.
     - high
     - The crosstalk revision is an all-layer revision made before tapeout, and integration takes a full mask set of it in place of the third revision's. Its frozen table keeps ports, pins, pin order, outline, clock tree and logic.
     - sign-off's frozen check of the crosstalk revision, the integration notes (runs 22 and 23)
   * - X2
     - Clock coupling was called incurable. A victim moved onto Metal4 or Metal5 beside a capture-only clock branch adds coupling that the bound counts twice on the late capture clock, although that coupling is on signal wires that could be routed again.
     - medium
     - Clock wires stay as they are, coupling onto them is cured at their signal neighbours, and an endpoint is listed for clock coupling only after that cure failed. The charge of every failing endpoint gives its launch and capture clock shares.
     - the charge of each round and of the final layout, with each endpoint's clock share (runs 22 and 23)
   * - X3
     - The factor 2 assumes comparable slews. Sizing the driver of a failing net beside a weak passing victim makes a fast aggressor, whose effect on that victim can exceed the factor that the bound applies.
     - medium
     - Every victim with over 20 fF of coupling to a net that the ECO made stronger is listed with both transitions, and its driver is sized too where its transition is over twice its neighbour's.
     - the list of such pairs after each round and on the final layout (runs 22 and 23)
   * - X4
     - The ECO could start from a third revision that integration does not have. make signoff rebuilds the base and the three revisions from the current scripts, and a changed routing session or a shared derivative cure would change the rebuilt third revision while every check still passed against the rebuilt reference.
     - medium
     - The crosstalk revision's settings are its own, the derivative's cures are switched on for it alone, and the build fails before the crosstalk revision starts when a rebuilt final DEF of release 1.2 differs from its kept digest.
     - release-digest and release-digest-selftest in make signoff (runs 22 and 23)
   * - X5
     - Spare buffers were planned where there are none. The sort channel and its opening, where the write-data endpoints lie, hold no spare buffer, and a branch to a band group crosses ST3 and ST4 on long coupled wire.
     - low
     - Spares only for band nets with a group within reach, and the sort channel's cures are sizes and added buffers.
     - the cells used by kind and region (runs 22 and 23)

133 MHz speed grade
-------------------

The plan for release 1.5 was read by a reviewer who had no part in it, against the requirements, the proposed limits beside the base's, the kit's SRAM and cell Liberty and the run records of releases 1.0 to 1.4. Rows G1 to G5 are that reading's findings, each fixed in the plan before work began. No requirement or limit was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The power goal took the power that follows the core clock as a third of the workload. The clock network (10.36 mW) and the clock pins of about 5,400 ungated core_clk registers (about 5.1 uW each) are some 38 mW, two thirds, so at 7.5 ns that alone gives about 60.9 mW, and with a 0.40 ns tree (1.4 mW more in run 11) a goal of 61.0 mW could not be met.
     - high
     - The goal follows from that share (+4.2 mW), the tree's measured cost (+1.4 mW) and sizing (+1.5 mW): 64.0 mW, locked. Inferred clock gates on enabled registers are the named way to spend less, and the record gives power by unit against the crosstalk revision.
     - sign-off's goals check on the grade (power_mw), power by unit in run 24, the record run in run 25; synthesis inferred no gate, which stays open
   * - G2
     - The SRAM read budget took a 0.10 ns flop setup and the table's least clock to read data. The capture flops are scan flops with about 0.30 ns setup at the slow corner, and the line buffer's read is 6.63 ns at the tree's slew, so 6.63 x 1.05 + 0.25 + 0.30 = 7.5 ns leaves nothing, and the derivative's gain table read (+0.642 ns at 8.333 ns) reads -0.19 ns at 7.5 ns.
     - medium
     - The line buffer's read port, GAIN and DRIFT are clocked early from a written table, each advance derived from its read path's slack and limited by its inputs' setup (enables at most 0.85 ns) and its read data's hold, and the built advances are checked within 0.05 ns of the table.
     - f133-advance-table and the grade's clock-tree check in make signoff, sign-off's slack check, runs 24 and 25
   * - G3
     - Shift mode under the crosstalk bound was left out. The reset and crossing bounds hold in both modes and the limits cap them at 7.5 ns. In shift mode the reset ports reach every flop through the reset tree (nets of 150 to 213 fF, slews up to 1.16 ns), which reads +1.338 ns plain and +0.428 ns under the bound at 8.333 ns on the crosstalk revision, about +0.5 ns and -0.4 ns at 7.5 ns.
     - medium
     - The reset and crossing nets are in the sizing rounds from the first, and each round is timed under the bound in both modes.
     - the grade's crosstalk bound in shift mode (f133-crosstalk), the rounds' tables, sign-off's slack check in shift mode, runs 24 and 25
   * - G4
     - The plan expected 47% to 49% starting utilization in the fixed outline, against the specification's 46%. 49% is about 47,000 um2 more, as much as the derivative's four extra slots, and the channel opening was already at 116% of detailed-route capacity at 46.5%.
     - medium
     - The grade's scan-counted synthesized area stays at or under the base's 46.5% through its synthesis settings, with timing closed by placement, tree and sizing. The outline fails above it, and the grade's checks report global-route overflow and the channel opening's usage beside the base's.
     - the outline script and the floorplan check, f133-congestion, runs 24 and 25
   * - G5
     - Sign-off reports clock_skew_ns, but the base's 0.40 ns goal stayed open through four releases without failing a sign-off.
     - low
     - The project's own clock-tree check counts every core_clk register of the grade and fails above 0.40 ns at the slow corner and above a spread of two clock cells from the root, so a miss blocks the release as any own check does. Its self-test runs it on the base's tree, which fails both.
     - f133-clock-tree and f133-clock-tree-selftest in make signoff, runs 24 and 25

Faults at the ports after release 1.5
-------------------------------------

Three faults were found after release 1.5 by tests at the ports of the released RTL, which every level shares. Rows P1 to P3 give each with its fix in the RTL, and the bench run or check that fails on the released RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - With readbacks backed up behind res_ready low, frame 7's frame start waits in the sample FIFO while set A is closed for it and set B waits. A link reset discards the frame start, frame 8 takes set A (128 unmatched clusters, no track counts) and every later frame runs on the set closed for the frame before it, until a core reset. No port shows which set a frame took, so the seeding block cannot pair them again.
     - high
     - A link reset drops the set being loaded and a closed set. The track slots count the frames opened by the parser and not yet activated, and those opened before the reset, all aborted frames, activate with no slot and take no set. The seeding block sends the sets again after the release, from the set of the first frame after the reset (interface note, Seeds).
     - bench runs test=seeds and test=fifo
   * - P2
     - An early frame end, a row start out of order or a frame start comes within about 25 link cycles after row start 3. The finder takes the abort ahead of the flush of row 2's last pad and its row-end marker, and the cluster buffer clears the buffer that still holds row 2. PERF_CLUSTERS reads 12 or 18 for the same stream, by the gap alone.
     - medium
     - The finder holds an abort while a row-end marker waits for its flush, so only the open row is dropped.
     - bench run test=abort
   * - P3
     - core_rst_n falls a few hundred picoseconds before the core_clk edge of a gain or drift table write. The tables' enable, write enable and address are decoded from registers that the reset clears at once, so the address moves to the finder's while the enables fall inside the SRAM's setup window, and the byte or factor can land at another entry, which the reset keeps.
     - high
     - The core logic takes a reset copy whose assertion follows two core_clk edges (reset_sync_clocked), so every table control changes only at an edge. seed_ready and res_valid take the asynchronously asserted copy and fall at once.
     - table-reset-sim and its self-test

The mends were then read by a reviewer who had no part in them, with the RTL and the documents at hand, who worked the cases through in simulations of their own: two link resets close together, a link reset beside an activation, a closing seed or a stale frame waiting for its context, a core reset during a link reset, the edges after core_rst_n falls at 86 offsets, and 1,700 random mixes of frames, seeds and resets. None failed. Rows M1 to M3 are that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - In the first form of the mend seed_ready and res_valid were flops ANDed with the asynchronously asserted reset copy, and res_ready passed an AND gate before the output register's enable. The port budgets say these come straight from flops, and res_ready is the grade's tightest input path. In shift mode the gate also gave core_rst_n a path through the reset bypass to both outputs.
     - low
     - seed_ready and res_valid are registers of their own, cleared at once by that copy, and res_ready is not gated.
     - the grade's shift-mode rounds and sign-off's slack check in shift mode
   * - M2
     - The specification's bound on frames waiting for activation added its token places wrongly and took two places a frame, where a whole aborted frame fits in one row buffer.
     - low
     - At most eight frame starts fit in the 16 places ahead of the row buffers and one in each of the two handed buffers, so at most 10 wait. The reviewer's run of 25 short aborted frames reached 10 of the counter's 31.
     - the reviewer's simulation; the bench's resets runs
   * - M3
     - A seed word taken at the first edge at which the core sees a link reset, while seed_ready is still high, was said not to be taken. The core logic was said to reset at the second edge after core_rst_n falls, where it is the second or third.
     - low
     - The specification says that such a word is dropped and gives the second or third edge. The interface note already counts every seed word sent before the release as dropped.
     - bench run test=seeds

