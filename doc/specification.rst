Medlar-DEDX specification
=========================

Medlar-DEDX is the dE/dx unit of a TPC readout concentrator. It takes the zero-suppressed pad samples of one sector on the link clock, finds 3 x 3 pad-by-time clusters on the core clock, corrects their charge for pad gain and drift, buffers them by pad row, associates them with up to SLOTS seeded tracks, and keeps for each track the 16 largest charges with their sum and count. At frame end each track reports its truncated mean. The behaviour at the ports, the word formats and the registers are in the Medlar-DEDX interface note. This note says how the block does it, with the sizes and margins that the floorplan and the constraints rest on.

The block is one flat level, medlar_dedx, of about 44,000 cells and ten SRAMs in IHP SG13G2. A derivative with 16 slots, medlar_dedx_s16, is a level of its own with the same structure (see 16-slot derivative), and so is the 133 MHz speed grade, medlar_dedx_f133 (see 133 MHz speed grade). A partition boundary would cut the association-to-state loop, the tightest path of the block, so there is none, and flat timing across a hierarchy does not apply.

Cluster finder
--------------

The finder sees one row at a time. The samples of a row come pad by pad, and within a pad in increasing time bin. A peak at pad p needs pads p-1 and p+1, so the finder judges the peaks of a pad while the next pad streams in, and holds the two pads before the current one in the line buffer (LB, two-port 512 x 32, address = time bin).

Peak rule
~~~~~~~~~

The peak rule, the charge, both offsets and the saturation flag are defined in the interface note under Clusters. The rule compares strictly against the four neighbours that come earlier in the stream and with "at least equal" against the four that come later. Two equal maxima side by side therefore give one peak, the earlier one. A plateau larger than two cells gives one peak for each group of cells that are not neighbours of an earlier equal cell. The rule is symmetric in nothing but order, so the reference model and the RTL must apply it exactly as written.

Dense window from a sparse stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finder keeps three occupancy maps of 512 bits in flops. Each map belongs to one pad of the current row and has a bit set for every time bin at which that pad sent a sample. One map is filled by the current pad P, and the others describe the last two pads. A map is cleared in one cycle when it is given to a new pad, and all three are freed at a row start.

An LB word holds two 10-bit values: bits [9:0] are the value of the pad that last wrote the word, and bits [19:10] are the value that the pad before it had at the same time bin, or 0. Bits [31:20] are 0. When P writes its sample at t, the word becomes {v, M(P-1)[t] ? old [9:0] : 0}, so the finder reads the old word first whenever M(P-1)[t] is set.

The column of pads P-2 and P-1 at time bin t comes from the maps and the word:

- M(P-1)[t] set: A(P-1, t) is bits [9:0] and A(P-2, t) is bits [19:10],
- else M(P-2)[t] set: A(P-2, t) is bits [9:0] and A(P-1, t) is 0,
- else both are 0 and no read is made.

Stale words are thus never used. A word written in an earlier row, or by a pad two or more pads back, is read only where a map bit of the current row says that the word was written by P-1 or P-2. No word is ever cleared.

Passes
~~~~~~

A pass of pad P visits time bins in increasing order and at each one builds the column (A(P-2, t), A(P-1, t), A(P, t)). It visits the bins of P's samples as they arrive, and the bins x at which M(P-1) or M(P-2) is set and M(P-1) is set at x-1, x or x+1. Columns that are not visited are zero. A 3 x 3 window slides over the visited columns, and a peak is judged at each set bit of M(P-1) once the column after it is known (visited, or known to be zero because the next visit is further on or the pass has ended). A pass of P thus reports the peaks of pad P-1.

A pad c whose next pad c+1 sends no sample needs a flush, a pass with the right-hand column at zero, which reports the peaks of c. It is started when the next sample has a pad of c+2 or more, or at the row end. A pass of a pad q whose pad q-1 sent nothing reads nothing and judges nothing, so a flush runs beside it on port B and the shared window logic. q's write of time bin t waits only while the flush still has to read bin t itself. The next pass that reads (a pass of q+1) waits for the flush to end, so peaks leave in pad order. A flush can also run beside the first pass of the next row.

Line buffer ports
~~~~~~~~~~~~~~~~~

Port A only writes samples and port B only reads. A read and a write of one address never fall in the same cycle, because the read of a bin is issued at least one cycle before the write of the same bin, and different bins are never confused. An assertion in cluster_finder checks this.

Cost in core cycles
~~~~~~~~~~~~~~~~~~~

- A pass costs one cycle for each visited bin. The bins of the current pad's samples cost one cycle each, and edge bins that are known empty from the maps cost nothing.
- A flush costs nothing when it runs beside a pass that reads nothing, which is the case at every gap between clusters and at the row start. A flush at the end of the stream's last row costs one cycle a bin.
- A row start costs one or two cycles and a frame start or frame end one.
- A cluster of 3 pads by 5 time bins whose pads line up in time therefore costs 15 cycles: 5 for each pad, with its flush beside the next cluster's first pass.
- A cluster whose pads are shifted in time costs more, because each pad's pass also visits the bins of the pad before that do not line up with its own. With each pad 3 time bins later than the one before, a cluster costs about 23 cycles, and a frame of 16 such clusters a row is taken at 0.78 words a link cycle at the rated clocks, against 1.00 for clusters that line up (run 26).
- An isolated noise sample costs its own cycle and more where it breaks the overlap. A noise pad between two clusters ends before the earlier cluster's flush, and a noise sample on a pad next to a cluster turns that pad's pass into one that reads. In the workload a noise sample costs about 3 cycles, and 5 where both neighbour pads are empty.

The workload of 16 tracks over 64 rows with clusters of 3 by 5 and 1% noise has about 243 words a row: 240 cluster samples, 2.4 noise samples and a row start. The finder's unit bench measured 249 core cycles a row for it (15.0 a cluster, about 3.1 an extra noise sample). The link delivers a word every 10 ns, which is 1.2 core cycles, so a row brings 292 core cycles, and the finder is busy 85% of the time. The 16-word sample FIFO absorbs the row starts, and sample_rate stays above 0.99.

Charge pipeline
~~~~~~~~~~~~~~~

A judged peak gives the nine values of its window. The charge, the two moments (column p+1 minus column p-1, bin t+1 minus bin t-1) and the saturation flag from the ADC maximum are registered once. Two restoring dividers give the offsets in six steps, one a stage, since the magnitude of each is at most 32. A peak below THRESHOLD is dropped before the dividers.

Gain stage
----------

The gain stage reads the gain table (GAIN, 512 x 64, address = row x 8 + pad / 8, byte = pad mod 8) and the drift table (DRIFT, 512 x 16, address = time bin) for each cluster. The read data is captured in flops at the SRAM pins. Two pipelined multipliers form Q x gain (22 bits) and then that product x drift (38 bits), and bits [37:19] are limited to 17 bits. Overflow is ORed into the saturation flag. Table writes use the bit mask of GAIN to write one byte. Writes and readbacks of the tables are done only when the stage is empty (see Configuration order), so they never meet a cluster read.

Cluster buffer
--------------

Two row buffers (CB0 and CB1, 256 x 48) alternate by row. A cluster word holds the corrected charge [16:0], the saturation flag [17], the pad position [28:18] and the time position [42:29], with [47:43] at 0. Each buffer has in flops its count of clusters (0 to 256), a frame-end flag and an abort flag. The writer fills one buffer, hands it to association when the row ends, and then waits for the other to be empty. A 257th and later cluster of a row is dropped and counted. The count of clusters dropped in the frame travels with the frame-end flag.

Association reads a handed buffer from address 0 to count - 1. The row-end flag, and the frame-end and abort flags of the buffer, travel with the last word read. An empty row is a marker that takes one read slot and touches no SRAM.

Track slots
-----------

Each slot has an active copy (valid, predicted pad and time, steps) and a next-frame copy (named flag, row 0 position, steps). Seeds load the next-frame copy through clock-gated registers. The predicted pad is held in 14 bits and the predicted time in 17 bits, both two's complement in 1/32 units, which covers 63 steps of the largest step from any start.

A seed set is closed by its last-seed word, and seed_ready stays low until the set is activated. Activation copies the next-frame copy to the active copy, clears the named flags, and copies the set of active slots into the frame context's slot mask. It happens at the clock edge at which association reads the first word (or marker) of a frame's first row, and only when a closed set is waiting and the frame's context is free. Otherwise that read waits. This ties each frame to its own seed set, including the first frame after a reset and after an abort, and it never writes the slot mask of a context whose results are still being sent.

A link reset drops the sets that no frame has taken, because a frame start among the FIFO words that it discards would otherwise leave its set to the next frame. While the core sees the link reset (link_in_reset, from the FIFO), the named flags and the closed flag are cleared and seed_ready is low. A seed word taken at the first edge that sees it, while seed_ready is still high, is dropped. The slots count the frames that the parser has opened and that are not yet activated, and when the link reset is seen every one of them is marked as opened before it. Each such frame is an aborted one: the reset aborts the open frame, and a frame that is not aborted is activated before its frame end can reach the parser, since only two of its rows fit in the row buffers ahead of association. A marked frame activates with an empty slot mask and leaves the next-frame copy as it is, so the first set sent after the reset goes to the first frame after it. Ahead of the row buffers, the parser's event register, the finder's two input entries and eight issued visits and the gain stage's five stages hold 16 tokens, and two frame starts there are always parted by an abort or a row end, so they hold at most eight frames. Each of the two handed row buffers holds at most one more, so at most 10 frames wait (a run of 25 short aborted frames with no seed set reached 10), and the 5-bit counts cannot wrap.

Association and state update
----------------------------

Association takes one cluster every two cycles. The seven-edge pipeline from cluster buffer read to state write is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - 0
     - cluster buffer address and read enable
   * - 1
     - cluster word, in flops at the CB pins
   * - 2
     - pad and time differences and window tests for every slot
   * - 3
     - distances masked by the free mask, first half of the minimum tree
   * - 4
     - winner, free mask updated, state address into ST0 to ST4
   * - 5
     - state word (RD) in flops at the ST pins, or the last write data when the previous cluster went to the same context and slot
   * - 6
     - insertion result, sum and count (WD)
   * - 7
     - WD written to ST0 to ST4

Reads of the state memories fall on even edges and writes on odd ones, so each single-port macro takes one update every two cycles. The free mask closes a two-cycle loop through edge 4 and back into edge 3 of the cluster two cycles behind. RD to WD is a one-cycle loop. Neither needs a multicycle path.

The distance is the sum of the absolute pad and time differences, 11 bits. A slot outside its window, inactive or not free gets the largest distance, and the minimum tree keeps the lower slot on equal distances.

When the last word of a row leaves edge 2, the predictions step. When it reaches edge 4, every slot is marked free again. Inactive slots need no mask of their own there, because the window test at edge 2 already fails for them, and this keeps the refill right when activation comes after the row's last word has reached edge 4. The first cluster of the next row, two cycles behind, sees both. When the last word of a frame leaves edge 2, activation of the next frame may happen at that same edge as stated under Track slots.

State word
~~~~~~~~~~

The state word of 320 bits is spread over ST0 to ST4 (ST k holds bits [64k+63:64k]). Its address is {context, slot}. Entry i (0 to 15) is bits [18i+17:18i], a 17-bit charge and its saturation flag above it, in decreasing charge. The sum is bits [312:288] and the count bits [319:313].

A new charge x goes below every entry that is at least x, the entries below it move down one place and entry 15 falls off. The 16 comparisons are made in parallel and give a thermometer code that selects each entry's multiplexer. The sum adds x and the count adds 1.

A valid bit in flops for each of the 64 words is cleared for the slots of a context at its activation. An invalid word reads as an empty word (all entries, sum and count zero) on the slot's first update in a frame and on the result unit's read. The bypass at edge 5 compares context and slot, so a frame never receives the previous frame's word.

Result unit
-----------

When a frame's last word has been written at edge 7, the result unit walks the context's slot mask in slot order. It reads each word through the ST port in cycles in which association neither reads nor writes, then subtracts the largest q = count / 4 entries from the sum (one entry a cycle) and divides by count - q with a 25-by-7 restoring divider (one bit a cycle). A count of zero skips the division. After the last slot it sends the trailer, marks the context free and counts the saturated kept entries of the reported words. An aborted frame sends only its trailer and frees its context.

Result words pass through one output register. res_ready enables that register directly, so a word leaves once even when res_ready changes every cycle. Readback words and frame sequences are ordered as the interface note states.

Stream parser and configuration order
-------------------------------------

The parser follows the frame structure of the interface note and sends clusters' samples to the finder, and row and frame markers behind them. Markers travel in order behind the last cluster they close. An abort (a frame error, a frame start inside a frame, or a link reset alone while a frame is open) sends an abort marker. The finder then drops the open row, the cluster buffer hands on an empty buffer with the abort flag, and association ends the frame without results. The row-end marker of a row that a row start has closed follows the flush of that row's last pad. An abort that reaches the finder during that flush waits for the marker, so the closed row reaches association whole.

A register or table write inside a frame is refused and counted, because it would have to wait for clusters of its own frame that only later words complete. Outside a frame a write waits in the parser until the finder, the gain stage, the row buffers handed to association and association edges 0 to 4 are empty, and is then executed: register writes in config_regs and table writes through the gain stage's SRAM ports. No window or table change can therefore overtake a cluster. A readback outside a frame waits for the same empty pipeline, and one inside a frame waits only for the previous readback. A table readback uses the gain stage's port in a cycle in which the stage holds no cluster. Readback words go to the result unit.

Clocks, resets and the sample FIFO
----------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 8.333 ns (120 MHz) at the slow corner
     - everything except the FIFO's write side
   * - link_clk
     - 10.0 ns (100 MHz)
     - input registers, FIFO words and write pointer

Modes are func (both clocks at speed, scan_en and scan_mode at 0) and shift (both clocks at 40 ns, scan_en and scan_mode at 1). Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes, with a 5% derate on cells and nets.

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer. scan_mode bypasses the synchronizers so that the tester drives reset. Each domain also receives a synchronized copy of the other domain's reset, asserted asynchronously as well.

In the core domain that first copy only clears the seed_ready and res_valid registers, so that both ports close at once. The core logic takes a second copy from reset_sync_clocked, two more core_clk flops without a reset, so that its assertion also follows clock edges. The gain and drift tables are kept over a core reset, and their enables, write enables and addresses are decoded from registers of the parser, finder, gain stage, row buffers and association. With an asynchronous assertion those registers could clear in the SRAMs' setup window and move the address of a write under way. On the second copy they change only at an edge, so a table write is made at its named entry or not at all. The core logic runs for two or three more edges after core_rst_n falls, and a FIFO word that it takes then may still act, as the interface note allows for the last words before a reset. seed_ready and res_valid leave reset two edges before the rest of the core and stay low until it follows, because the logic that sets them is still held at its reset values.

The FIFO holds 16 words of 32 bits in link-domain flops, with 5-bit Gray write and read pointers passed through two-flop synchronizers. The pointers are never reset by either reset, because a reset of one side alone would make a multi-bit jump that the running side could sample torn. They are cleared by a handshake instead:

#. The core side raises a clear request after its own reset and whenever it sees the link reset. While the request is raised it reads nothing.
#. The link side, out of reset and seeing the request through its synchronizer, sets its write pointer to 0, stops accepting words and raises an acknowledge.
#. The core side, seeing the acknowledge, sets its read pointer to 0 and one cycle later drops the request.
#. The link side, seeing the request dropped, drops the acknowledge and, one cycle later, raises smp_ready.
#. The core side, seeing the acknowledge dropped, starts reading and searches for a frame start.

A reset of either side during the handshake starts it again, since the core raises the request after either. The pointer that jumps is always cleared by a side that the other is not reading, and each jump is seen by the far side only after the acknowledge or request that follows it has passed the same two-flop depth. After power-up the pointers are unknown until the first handshake, and smp_ready and the read enable are held low by reset flops until then.

Each reset must be low for at least 40 ns. The far side's copy of a reset is taken through a two-flop synchronizer of the slower clock (two periods of 10 ns) and acts one cycle later in its registered control (one more period). Adding one period of margin gives four link_clk periods, which are also 4.8 core_clk periods. The link side and the core's handshakes are cleared by the asynchronous assertion itself, and the core logic at the second or third core_clk edge after it, as the first flop of its copy resolves, well within the 4.8 periods, so no longer drain time is needed. The core takes its view of the link reset through one more two-flop synchronizer, since it falls asynchronously. The handshake then takes four synchronizer crossings of two to three cycles each, and smp_ready was seen to rise at most 163 ns after the later release in the FIFO's unit tests, within the 20 link_clk cycles (200 ns) that the interface note promises.

Memories and read-path budgets
------------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Clock to read data, slow corner
   * - LB
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 6.56 ns
   * - GAIN
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 ns
   * - DRIFT
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 6.25 ns
   * - CB0, CB1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 5.26 ns
   * - ST0 to ST4
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 5.15 ns

The ten macros cover 740,207 um2. At the slow corner the cycle leaves 8.333 - 0.25 = 8.08 ns, and a 5% late derate on 6.56 ns makes the worst read 6.89 ns, so LB's read data has 1.19 ns for the wire to its capture flops and their setup. Every read port is therefore captured by flops at its pins with no logic in front of them, except the bypass multiplexer in front of RD, whose 5.41 ns derated read leaves 2.67 ns, and the 2:1 multiplexer that selects CB0 or CB1 in front of the cluster word flops, which leaves 2.56 ns. A_DLY is tied to 1 and the BIST pins are tied inactive in the wrappers. SRAM input hold is largest at the slow corner (1.05 ns on DIN), so hold is repaired at the slow and fast corners.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. Every input is driven by sg13g2_buf_4 and every output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Internal share
   * - smp_valid, smp_data
     - link_clk
     - 4.0 ns
     - 10.0 - 4.0 - 0.25 = 5.75 ns to the input flops
   * - smp_ready
     - link_clk
     - 4.5 ns
     - 5.25 ns from its flop
   * - seed_valid, seed_data
     - core_clk
     - 3.0 ns
     - 5.08 ns to the input flops
   * - seed_ready
     - core_clk
     - 3.0 ns
     - 5.08 ns from its flop
   * - res_valid, res_data
     - core_clk
     - 3.3 ns
     - 4.78 ns from their flops
   * - res_ready
     - core_clk
     - 3.3 ns
     - 4.78 ns to the output register enable
   * - scan_en, scan_in, scan_out
     - both
     - 25% of the period
     -

The requirements give seeds an input delay and results an output delay. The same figure applies to the reverse signal of each handshake (seed_ready, res_ready), since it crosses the same boundary. Inputs are captured by flops next to their pins, and smp_ready, seed_ready, res_valid and res_data come straight from flops. res_ready is the one exception, as stated under Result unit. The resets and the FIFO's crossings are bounded by set_max_delay.

Size and SLOTS
--------------

SLOTS sets the number of track slots, and with it the size of track_slots, association, state_update and result_unit. It was chosen after the first synthesis of the whole RTL (synthesis with registers kept, slow corner, tie and port buffers counted):

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Cells without buffers
     - Flops
     - Cell area with scan flops (um2)
   * - 12
     - 40,265
     - 38,537
     - 7,083
     - 746,653
   * - 16
     - 43,230
     - 41,232
     - 7,547
     - 802,519
   * - 20
     - 46,624
     - 44,406
     - 8,075
     - 860,648

Each slot costs about 740 cells. SLOTS = 12 comes nearest the planned 32,000 cells and is the value of the base and its revisions. The derivative takes the planned 16. At that first synthesis the design was 26% over the estimate, and later timing fixes in the finder added about 3,000 cells (the README gives the current count and its run). Most of the difference is in the cluster finder (about 18,000 cells, of which 1,536 flops are the occupancy maps and about 1,000 the divider pipeline and output queue), which the plan's estimate did not size. Nothing was removed to reach the estimate and nothing added.

The planned size is therefore corrected to about 44,000 cells at SLOTS = 12, the difference being mostly the cluster finder. The locked limits give the level a ceiling of 64,000 cells, which is the planned maximum and not the estimate. The size check allows up to 1.5 times that figure.

Floorplan
---------

The starting utilization is the standard-cell area at floorplan, counting every flop as its scan flop (sg13g2_sdfrbpq_1, 63.50 um2 against 48.99 um2 for the plain flop), divided by the core area less the macros. At 46% the core area is 740,207 um2 plus the cell area divided by 0.46. The outline is computed from the first synthesis at the final SLOTS value by the floorplan script. The core is at least as wide as the longer macro row with its gaps (2,959.73 um, the south row) and at least twice the square root of its area, and the height follows the area, with the die kept between 4:1 and 5:1. On the base that gives a core of 3,154.56 um by 203 rows. The derivative holds the base's height and takes its width from the area (see 16-slot derivative).

Every utilization figure in the documents uses this definition: standard-cell area (no taps, fill cells or antenna diodes) over the core area less the macros' LEF area. The floorplan check's script gives it at floorplan, where flops are already scan flops, and on the final layout, where clock tree, repair and hold buffers are included. Figures of the placer, the router or the sign-off under other definitions are named as theirs.

Macros line both long edges with their pins facing a central logic band, and data flows west to east along it:

- South edge, flipped (MX) so that the pins face north, from the west: LB, GAIN, DRIFT, CB0, CB1.
- North edge, unflipped (R0) with the pins facing south: no macro over the west 250 um, where the 50 seed pins and the core reset land, then ST0, ST1 and ST2 flush with the edge.
- An inner state row: ST3 and ST4, flipped, under ST0 and ST1, with a sort channel of about 100 um between the rows. All five state macros face this channel, and the insertion logic sits in it. The channel opens to the band under ST2, where the association output enters. The result unit sits near the east pins.
- Logic in the band, west to east: FIFO and parser at the sample pins, cluster finder over LB, gain stage over GAIN and DRIFT, cluster buffer control and association over CB0 and CB1 and under the channel opening, result unit at the east end.

If the south row does not fit at the outline that 46% gives, DRIFT moves to the north edge between the seed window and ST0. Metal5 is the only signal layer over the macros and runs west to east. The sort channel's local density stays at or below 65% after repair, so that ECO cells fit.

Power and clock structure
-------------------------

The power grid uses TopMetal1 straps running north to south across the die, Metal1 rails on the rows, and Metal5 stripes over each SRAM across its Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS). Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip. Static IR drop stays within 3% per rail, fed where the chip's TopMetal2 straps are assumed to land (see the integration notes).

Clock tree
~~~~~~~~~~

The core_clk tree is the largest power item that the RTL does not fix, and it is designed from the floorplan:

- Pin. core_clk enters on the north edge in the 14.7 um gap between ST1 and ST2 (x = 1843.4 to 1858.1 um), where the pin placer puts it at the gap's west end. The requirements fix the sides of the data pins only. This point lies at the registers' centre of mass along the band (x = 1825 um), so no register is more than 1.85 mm of trunk from it, against 3.0 mm from the seed window. It also lies at the east opening of the sort channel, right above the east end of the inner state row. core_rst_n stays in the seed window.
- Sort channel tap. The sort channel opens to the band only at its ends, so a channel leaf fed from the band takes a wire around the inner state row (500 um or more) and arrives late. The channel's registers (about 450, SRAM clock pins and the seed window excluded) get a tap of their own (sg13g2_buf_16), fixed at the channel's east opening next to the pin, and their tree is built first. The tree from the pin is then built over the rest. The builder follows the tap's tree when it balances, and it may regroup some of the channel's leaves under its own branches, so the check that counts is the routed skew.
- Trunk. The tree is grown from the pin, so it branches both ways along the band from the middle instead of running from one end. Every clock net above the leaves is routed on Metal4 and Metal5, away from the crowded lower layers. Trunk buffers stand up to 600 um apart. At the builder's own spacing of 151 um the mended RTL's base reached its registers through 26 to 35 clock cells. At 600 um it reaches them through 9 to 12, with 2,052 core_clk buffers and inverters in place of 2,278 (run 27). Metal5 has about half the capacitance per length of Metal2, and Metal4 about the same, but Metal4 is closed over the SRAMs, so the north to south runs stay in the band and the gaps.
- Leaves. Leaves take up to 8 sinks, the kit's fanout limit, within a cluster diameter of 60 um. That is less than the inner state row's height (64.3 um), so no leaf holds registers on both sides of the row. The builder drives every leaf with an sg13g2_buf_1, and the routed clock-slew stage below gives the next size to those that end near the slew limit. Left to choose, the builder drove between a tenth and two fifths of the leaves with sg13g2_buf_2, which draws about 7 uW against 4 uW at the workload, and that choice alone moved the clock network by up to 0.9 mW between layouts of the same RTL (run 27). Late changes in the association region join its ungated leaves, and a leaf of 8 sinks built for the tree's slew aim has room for neither the fanout nor the slew of one more register. The ungated registers of the association unit and of the result unit's east end, where the second change's counts meet the trailer bits, therefore get a tap of their own (sg13g2_buf_16) at the middle of their box and a tree built before the main tree, with leaves of at most 6 sinks within 40 um and a slew aim of 0.17 ns. The box spans the association unit's registers and the result unit's output stage, and the tap takes the u_assoc and u_result registers inside it (552 on the release 1.2 base). A position counts as free only where the kit's fanout limit and the slew both leave room: a register 10 um from the leaf must keep the leaf's slew within 0.215 ns at the slow corner, which is sign-off's 150 ps at the typical corner with about 8 ps to spare. The other registers of the box (track slots, cluster buffer control and the spare flops) stay on the main tree's leaves of 8, so spares take none of the small leaves' room, and the smaller leaves cost clock power only where the changes land. The third change's flag register is a spare flop on the main tree and its endpoint (bit 17 of the output stage) is on the tap's tree, so that path crosses the two trees, and sign-off's hold check of the third revision covers it. The free positions and the clock power of the release 1.2 base are in run 13. The project's leaf check counts the free positions, and it fails on any leaf whose driver or registers lie on both sides of the inner row.
- Slew. With the leaf driver and the trunk spacing fixed, the slew aim sets the tree's power more than any other setting, because the builder sizes every level above the leaves to it. The tree aims at 0.225 ns at the slow corner, which read 147 ps at sign-off's typical corner against its 150 ps limit and brought the workload power under the 57.0 mW goal. An aim of 0.2 ns read 122 ps and 57.5 mW, and 0.25 ns read 158 ps at global route. The aim is met on placement estimates, and routed leaves land on either side of 150 ps: on the release 1.2 base one leaf of seven registers on a sg13g2_buf_1 read 151.7 ps. The flow therefore times the routed layout at the typical corner, with that corner alone loaded, and gives each clock buffer whose pins read over 140 ps the next drive strength before the final stage (flow/clock_slew.tcl). The 10 ps cover the spread between the flow's extraction and sign-off's on single nets; on that leaf the flow read 160.0 ps where sign-off read 151.7 ps. Only the over-bound leaves are sized, so the tree's power stays near the aim's (run 16). The same stage sizes every signal driver that the routed repair left over 0.9 of its cell's Liberty load limit or driving a pin over its slew limit at the slow corner: the repair undoes a round that loses setup or hold, and on the release 1.2 base it undid all three rounds and left 12 drivers over their limit. A sized cell keeps its place where the wider cell fits, or one site to the left, and otherwise takes the nearest free place; the incremental route takes off only the wiring at its pins. The stage runs twice, since a sized cell loads its own driver more (run 16).
- Skew. The tree is balanced and no skew is spent on purpose. Release 1.0's 0.90 ns of skew at the slow corner came from 11 registers whose leaves sat across the inner row from their drivers (write data and state word registers in the sort channel), not from useful skew. The goal is at most 0.40 ns at the slow corner. The chosen tree reads 0.53 ns in sign-off, over the goal, which is listed as open in the run record of the clock tree.

SRAM clock pins are clocked early on purpose, between 0.04 and 0.91 ns ahead of the flops that capture their read data in the first routed layouts (run 04), and between 0.05 and 1.09 ns at the slow corner on release 1.1's tree (run 12, the flow's extraction). The early clock gives the SRAM read paths, the slowest in the block (up to 6.89 ns derated), that much more of the cycle, and it eases the SRAM input hold (1.05 ns on DIN at the slow corner), since the data launched by the flops arrives later relative to the SRAM clock. The paths from flops into the SRAM inputs lose the same amount, and they had more than 5 ns to spare at placement. link_clk has a small local tree at the west end. Clock gates (sg13g2_slgcp_1 behind the clock_gate wrapper) cover the slot registers, the next-frame seed copies, the FIFO words and the configuration registers. Their test enable is scan_en.

Every flop is a scan flop, swapped after the floorplan and stitched by location after global placement into 16 chains. Chains 0 and 1 hold the link_clk flops and chains 2 to 15 the core_clk flops, so each scan port is timed against one clock. No chain mixes the two clocks, none ends on a synchronizer's first stage, and chains hold up to about 500 flops. The stitcher and the floorplan check bound a chain at 550. The base's chains hold up to 494 flops with the spare flops (run 16).

RTL freeze
----------

The RTL is frozen at commit 531d039, after the first whole sign-off runs, the bench with its coverage and mutants, and the review's cases had settled it. Every later RTL change needs a reason from a report, a review or a failing test. The two late changes below are made as ECOs on the routed database, with their RTL as patches applied to a copy, so the frozen RTL and its scripts keep rebuilding the base revision.

Late changes
------------

The saturation flag travels with every cluster to the insertion stage and is stored with each entry, and the trailer counts saturated kept entries. The first late change replaces a saturated charge by full scale (131,071) ahead of the 16 comparators, the insertion multiplexers and the sum, so every path into WD (from RD, from the charge register and through the bypass) is built with at least 0.5 ns of setup slack at the slow corner. The trailer's unmatched field reads zero, and association already marks a cluster with no candidate at edge 4, so the second late change needs only its counting registers and their logic.

What each change does at the ports is given in the interface note under Revisions. The patched RTL, reference model and testbench of each change are a patch in eco/, which the build applies to a copy of rtl/ and tb/ (ECO 1 alone, ECO 1 with ECO 2, and ECO 2 alone on the base). The ECO revision that is delivered carries both.

First change
~~~~~~~~~~~~

The edge 5 charge register takes its data ORed with the edge 4 saturation flag, s5_charge <= s4_charge | {17{s4_sat}}, so a saturated cluster's charge is 131,071 wherever the insertion stage uses it. We put the OR ahead of the register rather than between the register and the comparators. The result at every port is the same, but the one-cycle loop from read data to write data keeps its slack. An OR behind the register, tried first, took 1.2 ns of that loop, more than its 0.5 ns reserve, because the saturation flag then drives 17 more loads at the start of the loop. In the netlist the change is 17 two-input OR gates, one at the data pin of each charge register, and 3 buffers that share the saturation flag's 17 new loads.

Second change
~~~~~~~~~~~~~

A new module, unmatched_count, keeps an 8-bit count for each of the two frame contexts. The no-candidate signal of edge 4 (a cluster with no window hit among the free slots) and the cluster's context are registered first, because the signal comes at the end of the winner tree and the counts lie further off. The registered event adds one to its context's count, which stops at 255. A count is held at zero while its context is free, so it starts from zero when the context is activated and keeps its frame's value until the result unit releases the context with the trailer. The trailer takes the count of the context being reported into bits [28:21], or zero for an aborted frame, and a core reset clears both counts.

We keep a count for each context rather than a counter and a register that holds a finished count, because a context is activated again only after its trailer has left (see Track slots). Frame N+1 uses the other context, so it can be associated and end while the trailer of frame N is held back by res_ready, and each trailer still reads its own count. The holding form needs two more control flops and the frame-end marker. The change adds 18 flops (the two counts, the registered event and its context) and 78 gates.

Third change
~~~~~~~~~~~~

Bit 17 of a track result, which reads 0 before, becomes the track's saturation flag (see the interface note under Track result and Revisions). The result unit's saturated count adds up every word of the frame, and its per-word count exists only in the LOAD cycle, so the flag is the OR of the word's 16 entry flags at LOAD, held in a register of its own (track_saturated, no reset) until the slot's result is pushed. A res_ready stall holds the result in the staging register, and the next slot's LOAD comes only after that push. Bit 17 of the staging and output registers also carries bit 4 of the trailer's dropped count and bit 1 of a readback address, so in the RTL the flag enters only result_word, which the staging register takes on the push of a track result and never on a trailer or readback word.

The change is made after the ECO revision's base layers are fixed, with spare cells and metal alone. Its cone (flow/eco3_patch.sv) takes the 16 flags from the state word bits that the result unit's saturated count reads. The plan had the cone tap them where they arrive in the result unit, away from the state word registers along the sort channel, but the placer puts the saturated count's gates in the channel next to those registers, so the flags reach no pin in the band east of the channel's opening. The channel's east opening is the global-route hot spot, where 16 branches on Metal2 and Metal3 did not route without shorts (run 14), so four small spare groups stand inside the channel for the flags (see Spare cells). Each flag is taken from its register's net or from a net that a chain of buffers drives from it, where that net has room for the cone's load: the net and pin whose distance to a channel group, divided by the driver's drive strength, is least, since the added wire slows every path through the net by about that much. A flag register (sg13g2_sdfrbpq_1) is a weak driver, and taken at the register, one flag's wire of about 130 um slowed the path that it starts into the saturated counts by 0.43 ns (run 27). The channel is about 1,600 um long and opens to the east only, so a flag from its west end travels about 2 mm on Metal2 and Metal3 to the flag register, at about 0.45 fF/um at the slow corner. A tree of size-1 spare gates drove up to 234 fF a stage and missed setup by 2.08 ns at the slow corner (run 16). The cone therefore gathers the flags group by group from west to east: each channel group ORs the flags nearest to it into what arrives from the west, and its sg13g2_buf_8 carries the result on to the next group, and the flags east of the channel join at the flag register. Which flags each group takes follows where their registers lie on the base: entries 0, 1 and 11 at the first group, 2, 10, 12 and 13 at the second, 3, 4 and 14 at the third, 5, 6, 9 and 15 at the fourth, and 7 and 8 east of the channel. The change script fails where a flag is taken over 300 um from its register, which it is when a base places the registers elsewhere, and the grouping is then derived again from that base's layout. The buffers are instances in the cone, so synthesis keeps them and builds each group's gates on their own. The cone ORs the held flag into bit 17's staging data when a track result is pushed (phase EMIT, stage empty, no readback taking the cycle), since bit 17 of a track result was 0 there before. Synthesized from the channel groups' types alone (NAND2, NOR2, the inverter and the buffer), so that no gate of a group's share falls on a type that only groups outside the channel hold, it is 39 cells (20 NOR2, 8 NAND2, 7 inverters and the 4 buffers) and one spare flop.

Spare cells
~~~~~~~~~~~

Spare cells are placed in the base after the last global placement, in groups, by flow/spare_cells.tcl. The mix follows the late changes seen so far: OR2 and buffers (first change), counters and a multiplexer (second change), an OR tree and a held flag (third change).

.. list-table::
   :header-rows: 1

   * - Cell
     - Each group
     - Larger groups add
   * - sg13g2_inv_1
     - 2
     - 
   * - sg13g2_buf_2
     - 1
     - 
   * - sg13g2_nand2_1
     - 1
     - 3
   * - sg13g2_nor2_1
     - 1
     - 5
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1
     - 1 each
     - 1 each
   * - sg13g2_xor2_1
     - 1
     - 
   * - sg13g2_sdfrbpq_1
     - 2
     - 
   * - sg13g2_tielo, sg13g2_tiehi
     - as needed, at most 8 loads each
     - 

Late changes land where the association unit, the result unit and the trailer path (the frame token through the state update) are, so the groups serve their registers. A greedy cover on a 10 um grid places a group where it reaches the most registers not yet served within 50 um (45 um in the derivative), until every register is within that radius of a group. That leaves 10 um for the moves of legalization and repair against the check's bound of 60 um, since a bound of 54 um for a few stray registers left one register 60.3 um from its group after detailed placement (run 13). The grid leaves out the macros with a 12 um halo, the sort channel, whose density is held for the first change, and the global-route hot spot at the channel's east opening under ST2 (116% of detailed-route capacity in release 1.1, 150 um west to 100 um east of the inner row's end, from 20 um below its top to the north row). The plan kept every spare out of the sort channel. The state word's entry flags, though, reach no pin outside it, so four small groups stand on the channel's middle line at its quarter points, for a change that gathers the flags. Each holds 4 NOR2, 2 NAND2, 2 inverters and an sg13g2_buf_8, about 90 um2 with its tie cells: a group's share of a 16-flag OR takes up to three NOR2, a NAND2 and an inverter, one more NOR2 and inverter stand in for a pin that held wiring shuts in, and the buffer drives the gathered flag the 400 um to the next group, or from the last group out of the channel, in about 0.4 ns, where a size-1 gate takes about 2 ns (run 16). They take about 370 um2 of the channel's room for the first change, which the room check still holds under its density limit.

Result unit groups within 120 um of its output stage or within 250 um of the sort channel's east opening, where a change that reads the entry flags leaves the channel, get the second column of the table, which covers the third change's cone with the groups around them. On the release 1.2 base this gives 49 groups (22 for association, 22 for the result unit, 8 of them with the larger mix, 1 for the trailer path and 4 in the channel), 90 spare flops and 13,178 um2 with the tie cells, 1.5% of the cell area (run 16).

Spare gates and tie cells are dont_touch, so that no repair sizes or removes them. Gate inputs and flop data inputs are tied low, flop resets tied high, and outputs are left open. Spare flops are not dont_touch, because a dont_touch flop stops the tree builder. They are clocked from the ungated core_clk net before the tree is built, so the main tree takes them as sinks, and each enters the scan chain just ahead of the nearest scan flop on that net, with its scan enable. Using one therefore changes no clock sink and leaves it in a chain.

The spares cost 0.460 mW of the workload power, almost all of it the spare flops' clock pins (5 uW each), and the groups add 1.5% to the cell area. With the association tree and the sized drivers, the base's workload power is 56.698 mW and the third revision's 56.779 mW, against release 1.1's 55.997 mW and the locked goal of 57.0 mW (run 16). The floorplan check counts the groups by type and region, holds each group to the table's mix or the channel mix, keeps every other cell out of the channel and every cell out of the hot spot, holds tie cells to 8 loads and spare flops to ungated core_clk leaves, and fails where a served register lies more than 60 um from a group's centre.

Changes on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change is a script on the routed database of the revision before it (flow/eco1_saturation.tcl, flow/eco2_unmatched.tcl and flow/eco3_track_flag.tcl) that finds every object it touches by register name, so the second applies to the base as well. The first edits the netlist directly. The second builds in a gate-level netlist of its added logic, synthesized alone from unmatched_count and a small wrapper (flow/eco2_patch.sv) that ORs the count into the trailer bits' data, which the base loads with zeros in the trailer. The new registers are scan registers. They join ungated core_clk leaves with no clock buffer added, moved or resized: each takes the nearest leaf that stays within the fanout limit of 8 and whose slew at the slow corner, estimated from the leaf's timed slew and load on the start layout's extraction, stays within 0.215 ns with the register added, where the register stands. The estimate counts the wire from the leaf's nearest pin, so a leaf up to 60 um away may take a register without moving it, and the leaves of the association tree keep that room near every register of the change. Only where no leaf within 60 um takes it does the register move to the free site nearest to a leaf with room, and the change's gates follow it. The registers are stitched into the core_clk chain of the nearest association register. Their reset and scan enable come from the nets of nearby association and result unit registers on the core reset tree. A design signal whose register net has no room for the added logic's loads under the fanout limit of 8 is taken from a copy that the repair made of it, through buffers or pairs of inverters, and otherwise from a buffer of the change's own. The third change takes the result unit's phase complements the same way, from the design's inverters of the phase bits or a buffer or inverter further along, and where none has room a spare inverter makes the complement (run 27).

The new cells start where their logic is: at their register for the first change. The second change's logic mostly drives itself, so the mean place of each cell's connections draws all 96 cells to one point, where no free room of that size lies within 15 um. Its cells are therefore placed, widest first, in the nearest free legal site to that place, on a map of the rows with every start cell, macro and hard blockage taken out, and then moved three times to the nearest free site to the mean place of their connections. Every start cell is held in place while the new cells are legalized, so no start cell moves and the bound of 400 cells and 15 um holds by construction. The nets whose pins changed are rerouted incrementally, the rows are filled again and the GDS is streamed anew. The project's move check compares every start cell, macro, pin and clock tree cell with the start database (see runs 07 and 08). Equivalence is proved against the patched RTL resynthesized.

The third change adds, moves, sizes and removes no cell, and uses no diode, so it needs new masks for Metal1 to Metal3, Via1 and Via2 only. Its script places each gate of the cone at the mean place of the design pins and gates that it connects to, and maps it onto the nearest free spare of its type there (a spare is free while its inputs are on tie nets), the gates nearest to the output stage first, and the flag onto the nearest free spare flop to the output stage. A buffer of the cone goes last, onto the free spare buffer nearest to the spare that its driver took, so that it drives the long wire; its output pulls no gate's place, so each group's gates are placed by their own flags. It records the mapping. The router step (scripts/eco_wires.py and flow/eco_route.tcl) then makes the connections in the start DEF. A pin that leaves a net takes the net's wiring that served only that pin with it, but for one wire on each layer of a via that stays, so that the via keeps its landing. The step stops if that wiring reaches Metal4 or above and names the spares whose pins reach the tie cell only over it, and the build leaves one of them out and maps the cone again, so that the upper wiring keeps a load and stays. The changed nets are routed in a window of the DEF 40 um around their pins, in which every other net is held as special wiring, on Metal2 and Metal3 for new wire, and the result is spliced into the start DEF, every other line unchanged. A plain incremental route moves neighbouring wires and the clock trunks on Metal4 and Metal5, and a route of only the new branch onto a held net found no pin access (run 14), so the changed nets' own remaining wiring may move on Metal1 to Metal3. The step checks that no shape on Via3 or above changed, that each changed net is one connected piece touching no other net's pin, and that the router's rules find no violation around the change. An antenna fault would have to be cured by a nearer spare or a shorter branch, since a diode is a cell. Sign-off holds the change with [frozen] base_layers, clock_tree and the layers Metal4, Metal5, TopMetal1, Via3, Via4 and TopVia1 against the ECO revision's final layout.

Crosstalk revision
------------------

The third revision is the one that chip integration takes, and under the crosstalk bound it fails setup by 2.085 ns on 362 endpoints (func, slow corner). The cause is the one the derivative showed: the routed repair sizes drivers for plain slack and leaves weak drivers on long coupled wires, such as the sg13g2_inv_1 repair inverter rebuffer5337 on 208 fF of sort-channel wire (net3261, 62% coupling). The crosstalk revision medlar_dedx_eco4 mends this on the third revision's final database, as an ECO after integration timing. It adds no function, so its RTL, bench and equivalence reference are the third revision's, and it is signed off with the base's locked limits (the 57.0 mW workload power goal included) and the late changes' goals of at most 150 cells added and 400 start cells moved. Its frozen table keeps the ports, pins, pin order, outline, clock tree and logic, so only sizes and buffers may differ. The project's own move check holds every moved cell within 15 um, the macros unchanged and every clock cell in place, unsized and with its start sinks.

It is an all-layer revision made before tapeout. Sized and added cells change the base layers, so integration takes a full mask set of it in place of the third revision's.

The target is a worst slack of at least zero under the bound on every endpoint: setup at the slow corner and hold at the slow and the fast corner, in both modes, on the revision's own final extraction. Sign-off of the plain timing stays at SIGNOFF PASS.

The ECO works in rounds (flow/eco4.mk). Each round is timed on sign-off's extraction of the round's layout, because the router's own extraction reads 410 pF of coupling on the third revision where sign-off's reads 247 pF and would send the ECO after failures that the bound does not see.

- Charge. Every endpoint below the target under the bound is taken as the bound takes it: with CRPR off, the worst path from each launch point among the endpoint's first 20 paths, each with the plain CRPR credit of its own launch and capture pair, and the endpoint's slack is the worst of these, or the 20th path's slack without CRPR where that is lower. Every pair below the target is timed plainly along the same path (all of the endpoint's pairs where the 20th path sets its slack). Each stage's growth, from a cell's input to the next cell's input, is charged to the net that the cell drives, and the launch and capture clock paths are charged stage by stage too (flow/crosstalk_charge.tcl). A slower slew also slows the next cell, which is charged to the next net. A net is charged the largest growth that it adds to any failing pair of the endpoint. The charge must make up the slack lost on each pair timed within 0.1 ns, the rest being the endpoint's setup time. Run 22 gave each endpoint the credit of its worst path's launch point alone, and left one endpoint failing the bound through another launch point with a smaller credit (run 23).
- Plan. Nets are taken in the order of the failing endpoints that they cover, and an endpoint counts as covered once 70% of the growth of the nets taken for it exceeds its deficit by 0.05 ns (scripts/eco4_plan.py). A second pass takes the nets of each endpoint still uncovered, largest growth first. A net qualifies with at least 20 fF of coupling, or 5 fF where it alone adds 0.1 ns to a failing path. Its driver needs one drive strength for each 50 fF of the net under the bound (the coupling counted twice), as on the derivative. A weaker driver takes the size of its own cell that comes nearest, sg13g2_sdfrbpq_2 for a flop. Where the cell has no larger size, or a larger cell found no room in an earlier round, a buffer of that strength goes next to the driver's output pin and drives the whole net. A driver as strong as its net needs is listed, not sized.
- Place. A wider cell keeps its place where the sites beside it are free. Otherwise its row neighbours are pushed aside, each only as far as the cell that makes room pushes it, and every site within 15 um in the nearest rows is tried. With the row and the order of its cells fixed, pushing each neighbour only as far as it must gives the least displacement for a place (A Linear-Time Algorithm for Placement Legalization with Optimal Maximum Displacement, section 3.2). Since sign-off bounds the revision by the number of cells that stand elsewhere than on the third revision, the place that moves the fewest cells wins, then the one with the smallest largest shift; a sized cell that leaves its own place counts as moved, and a cell that an earlier round moved or added counts no more. Registers, clock tree cells, macros and cells moved in the same round stand still. A buffer is placed in the same way within 10 um of its driver's pin, and takes a smaller buffer, down to size 2, where the planned one finds no room. The incremental route keeps each net's wiring and mends it only at the changed and moved pins.
- Coupled pairs. After each round every victim with at least 20 fF of coupling to a net that the ECO made stronger is listed with both transitions (scripts/eco4_pairs.py), and its driver is sized too where its transition is over twice its neighbour's, since the bound's factor 2 assumes comparable slews.
- A driver that a larger load put over 0.9 of its Liberty load limit takes the next size of its cell in the next round.
- The rounds aim at 0.03 ns of slack and end when no endpoint is below it and no such victim or driver is left, when a round that changed nothing plans what the round before it planned, or after 16, and the last layout is charged once more for the record.

Each layout is timed under the bound on both sides before the next round, since a stronger driver makes early paths faster: setup and hold at the slow corner in the charge, and hold at the fast corner by the bound's own session on the layout's fast extraction, in func mode. Setup is also charged in shift mode, whose endpoints the plan keeps apart from func mode's: shift mode differs only in its case analysis on the scan enable, but there the reset synchronizers are bypassed and the reset ports reach the flops' reset pins through the reset tree, and charged in func mode alone the rounds left one such pin (the sample FIFO's input_valid register, on the link reset's path) 0.124 ns under the bound (run 28). The rounds stop with an error when a layout fails hold under the bound, and rounds.tsv keeps each layout's func-mode figures. The bound times both modes on the final layout.

The rounds use no spare cell. The sort channel and its opening, where most failing endpoints lie, hold no spare buffer, and every failing net but one (u_finder.map_near[194], whose paths were cured at other nets) took a size or a buffer. Nets whose driver is already as strong as they need are listed and left. Routing such a victim again with double spacing or on Metal4 and Metal5, in a held window that keeps off the tracks beside clock wires, is the cure the plan gives for them, but the flow has no such session: in runs 22 and 23 no endpoint was left failing behind a strong driver or behind clock coupling, so none was built. Clock wires stay as they are.

The base and its three revisions must be release 1.2's layouts, so flow/release_1_2_def.sha256 keeps the digest of each of their final DEF files, written by scripts/def_digest.sh, and make signoff fails before the crosstalk revision starts when a rebuilt one differs. flow/release_1_4_def.sha256 keeps the digests of release 1.4's final DEF files of the base, the four revisions and the derivative, and make signoff checks them after the derivative and the speed grade, so a script shared with the grade cannot move a released layout unseen.

16-slot derivative
------------------

The derivative medlar_dedx_s16 is the frozen RTL with the three late changes applied in order as their patches, and SLOTS = 16 set on the copy's top. It is a new netlist with its own layout, not a change on the base's database, so it has no frozen table, and its sign-off configuration takes its own locked limits (the base's, with its outline and no power goal). The build makes the copy (scripts/eco_sources.py with the derivative's slot count and name), so the frozen RTL is not touched and RTL freeze holds. The module, the LEF macro, the GDS top cell and the Liberty cells are named medlar_dedx_s16.

What changes at 16 slots
~~~~~~~~~~~~~~~~~~~~~~~~

- Track slots hold four more predictor and window registers, and association four more window comparators. The nearest-slot reduction over 16 candidates still has four levels, but the cluster register now drives 16 comparators.
- The state memories hold 2 contexts x 16 slots in 32 of their 64 words, so the ten macros do not change. Slot numbers stay 0 to 31 on seed and result words.
- The result unit sends up to 16 track results a frame. Register 6 reads 16.
- Ports, port budgets, clocks, modes, resets and the two throughput figures are the base's. In the sustained workload all 16 tracks find a slot.

The first synthesis of the derivative gave 46,383 cells (43,985 without buffers), 7,590 flops and 829,442 um2 of scan-counted cell area, against 43,586 cells and 775,908 um2 for the third revision.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The neighbours north and south of the block are the same for both levels, so the derivative keeps the base's die height of 790.02 um (203 rows of 3.78 um and the margins) and only the width grows. The outline script is given the height and takes the width from the starting utilization of 46%, counted as for the base: the core holds the 740,207 um2 of macros plus the scan-counted cell area over 0.46, which at 829,442 um2 is 2,543,343 um2, or a core 3,314.88 um wide. The die is 3,335.04 x 790.02 um (2,634,748 um2, aspect 4.22:1), inside the locked window of 2,610,000 to 2,690,000 um2. The floorplan check reads 46.3% at the floorplan.

The macro rows are placed by the base's queries from the west, with the same order, orientation and gaps, so the added 160 um lies at the east end of both rows. The placer gives it to the units that grow, association and track slots, between the channel's opening under ST2 and the result unit. The core_clk pin stays in the gap between ST1 and ST2 and the seed pins in the west 250 um of the north edge. The sort channel keeps its width and its 65% density bound.

Scripts that place or check the layout find their objects by query. Two bounds set on the base were read again for the derivative, and one repair was added:

- The stitcher's bound of about 500 flops a chain is the floorplan check's 550. The derivative's 7,052 core_clk flops need 504 in each of the 14 core_clk chains.
- Spare groups are placed within 45 um of every served register, where the base uses 50 um. The derivative's association region is denser. At 50 um detailed placement moved one register 10.5 um and the group's centre, the mean of its cells' places, landed 3.9 um off the grid point, which left the register 64.4 um from the centre, over the check's 60 um. At 45 um the check reads 58.5 um.

- Every port must meet a buffer, an inverter or a delay buffer before any logic. On the derivative the repair behind the tree folded smp_valid's port buffer into an sg13g2_nand3_1, so the routed sizing stage buffers such a port next to its pin. The base has none.

Data generated from one layout is kept for each level. The IR feed points at the assumed TopMetal2 crossings are written by the final stage of each level to signoff/LEVEL.power_sources.toml, which that level's configuration includes.

The flow's stages, clock plan (north entry, channel tap, the association region's small leaves), spare plan and power grid are the base's. The derivative keeps the base's readiness for late changes: spares by region within reach, and free ungated leaf positions near association.

133 MHz speed grade
-------------------

The speed grade medlar_dedx_f133 is a faster part for the base's socket. It is the frozen RTL with the three late changes applied in order as their patches, SLOTS = 12 and core_clk at 7.5 ns, so its function is the crosstalk revision's. Like the derivative it is a level of its own with its own layout and locked limits (the base's, with core_clk at 7.5 ns in func mode, a longest bound of 7.5 ns, the base's die and a workload power goal of 64.0 mW). Its module, LEF macro, GDS top cell and Liberty cells are named medlar_dedx_f133, and the build makes the copy (scripts/eco_sources.py with the grade's slot count, name and period). The base, its four revisions and the derivative are not changed by it, which the digest check of release 1.4's final DEF files shows.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

The grade's mode files are in flow/constraints/f133 and share common.sdc with the base. core_clk is 7.5 ns in func mode, link_clk stays at 10 ns, and shift runs both at 40 ns. Uncertainty and derate are the base's. The port budgets keep their absolute figures (samples 4.0 ns, smp_ready 4.5 ns, seeds 3.0 ns, results 3.3 ns), because the neighbours' launch and capture times do not shrink with this block's clock. res_ready then has 7.5 - 3.3 - 0.25 = 3.95 ns to the output register's enable, one OR gate to 34 flops. The reset and crossing bounds become one core_clk period, 7.5 ns, in both modes. The base's extra 0.5 ns of setup on the state write data is not kept, because the third change that it was reserved for is part of the grade's RTL. The bench runs every test at +period_ns=7.5, and both throughput figures are taken there.

Outline and pins
~~~~~~~~~~~~~~~~

The grade drops into the base's channel. Its die is the base's, 3,174.72 x 790.02 um, the macro rows and orientations are placed by the base's queries, and every signal pin is placed from flow/f133_pins.tsv at the base's position, layer and size. The table is generated from the base's final layout of release 1.4 (scripts/pin_table.py). The own check compares the grade's hand-off LEF with the base's pin by pin and fails on any pin moved, renamed, added or removed, on a changed pin order and on another macro size.

The outline script takes both die sizes and fails when the scan-counted cell area fills more than 46.5% of the core less the macros, the base's starting utilization (about 781,000 um2). The grade is synthesized against its own 7.5 ns constraints with the base's settings. The first synthesis gave 43,617 cells (41,821 without buffers), 7,126 flops and 776,506 um2 of scan-counted cell area, which is 46.21% of the base's core less the macros (the third revision has 775,908 um2).

Clock tree
~~~~~~~~~~

At 7.5 ns the base's tree would cost too much of the cycle. The builder spends skew on timing there (0.93 ns on the base of run 27), which is 12% of the grade's period. The grade's core_clk tree is built from the same pin with the base's buffer spacing of up to 600 um and sg13g2_buf_1 leaves, a skew bound of 0.25 ns for the builder, which keeps it from spending skew on timing, and without the association tap. The sort channel keeps the base's tap (sg13g2_buf_16 at the channel's east opening) and a tree of its own, built first. The tap is then taken off the pin and, once the main tree is built, hung on the main tree net of the root's polarity, with room for one more load within 700 um, whose depth gives the least spread and whose channel registers, timed with the tap hung there, arrive nearest the main registers' mean. The main tree spends about 0.2 ns a level and the channel's six cells below the tap only 0.73 ns, so the tap needs a net 3 or 4 cells from the pin, and on the mended RTL's grade the nearest lay 650 to 700 um away (run 27). Before the tap is hung, a leaf buffer above the main tree's shallowest registers gets a buffer of its own strength in front of it while the registers span more than two cells, because the builder hangs some leaves a level higher than their neighbours. Grown in one piece, the tree sent 12 clock nets round the inner state row, because the builder put branch buffers in the channel for registers in the band and back, and it read 0.534 ns of skew (run 24). The builder repeats long trunks with pairs of inverters, which leaves the sample FIFO's core side at the west end a pair deeper than the rest, so while the registers span more than two clock cells, a pair on the way to a deepest register becomes one buffer of the second inverter's strength. The goals are a core_clk skew of at most 0.40 ns at the registers at the slow corner on sign-off's extraction, and a spread of at most two clock cells from the root to any register. The clock-tree check fails above either. Leaves take up to 8 sinks within 60 um and are driven by sg13g2_buf_1, as the base's are, because stronger leaf drivers took the clock network from 10.4 mW to 15.3 mW. Clock nets above the leaves get a non-default rule with double spacing on Metal4 and Metal5, where they are routed, so that the crosstalk bound finds little coupling on the clock side.

SRAM clock advances
~~~~~~~~~~~~~~~~~~~

At 7.5 ns an SRAM read captured by balanced clocks has nothing left: the line buffer's clock to read data is 6.63 ns at the tree's slew, and 6.63 x 1.05 + 0.25 + 0.30 (a scan flop's setup) is 7.5 ns. The read ports that need it are therefore clocked early. scripts/sram_advance.tcl derives each port's advance from the placed layout at the slow corner with ideal clocks. A port whose read path misses 0.5 ns of setup slack is advanced by the difference. The 0.5 ns cover the derate on the longer clock path and what the read path loses from placement to sign-off (about 0.22 ns on the gain table's read). The advance is then limited so that the port's own inputs (address, data, mask and enables, whose setup at the pins is at most 0.85 ns) keep 0.3 ns of setup slack, and the capture of its read data keeps 0.3 ns of hold slack. The table is committed as flow/f133_sram_advance.tsv, and the build checks that it is the one derived from its placed layout.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Read setup slack at placement (ns)
     - Input setup slack (ns)
     - Advance (ns)
   * - LB read port (u_finder.u_line_buffer, B_CLK)
     - -0.106
     - 4.788
     - 0.61
   * - GAIN (u_gain.u_gain_table, A_CLK)
     - 0.026
     - 0.811
     - 0.47
   * - DRIFT (u_gain.u_drift_table, A_CLK)
     - 0.197
     - 1.322
     - 0.30
   * - CB0 (u_cbuf.u_row_buffer0, A_CLK)
     - 0.275
     - 2.724
     - 0.22

CB1 and the five state macros meet the read target and get no advance. The tree builder takes each advance as the pin's insertion target (a negative clock latency, built as skew and then removed), and the clock-tree check compares the built advance, the mean register arrival less the pin's, with the table at the slow corner on sign-off's extraction. They must agree within 0.05 ns. Routing moves the pins by up to 0.09 ns against the builder's estimate, so the routed sizing stage measures each planned pin on the sized layout's own extraction before its hold round, and a pin built more than 0.04 ns earlier than planned gets a chain of sg13g2_buf_1 between its leaf driver and the pin, one for each 0.1 ns or so of the excess (0.093 to 0.102 ns each on the grade's extraction at the slow corner), and none where the pin is less than 0.05 ns early, since one buffer would then leave it more than 0.05 ns late. The hold round then sees the later SRAM clocks at their inputs.

Sizing under the crosstalk bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade meets the crosstalk bound (see Crosstalk bound) in its own flow. The routed sizing stage takes the derivative's settings but for the buffer within 20 um (the grade met the bound without it in run 27), and rounds follow it on the routed database (flow/grade.mk). Each round charges the failing launch pairs of both modes to the nets on their own paths, as the crosstalk revision's charge does, and plans sizes and buffers so that every pair is cured from the nets that lie on it. A net's growth on one pair of an endpoint does nothing for another pair. A net that adds 0.05 ns or more to a failing pair takes at least the next drive strength of its driver, or a buffer where the cell has no larger size, because the derivative's load rule passes weak gates (sg13g2_o21ai_1, nand3_1, a22oi_1) on short coupled nets that still lose up to 0.2 ns. Each layout is timed under the bound before the next round, setup and hold at the slow corner and hold at the fast corner, in func and shift mode, and the rounds stop on a hold miss. Each round also lists the nets that it did not reroute whose coupling moved by 20 fF or more, so that a wire that the router moved unasked shows in the round that moved it. In shift mode the reset ports reach every flop through the reset tree, so the reset and crossing nets are in the rounds from the first.

Crosstalk bound
---------------

Neither the sign-off timer nor the flow computes crosstalk delay. The layout tool's own noise cures are turned off in the flow, because at this size they strung long buffer chains (tools/README.rst), and its timing leaves crosstalk out. We bound it on the routed layouts of the base, the ECO revision, the third revision and the derivative. The layout is extracted as sign-off extracts it, with its coupling capacitance kept in the SPEF (the hand-off SPEF of the corner), and timed with that coupling counted twice on late paths and not at all on early paths, which are the Miller factors 2 and 0 of a neighbour switching against or with the victim. Under the constraints' on-chip variation the late side takes the launch clock and the data for setup and the capture clock for hold, so a capture clock is never helped by the bound. Setup is bounded at the slow corner, and hold at the slow and the fast corner, because the SRAMs' input hold is largest at the slow corner. Both modes are timed.

On the derivative the routed sizing stage also cures the nets behind the bound's failures at their cause, a weak driver on a long coupled wire. It times the routed layout on the flow's slow extraction with the bound's factors and the layout constraints, and takes every net with at least 20 fF of coupling whose driver misses setup under them. A driver needs one drive strength for each 50 fF of its net under the bound, the coupling counted twice (an sg13g2_buf_1 on 120 fF of wire, 80 fF of it coupling, becomes an sg13g2_buf_4). A driver that is already that strong is left alone, since a buffer behind a strong inverter only adds a stage. A driver whose cell has no size that strong (sg13g2_o21ai_1, sg13g2_a22oi_1, a flop at sg13g2_sdfrbpq_2) gets a buffer of that strength on a free site within 10 um of its output pin, which then drives the whole net. Where no site is free that near, the driver takes its own cell's larger size if it has one, or else the strongest weaker buffer down to size 2 that finds a site within 10 um, or else the planned buffer on a free site within 20 um; a driver for which none of these is found is listed and left. In the derivative laid out from the mended RTL, an sg13g2_nand2_2 that drove 300 fF across 640 um found none within 10 um and held two finder endpoints 0.103 ns under the bound (run 27). SRAM outputs are never buffered, because every read port is captured by flops at its pins. The stage runs twice like the rest of the sizing, and the bound is measured again on the final layout. Hold under the bound is listed and not cured. The base and its revisions are released as they were and keep their figures.

The bound assumes that every neighbour of every net switches against it at once, so it is pessimistic. It is a measurement and not a sign-off. The failing endpoints are counted, and the worst 100 of each session are listed with the net on their path that has the most coupling capacitance and that net's coupling share. The same session times the layout with factor 1 on both sides, which repeats the hand-off report and thus sign-off's timing. flow/crosstalk_bound.tcl fails on a SPEF without coupling capacitance, and the summary fails on a report that is missing or cut short.
