--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/association.sv",
     "rtl/state_update.sv",
     "rtl/result_unit.sv",
+    "rtl/unmatched_count.sv",
     "rtl/medlar_dedx.sv"
   ],
   "inc": [],
diff -ruN a/rtl/medlar_dedx.sv b/rtl/medlar_dedx.sv
--- a/rtl/medlar_dedx.sv
+++ b/rtl/medlar_dedx.sv
@@ -354,6 +354,7 @@
   logic [SLOTS-1:0][16:0] time_pred;
   logic                   frame_context;
   logic [1:0][SLOTS-1:0]  context_mask;
+  logic [1:0]             context_busy;
   logic                   context_release;
   logic                   release_context;
 
@@ -377,6 +378,7 @@
     .time_pred       (time_pred),
     .frame_context   (frame_context),
     .context_mask    (context_mask),
+    .context_busy    (context_busy),
     .context_release (context_release),
     .release_context (release_context)
   );
@@ -389,9 +391,7 @@
   logic [4:0]  u_slot;
   logic [16:0] u_charge;
   logic        u_sat;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic        u_unmatched;             // counted by a later revision
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic        u_unmatched;
   logic        u_frame_last;
   logic        u_abort;
   logic [4:0]  u_frame;
@@ -478,6 +478,20 @@
     .done_dropped     (done_dropped)
   );
 
+  // UNMATCHED CLUSTERS
+
+  logic [7:0] trailer_unmatched;
+
+  unmatched_count u_unmatched_count (
+    .clk               (core_clk),
+    .rst_n             (core_rst_n_clocked),
+    .unmatched         (u_unmatched),
+    .unmatched_context (u_ctx),
+    .context_busy      (context_busy),
+    .report_context    (release_context),
+    .trailer_unmatched (trailer_unmatched)
+  );
+
   // RESULT UNIT
 
   result_unit #(
@@ -499,6 +513,7 @@
     .read_grant      (read_grant),
     .read_data_valid (read_data_valid),
     .read_word       (read_word),
+    .unmatched       (trailer_unmatched),
     .rb_valid        (rb_valid),
     .rb_ready        (rb_ready),
     .rb_data         (rb_data),
diff -ruN a/rtl/result_unit.sv b/rtl/result_unit.sv
--- a/rtl/result_unit.sv
+++ b/rtl/result_unit.sv
@@ -24,6 +24,8 @@
   input  logic                  read_data_valid,
   input  logic [319:0]          read_word,
 
+  input  logic [7:0]            unmatched,
+
   input  logic                  rb_valid,
   output logic                  rb_ready,
   input  logic [31:0]           rb_data,
@@ -233,7 +235,8 @@
 
   assign aborted      = pending_abort[report_ctx];
   assign result_word  = {2'b00, slot, count, 1'b0, value[16:0]};
-  assign trailer_word = {2'b01, aborted, 8'd0,
+  assign trailer_word = {2'b01, aborted,
+                         aborted ? 8'd0 : unmatched,
                          aborted ? 8'd0 : pending_dropped[report_ctx],
                          aborted ? 8'd0 : saturated,
                          pending_frame[report_ctx]};
diff -ruN a/rtl/track_slots.sv b/rtl/track_slots.sv
--- a/rtl/track_slots.sv
+++ b/rtl/track_slots.sv
@@ -24,6 +24,7 @@
   output logic                         frame_context,
 
   output logic [1:0][SLOTS-1:0]        context_mask,
+  output logic [1:0]                   context_busy,
   input  logic                         context_release,
   input  logic                         release_context
 );
@@ -106,7 +107,6 @@
 
   // CONTEXTS
 
-  logic [1:0]       context_busy;
   logic [SLOTS-1:0] next_named;
 
   assign next_context = ~frame_context;
diff -ruN a/rtl/unmatched_count.sv b/rtl/unmatched_count.sv
--- a/rtl/unmatched_count.sv
+++ b/rtl/unmatched_count.sv
@@ -0,0 +1,49 @@
+// Unmatched clusters of each frame context, for the frame trailer.
+module unmatched_count (
+  input  logic       clk,
+  input  logic       rst_n,
+
+  input  logic       unmatched,           // edge 4, a cluster with no candidate slot
+  input  logic       unmatched_context,
+  input  logic [1:0] context_busy,
+  input  logic       report_context,
+  output logic [7:0] trailer_unmatched
+);
+
+  logic       unmatched_seen;
+  logic       seen_context;
+  logic [7:0] context0_count;
+  logic [7:0] context1_count;
+  logic       increment0;
+  logic       increment1;
+
+  // The no-candidate signal comes at the end of the winner tree, so it is
+  // registered next to association before it reaches the counts.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unmatched_seen <= 1'b0;
+      seen_context   <= 1'b0;
+    end else begin
+      unmatched_seen <= unmatched;
+      seen_context   <= unmatched_context;
+    end
+  end
+
+  assign increment0 = unmatched_seen & ~seen_context & (context0_count != 8'hff);
+  assign increment1 = unmatched_seen & seen_context & (context1_count != 8'hff);
+
+  // A context is taken again only after its trailer has left, so each count
+  // holds its frame's value up to the release and is zero while it is free.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      context0_count <= '0;
+      context1_count <= '0;
+    end else begin
+      context0_count <= context_busy[0] ? context0_count + 8'(increment0) : 8'd0;
+      context1_count <= context_busy[1] ? context1_count + 8'(increment1) : 8'd0;
+    end
+  end
+
+  assign trailer_unmatched = report_context ? context1_count : context0_count;
+
+endmodule
diff -ruN a/tb/dedx_model.sv b/tb/dedx_model.sv
--- a/tb/dedx_model.sv
+++ b/tb/dedx_model.sv
@@ -560,6 +560,7 @@
       int count   [32];
       bit taken   [32];
       int saturated_entries;
+      int unmatched;
       int index;
 
       if (frame.aborted) begin
@@ -578,6 +579,7 @@
       end
 
       index = 0;
+      unmatched = 0;
       for (int r = 0; r < row_limit; r++) begin
         for (int s = 0; s < slots; s++)
           taken[s] = 1'b0;
@@ -607,8 +609,11 @@
               best_distance = pad_diff + time_diff;
             end
           end
-          if (best < 0)
+          if (best < 0) begin
+            if (unmatched < 255)
+              unmatched++;
             continue;
+          end
 
           // insertion below every entry that is at least the new charge
           taken[best] = 1'b1;
@@ -651,7 +656,7 @@
       end
       if (saturated_entries > 255)
         saturated_entries = 255;
-      frame_words.push_back({2'b01, 1'b0, 8'd0, frame.dropped > 255 ? 8'd255 : frame.dropped[7:0],
+      frame_words.push_back({2'b01, 1'b0, unmatched[7:0], frame.dropped > 255 ? 8'd255 : frame.dropped[7:0],
                              saturated_entries[7:0], frame.number[4:0]});
     endfunction
 
diff -ruN a/tb/medlar_dedx_tb.sv b/tb/medlar_dedx_tb.sv
--- a/tb/medlar_dedx_tb.sv
+++ b/tb/medlar_dedx_tb.sv
@@ -1358,12 +1358,14 @@
 
   // ROW OVERFLOW
   task automatic test_overflow();
+    int frames;
+    frames = $test$plusargs("case=") ? 0 : 4;
     power_up($urandom_range(100, 60));
     stim.push_tables(100, 156, 26000, 39000);
     stim.push(stim.register_word(4, 0));
     stim.noise_low  = 64;
     stim.noise_high = 900;
-    for (int frame = 0; frame < 4; frame++) begin
+    for (int frame = 0; frame < frames; frame++) begin
       for (int row = 0; row < 64; row++) begin
         stim.dense[row] = 0;
         stim.burst[row] = 0;
@@ -1386,6 +1388,231 @@
       stim.push(stim.readback_word(0, 4));
     end
     stim.push(stim.readback_word(0, 5));
+    unmatched_cases(frames);
+  endtask
+
+  // UNMATCHED CLUSTER COUNT
+  string unmatched_only;
+  int    unmatched_cases_run;
+  int    unmatched_frames;
+  int    unmatched_first;
+
+  task automatic await_unmatched_trailer(int number, int from, output int index);
+    index = -1;
+    while (index < 0) begin
+      for (int i = from; i < scoreboard.seen_frames.size() && index < 0; i++)
+        if (scoreboard.seen_frames[i][31:30] == 2'b01 && scoreboard.seen_frames[i][4:0] == number[4:0])
+          index = i;
+      if (index < 0)
+        @(posedge core_clk);
+    end
+  endtask
+
+  // fail ends the run only at the end of the time step, so the case waits here and prints nothing more
+  task automatic stop_unmatched_case(string message);
+    fail(message);
+    @(posedge core_clk);
+  endtask
+
+  function automatic bit unmatched_case(string name, string drive);
+    if (unmatched_only != "" && unmatched_only != name)
+      return 1'b0;
+    unmatched_cases_run++;
+    unmatched_first = scoreboard.seen_frames.size();
+    $display("%0t ECO2 case %s: %s", $realtime, name, drive);
+    return 1'b1;
+  endfunction
+
+  // A bin five or more from the centre of every track's cluster in the row is clear of the cluster, of
+  // the second peak three bins after it and of the slot's time window (four bins at the reset TIME_WINDOW
+  // of 128), whatever the track's pad.
+  function automatic bit clear_of_tracks(int row, int bin);
+    foreach (stim.tracks[i]) begin
+      int centre;
+      centre = (stim.tracks[i].time0 + row * stim.tracks[i].time_step + 16) >>> 5;
+      if (bin > centre - 5 && bin < centre + 5)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Banded tracks with a cluster in every row, and in each row the number of isolated peaks that peaks
+  // gives, on odd pads and on even time bins clear of every track, pad 1 to 63 in each bin before the
+  // next. In rows below seconds each track also has a peak three time bins after its cluster, inside its
+  // window. Gives the frame number.
+  task automatic push_unmatched_frame(int tracks, int peaks [64], output int number, input int low = 100,
+                                      input int high = 900, input int seconds = 0);
+    int free_bins [$];
+    number = 16 + unmatched_frames;
+    unmatched_frames++;
+    stim.make_tracks(tracks, 3, 3, 100, 1'b1);
+    stim.push_seeds();
+    stim.push_lone_start(number);
+    for (int row = 0; row < 64; row++) begin
+      stim.frame_row_index[row] = int'(stim.words_pushed);
+      stim.push(stim.row_start_word(row));
+      stim.put_tracks(row);
+      if (row < seconds)
+        foreach (stim.tracks[i])
+          stim.put((stim.tracks[i].pad0 + row * stim.tracks[i].pad_step + 16) >>> 5,
+                   ((stim.tracks[i].time0 + row * stim.tracks[i].time_step + 16) >>> 5) + 3,
+                   stim.rand_range(low, high));
+      free_bins = {};
+      for (int bin = 0; bin < 512 && 32 * free_bins.size() < peaks[row]; bin += 2)
+        if (clear_of_tracks(row, bin))
+          free_bins.push_back(bin);
+      for (int k = 0; k < peaks[row]; k++)
+        stim.put(2 * (k % 32) + 1, free_bins[k / 32], stim.rand_range(low, high));
+      stim.emit_row(row);
+    end
+    stim.push(stim.frame_end_word());
+  endtask
+
+  // The frame's trailer, once every word of the frame has acted
+  task automatic check_unmatched(string name, int number, int unmatched, int dropped = 0, bit aborted = 1'b0);
+    int trailer;
+    bit [31:0] word;
+    await_unmatched_trailer(number, unmatched_first, trailer);
+    scoreboard.commit();
+    if (scoreboard.failed)
+      stop_unmatched_case($sformatf("ECO2 case %s: output differs from the model: %s", name,
+                                    scoreboard.last_failure));
+    word = scoreboard.seen_frames[trailer];
+    if (word[28:21] != unmatched || word[20:13] != dropped || word[29] != aborted)
+      stop_unmatched_case($sformatf("ECO2 case %s: trailer %s, where unmatched %0d dropped %0d aborted %0d are driven",
+                                    name, describe(word), unmatched, dropped, aborted));
+    $display("%0t ECO2 case %s: trailer of frame %0d shows %0d unmatched, %0d dropped and aborted %0d, as the model",
+             $realtime, name, number, word[28:21], word[20:13], word[29]);
+    unmatched_first = trailer + 1;
+  endtask
+
+  task automatic unmatched_cases(int frames);
+    int peaks [64];
+    int number, held [6], trailer, in_sector;
+    unmatched_only = "";
+    void'($value$plusargs("case=%s", unmatched_only));
+    unmatched_cases_run = 0;
+    unmatched_frames    = 0;
+    if (frames > 0)
+      await_unmatched_trailer(frames - 1, 0, trailer);
+
+    if (unmatched_case("unmatched_0", "three tracks matched in every row, 40 peaks under THRESHOLD in row 10")) begin
+      peaks = '{default: 0};
+      peaks[10] = 40;
+      push_unmatched_frame(3, peaks, number, 20, 50);
+      check_unmatched("unmatched_0", number, 0);
+    end
+
+    if (unmatched_case("unmatched_1", "three tracks, one isolated peak in row 33")) begin
+      peaks = '{default: 0};
+      peaks[33] = 1;
+      push_unmatched_frame(3, peaks, number);
+      check_unmatched("unmatched_1", number, 1);
+    end
+
+    // the second cluster in a slot's window finds the slot taken for the row
+    if (unmatched_case("unmatched_taken", "three tracks, each with a second peak in its window in rows 0 to 9")) begin
+      peaks = '{default: 0};
+      push_unmatched_frame(3, peaks, number, 100, 900, 10);
+      check_unmatched("unmatched_taken", number, 30);
+    end
+
+    if (unmatched_case("unmatched_254", "two tracks, 254 peaks in row 20, which then holds 256 clusters")) begin
+      peaks = '{default: 0};
+      peaks[20] = 254;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_254", number, 254);
+    end
+
+    if (unmatched_case("unmatched_255", "two tracks, 200 peaks in row 3 and 55 in row 60")) begin
+      peaks = '{default: 0};
+      peaks[3]  = 200;
+      peaks[60] = 55;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_255", number, 255);
+    end
+
+    if (unmatched_case("unmatched_256", "two tracks, 128 peaks in each of rows 7 and 8")) begin
+      peaks = '{default: 0};
+      peaks[7] = 128;
+      peaks[8] = 128;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_256", number, 255);
+    end
+
+    if (unmatched_case("unmatched_300", "two tracks, 150 peaks in each of rows 5 and 6")) begin
+      peaks = '{default: 0};
+      peaks[5] = 150;
+      peaks[6] = 150;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_300", number, 255);
+    end
+
+    // Banded tracks from slot 16 up lie beyond pad 63 and leave no cluster. The 257th cluster of row 40
+    // is a peak on pad 63, behind every track's cluster, so it is dropped and not counted.
+    in_sector = slots < 16 ? slots : 16;
+    if (unmatched_case("unmatched_dropped", $sformatf("%0d tracks, %0d in the sector, and %0d peaks in row 40",
+                                                      slots, in_sector, 257 - in_sector))) begin
+      peaks = '{default: 0};
+      peaks[40] = 257 - in_sector;
+      push_unmatched_frame(slots, peaks, number);
+      check_unmatched("unmatched_dropped", number, 256 - in_sector, 1);
+    end
+
+    // res_ready is held low from before the first frame of each group. In the first group that frame has
+    // no track, so its trailer is the word held while the next two are associated. In the second it holds
+    // its first track result and its context, and the third frame waits for a free context.
+    if (unmatched_case("unmatched_held", "res_ready low over frames of 7, 23 and 0 unmatched, then 12, 40 and 1")) begin
+      int counts [6];
+      counts = '{7, 23, 0, 12, 40, 1};
+      for (int group = 0; group < 2; group++) begin
+        ready_mode = 3;
+        for (int k = 3 * group; k < 3 * group + 3; k++) begin
+          peaks = '{default: 0};
+          peaks[10 + 7 * k] = counts[k];
+          push_unmatched_frame(k == 0 || k == 4 ? 0 : 2, peaks, held[k]);
+        end
+        wait_stall(400, stim.words_pushed);
+        wait_core(200);
+        $display("%0t ECO2 case unmatched_held: results released with %0d stream words waiting", $realtime,
+                 stim.stream.size());
+        ready_mode = 0;
+        for (int k = 3 * group; k < 3 * group + 3; k++)
+          check_unmatched("unmatched_held", held[k], counts[k]);
+      end
+    end
+
+    if (unmatched_case("unmatched_link_abort", "60 peaks in rows 0 to 19, link reset in row 30, a frame of 5")) begin
+      int aborted;
+      peaks = '{default: 0};
+      for (int row = 0; row < 20; row++)
+        peaks[row] = 3;
+      push_unmatched_frame(2, peaks, aborted);
+      wait_accepted(stim.frame_row_index[30] + 5);
+      pulse_reset(1'b0, 1'b1, 40.0);
+      peaks = '{default: 0};
+      peaks[12] = 5;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_link_abort", aborted, 0, 0, 1'b1);
+      check_unmatched("unmatched_link_abort", number, 5);
+    end
+
+    // the frame that the core reset cuts sends nothing, which the model checks
+    if (unmatched_case("unmatched_core_reset", "60 peaks in rows 0 to 19, core reset in row 30, a frame of 9")) begin
+      peaks = '{default: 0};
+      for (int row = 0; row < 20; row++)
+        peaks[row] = 3;
+      push_unmatched_frame(2, peaks, number);
+      wait_accepted(stim.frame_row_index[30] + 5);
+      core_reset_pulse(40.0);
+      peaks = '{default: 0};
+      peaks[40] = 9;
+      push_unmatched_frame(2, peaks, number);
+      check_unmatched("unmatched_core_reset", number, 9);
+    end
+
+    if (unmatched_only != "" && unmatched_cases_run == 0)
+      fail($sformatf("no case %s in the overflow run", unmatched_only));
   endtask
 
   // RANDOM STREAMS WITH ERRORS
