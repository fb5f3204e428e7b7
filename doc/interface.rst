Medlar-DEDX interface
=====================

Medlar-DEDX takes the zero-suppressed pad samples of one TPC sector (64 pad rows of 64 pads, 512 time bins) on a 32-bit stream, finds clusters, associates them with seeded tracks and returns one truncated-mean charge per track and frame. This note gives everything that is seen at the ports and in the registers, to the level needed to verify the block from outside. How the block does it is in the specification.

Ports
-----

Every data interface is valid/ready. A word is transferred at a rising clock edge at which both valid and ready are high. The source keeps valid high and the data stable until the word is transferred, and ready may change in any cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 120 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - link_clk
     - in
     - 1
     -
     - link clock, 100 MHz, asynchronous to core_clk
   * - link_rst_n
     - in
     - 1
     - asynchronous
     - link reset, active low
   * - smp_valid, smp_data
     - in
     - 1, 32
     - link_clk
     - sample and configuration stream
   * - smp_ready
     - out
     - 1
     - link_clk
     - stream accepted
   * - seed_valid, seed_data
     - in
     - 1, 48
     - core_clk
     - track seeds
   * - seed_ready
     - out
     - 1
     - core_clk
     - seed accepted
   * - res_valid, res_data
     - out
     - 1, 32
     - core_clk
     - results, trailers and readback
   * - res_ready
     - in
     - 1
     - core_clk
     - result accepted
   * - scan_en
     - in
     - 1
     - test
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - test
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - test
     - scan chains (scan_out is 0 in the RTL, chains are stitched in layout)

The block size is set by the parameter SLOTS, the number of track slots (legal range 12 to 24). It is 12 in the base revision and its late revisions, the value whose cell count comes nearest the planned size, and 16 in the derivative medlar_dedx_s16 (see Revisions). Register 6 reads it back.

Sample stream
-------------

Bits 31 to 28 of every stream word hold its tag. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Fields
   * - 0
     - sample
     - pad [24:19], time bin [18:10], ADC value [9:0]
   * - 1
     - frame start
     - frame number [11:0]
   * - 2
     - row start
     - pad row [5:0]
   * - 3
     - frame end
     -
   * - 4
     - register write
     - register [19:16], data [15:0]
   * - 5
     - gain write
     - pad row [19:14], pad [13:8], gain [7:0]
   * - 6
     - drift write
     - time bin [24:16], drift factor [15:0]
   * - 7
     - readback request
     - target [25:24] (0 register, 1 gain, 2 drift, 3 none), address [11:0]: register number; pad row x 64 + pad for the gain table; time bin in [8:0] for the drift table, [11:9] ignored
   * - 8 to 15
     - unknown
     - ignored, counted in ERRORS

A frame is a frame start, then for each pad row from 0 to 63 in order a row start followed by the row's samples, then a frame end. Within a row the samples come in increasing pad order and, within a pad, in increasing time bin order. The ADC maximum is 1023.

The following break a frame. Each one aborts the open frame, adds one to ERRORS, and the stream is then searched for the next frame start:

- a row start whose row is not the next one expected,
- a sample before the frame's first row start,
- a frame end before row 63 has started.

A frame start inside an open frame aborts the open frame, adds one to ERRORS and opens the new frame. A sample whose pad and time bin are not above those of the last sample kept in the same row is dropped and adds one to ERRORS, and the frame goes on.

Outside a frame (after reset, after an abort and after a frame end) samples, row starts and frame ends are discarded without an error count.

The block takes at least 0.99 words a link cycle on the sustained workload, whose clusters have pads that line up in time, with 1% noise samples. Other cluster shapes take more core cycles, and the block then lowers smp_ready.

Register, gain and drift writes (tags 4 to 6) are accepted only outside a frame. Inside a frame such a write is discarded and adds one to ERRORS, and the frame goes on. A write outside a frame waits until every cluster of the frames before it has passed the window tests of association, so a window, threshold or table write affects exactly the frames that follow it in the stream. The stream stalls (smp_ready low) while those clusters drain. A readback request (tag 7) outside a frame waits in the same way, so it returns every count of the frames before it. Inside a frame a readback is executed without waiting for clusters, because nothing that it reads changes inside a frame except ERRORS and the PERF counters, which it returns as they stand at that moment. ERRORS then counts every word before the readback.

Gain and drift tables
---------------------

The gain table holds an 8-bit gain for each of the 4,096 pads (1.0 is 128). The drift table holds a 16-bit factor for each of the 512 time bins (1.0 is 32,768). Neither table is cleared by a reset, and after power-up their contents are undefined, so both must be written before the first frame.

Registers
---------

Register writes take data bits [15:0]. Bits above a register's width are ignored, as are writes to read-only or unused addresses. Unused addresses read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - THRESHOLD
     - 14
     - 64
     - least cluster charge (sum of nine samples, ADC counts) for a peak to be reported
   * - 1
     - PAD_WINDOW
     - 8
     - 64
     - half width of the association window in pad, in 1/32 pad
   * - 2
     - TIME_WINDOW
     - 10
     - 128
     - half width of the association window in time, in 1/32 time bin
   * - 3
     - ERRORS
     - 16
     - 0
     - count of stream errors, stops at 65,535; a write clears it
   * - 4
     - PERF_CLUSTERS
     - 16
     - 0
     - clusters read by association, stops at 65,535; a write clears it and PERF_BUSY
   * - 5
     - PERF_BUSY
     - 16
     - 0
     - read only, core cycles in which a row buffer holds clusters that association has not read, stops at 65,535 (a write to PERF_CLUSTERS clears it)
   * - 6
     - SLOTS
     - 5
     - SLOTS
     - read only, the number of track slots

PERF_BUSY counts every core cycle from the one in which a filled row buffer is handed to association up to and including the cycle in which its last cluster is read. PERF_BUSY divided by PERF_CLUSTERS is the cluster interval.

Seeds
-----

Each seed word loads one slot of the next-frame seed set. A frame uses exactly one seed set, and sets are used in the order in which they are closed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - last seed, closes the set
   * - 46:42
     - slot (0 to 31, a slot at or above SLOTS is ignored)
   * - 41:31
     - pad at row 0, unsigned, in 1/32 pad
   * - 30:17
     - time at row 0, unsigned, in 1/32 time bin
   * - 16:10
     - pad step per row, two's complement, in 1/32 pad
   * - 9:0
     - time step per row, two's complement, in 1/32 time bin

A slot that the set does not name is inactive for the frame. If a set names a slot twice the later seed wins. A set with no valid slot (for example one word with slot 31 and the last flag) is legal and gives a frame with no tracks. seed_ready is low from the word that closes a set until that set is activated for its frame, so a closed set is never changed. Activation happens when the frame's first row enters association, and waits until a closed set is present and the frame's result context is free. A frame that is aborted also uses a set, except as below for a link reset. After a core reset there is no set, and the first frame waits for one.

A link reset drops the set that is being loaded and a closed set that no frame has taken. seed_ready is low from the fourth core_clk edge after link_rst_n falls, at the latest, until at least the fourth edge after it rises. A frame that the block took before the link reset and had not yet activated takes no set. Such a frame is always aborted, by this reset or earlier, so it gives only its aborted trailer. For every later frame to take the set sent for it, whatever words the reset discarded, the seeding block does the following around a link reset. While link_rst_n is low it may withdraw a seed word that waits. After link_rst_n rises it counts every seed word sent before the rise as dropped, and sends the sets again, starting with the set of the first frame that the link sends after the reset.

Results
-------

Bits 31 and 30 of a result word give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Fields
   * - 00
     - track result
     - slot [29:25], cluster count [24:18], saturation flag [17] (third revision, 0 before), truncated mean [16:0]
   * - 01
     - frame trailer
     - aborted [29], unmatched clusters [28:21], dropped clusters [20:13], saturated entries [12:5], frame number [4:0]
   * - 10
     - readback
     - target [29:28], address [27:16], data [15:0]

At the end of a frame that is not aborted the block sends one track result for each active slot in increasing slot order, then the frame trailer. An aborted frame sends only its trailer, with the aborted bit set and the three counts at zero. Frames report in stream order. The unmatched field reads zero in the base revision and carries the unmatched count in the ECO revision (see Revisions). The frame number is bits [4:0] of the frame start word.

A readback word returns the target and the address of its request. Data is the register value, the gain byte in bits [7:0], or the drift factor. Target 3 returns data 0. A frame's results and trailer are sent together, and a readback word never enters them. A readback that is ready while a frame's results are being sent waits for the trailer. A readback that is ready before a frame's results have begun goes ahead of them.

Track result
~~~~~~~~~~~~

Each active slot keeps, for the frame, the 16 largest charges of its clusters in decreasing order, with each one's saturation flag, the sum of all its charges and their count. At frame end, with count n, the largest q = n / 4 (rounded down) charges are taken from the sum and the rest is divided by n - q, rounded down. A slot with no cluster reports count 0 and mean 0.

In the ECO revision a saturated cluster enters the sort with a charge of 131,071 (full scale) in place of its corrected charge. It is then kept ahead of every unsaturated cluster, its entry holds 131,071, the sum includes 131,071 for it, and it is among the first charges that truncation removes. Of two entries with equal charge the one kept earlier stays in front, as for any equal charges.

In the third revision bit 17 of a track result is the track's saturation flag. It is 1 when at least one of the slot's kept entries (at most 16) has its saturation flag set, and 0 for a slot with count 0. It belongs to its slot alone, so a slot without a saturated kept entry reports 0 even where another slot of the frame has one. A saturated cluster that is not among the kept entries does not set it, which can happen only behind 16 earlier entries of exactly 131,071. Bit 17 keeps its meaning in the other words: bit 4 of the dropped clusters field in a trailer and bit 1 of the address in a readback word.

The saturated entries field of the trailer counts, over the frame's active slots, the kept entries (at most 16 a slot) whose saturation flag is set, and stops at 255. The dropped clusters field counts the clusters lost because a row had more than 256, and stops at 255.

Clusters
--------

A peak is a sample at pad p and time bin t whose value A(p, t) is above each of the four neighbours that come before it in the stream, (p-1, t-1), (p-1, t), (p-1, t+1) and (p, t-1), at least equal to each of the four that come after it, (p, t+1), (p+1, t-1), (p+1, t) and (p+1, t+1), and whose cluster charge is at least THRESHOLD. A(p, t) is 0 where no sample was sent and outside the sector. Of two equal neighbouring maxima the earlier one in the stream is the peak, so a peak is reported once whatever the neighbouring pads sent.

For a peak the block forms:

- the charge Q, the sum of the nine values of the 3 x 3 window,
- the pad offset, (sum of column p+1 minus sum of column p-1) x 32 / Q, rounded toward zero,
- the time offset, (sum of time bin t+1 minus sum of time bin t-1) x 32 / Q, rounded toward zero,
- the pad position 32 p + pad offset, limited to 0 to 2,047,
- the time position 32 t + time offset, limited to 0 to 16,383,
- the corrected charge (Q x gain x drift) / 2^19, rounded down, with gain the table entry of the peak's pad row and pad and drift the entry of time bin t. A value above 131,071 is set to 131,071,
- the saturation flag, set when any of the nine values is 1023 or the corrected charge was limited.

With a gain of 1.0 and a drift factor of 1.0 the corrected charge is 8 Q. Clusters of a row are taken in increasing pad and then time bin of their peak. A row keeps at most 256 clusters, and later ones are dropped and counted.

Association
-----------

For row r a slot's predicted position is its row 0 position plus r times its step, in both pad and time. The clusters of a row are taken in order. A slot is a candidate for a cluster when it is active in the frame, has taken no cluster in this row, and the cluster's pad and time positions differ from its prediction by at most PAD_WINDOW and TIME_WINDOW. The cluster goes to the candidate with the smallest sum of the two differences, and of equal sums to the lowest slot. A cluster with no candidate is unmatched and is not stored. Every row of the frame steps the predictions, including rows without clusters.

Revisions
---------

The block is delivered as the base revision, as the ECO revision, which carries two late changes, and as the third revision, which adds a third change to the ECO revision. Ports, word formats, registers and timing are the same in all three. What differs is seen only on the result stream:

.. list-table::
   :header-rows: 1

   * - Field
     - Base revision
     - ECO revision
     - Third revision
   * - charge of a saturated cluster in the sort, the kept entry and the sum
     - its corrected charge
     - 131,071
     - 131,071
   * - trailer bits [28:21]
     - 0
     - unmatched clusters of the frame
     - unmatched clusters of the frame
   * - track result bit 17
     - 0
     - 0
     - saturation flag of the track (see Track result)

The 16-slot derivative, medlar_dedx_s16, is a separate block with all three changes and SLOTS = 16. Its module, LEF macro, GDS top cell and Liberty cells carry that name, so that it cannot be taken for the 12-slot block at integration. Its ports, word formats, registers, resets and timing budgets are the base revision's, and its result stream is the third revision's, with these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Base, ECO and third revision
     - 16-slot derivative
   * - register 6 (SLOTS)
     - 12
     - 16
   * - seed slots that act
     - 0 to 11, slots 12 to 31 are ignored
     - 0 to 15, slots 16 to 31 are ignored
   * - track results of a frame
     - up to 12, one for each active slot
     - up to 16
   * - outline
     - 3,174.72 x 790.02 um
     - 3,335.04 x 790.02 um, the same height and pin edges

Slot numbers in seed and result words stay 5 bits wide (0 to 31) in both.

The unmatched count of a frame is the number of clusters of that frame that reached association and had no candidate slot (see Association). Clusters dropped because a row held more than 256 are not counted. The count stops at 255. Each frame's trailer carries its own frame's count, also when the trailer of the frame before is held back by res_ready low while the next frame is associated. An aborted frame's trailer shows 0, as for the other counts, and the next frame counts from 0. A core reset clears the count.

Resets
------

Each reset is asserted asynchronously and must be held low for at least 40 ns (four link_clk periods). The specification derives this length. Either clock may run below its rated frequency, at any ratio. Each reset is then held for at least four periods of the slower clock. Both may be asserted at any time, alone or together.

While core_rst_n is low, seed_ready, res_valid and smp_ready are low. A core reset clears all core state, registers to their reset values, seed sets, frame state and results not yet sent. The gain and drift tables are kept, and a table write that is being made when core_rst_n falls writes its named entry or nothing.

While link_rst_n is low, smp_ready is low, and link_clk may stop. A link reset alone aborts the frame that is open, which sends that frame's aborted trailer. Registers, tables, other frames and results are kept. Seed sets that no frame has taken are dropped, and the seeding block sends them again after the reset (see Seeds).

After either reset the words left in the sample FIFO are discarded. These are at most the last 17 words accepted before the reset (16 in the FIFO and one in the input register), so a frame start, frame end or configuration word among them may or may not have acted. A frame whose frame start is among them may give no trailer at all. smp_ready rises at most 20 link_clk cycles after the later of the two resets is released. The stream is then searched for a frame start. Configuration words that arrive while it is searched are executed.

No port accepts a transfer while the logic behind it is in reset: smp_ready is low while either reset is asserted and until the FIFO is cleared, and seed_ready is low while the core is in reset and while the core sees a link reset.

Requests that meet
------------------

- A table write and cluster reads of the gain or drift table never meet, because a write is executed only outside a frame, once the clusters before it have passed association. A table readback inside a frame uses the table in a cycle that no cluster needs, and clusters go first.
- A readback and a frame's results meet on the result port as stated under Results.
- The two line-buffer ports never access one address in the same cycle, by construction.
- Association and the result unit share the state memory port. Association always wins, and the result unit reads in cycles that association leaves free.
- A seed and the activation of a set never meet, because seed_ready is low while a closed set waits for activation.
- Two seeds for one slot in one set, and two writes to one address, act in stream order, so the later one wins.
