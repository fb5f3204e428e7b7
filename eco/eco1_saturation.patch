diff -ruN a/rtl/state_update.sv b/rtl/state_update.sv
--- a/rtl/state_update.sv
+++ b/rtl/state_update.sv
@@ -199,8 +199,10 @@
     end
   end
 
+  // A saturated cluster enters the sort at full scale. The OR sits ahead of
+  // this register, off the one-cycle loop from read data to write data.
   always_ff @(posedge clk) begin
-    s5_charge <= s4_charge;
+    s5_charge <= s4_charge | {17{s4_sat}};
     s5_sat    <= s4_sat;
   end
 
--- a/tb/dedx_model.sv
+++ b/tb/dedx_model.sv
@@ -586,6 +586,8 @@
           int best, best_distance;
           cluster = frame.clusters[index];
           index++;
+          if (cluster.saturated)
+            cluster.charge = CHARGE_MAX;
           best = -1;
           best_distance = 0;
           for (int s = 0; s < slots; s++) begin
--- a/tb/medlar_dedx_tb.sv
+++ b/tb/medlar_dedx_tb.sv
@@ -1117,6 +1117,8 @@
 
   // SATURATION
   task automatic test_saturation();
+    int frames;
+    frames = $test$plusargs("case=") ? 0 : 3;
     power_up($urandom_range(100, 60));
     stim.push_tables(100, 156, 26000, 39000);
     for (int row = 20; row < 30; row++)
@@ -1127,7 +1129,7 @@
     stim.noise_tenths = 3;
     stim.noise_low    = 10;
     stim.noise_high   = 300;
-    for (int frame = 0; frame < 3; frame++) begin
+    for (int frame = 0; frame < frames; frame++) begin
       stim.make_tracks(16, 3, 3, frame == 1 ? 45 : 30, 1'b1);
       foreach (stim.tracks[i]) begin
         int kinds [4];
@@ -1142,6 +1144,161 @@
       stim.push_seeds();
       stim.push_frame(frame);
     end
+    saturation_cases(frames);
+  endtask
+
+  // SATURATED CLUSTERS AT FULL SCALE
+  string saturation_only;
+  int    saturation_cases_run;
+
+  task automatic await_saturation_trailer(int number, int from, output int index);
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
+  task automatic stop_saturation_case(string message);
+    fail(message);
+    @(posedge core_clk);
+  endtask
+
+  // One track at pad 44 and time bin 120, and a letter for each row from row 0 on: c a cluster, s a
+  // saturated cluster, f an unsaturated cluster of exactly full scale, C and S the same behind a row of
+  // unmatched peaks on lower pads, and . no cluster. With hold the seed set is held back until rows 0
+  // and 1 both wait in the row buffers, so that their updates of the slot follow each other.
+  task automatic saturation_case(string name, int slot, string rows, bit hold = 1'b0);
+    track_t track;
+    int number, first, trailer, clusters, saturated, full_scale_seen, expected, count, mean;
+    bit full_scale, found;
+    string held;
+    if (saturation_only != "" && saturation_only != name)
+      return;
+    number = 16 + saturation_cases_run;
+    saturation_cases_run++;
+    first = scoreboard.seen_frames.size();
+    held = "";
+    if (hold)
+      held = ", seed set held back";
+    $display("%0t ECO1 case %s: frame %0d, slot %0d, rows %s%s", $realtime, name, number, slot, rows, held);
+
+    // Gain 255 and drift 65505 take the 3 x 3 window of 1002 and eight times 389 (Q = 4114) to 131,071
+    // without the limit, so f is full scale with its flag clear.
+    full_scale = 1'b0;
+    for (int row = 0; row < rows.len(); row++) begin
+      if (rows[row] == "f")
+        full_scale = 1'b1;
+      if (rows[row] != ".")
+        stim.push(stim.gain_word(row, 44, rows[row] == "f" ? 255 : 128));
+    end
+    stim.push(stim.drift_word(120, full_scale ? 65505 : 32768));
+
+    track.slot      = slot;
+    track.pad0      = 44 * 32;
+    track.time0     = 120 * 32;
+    track.pad_step  = 0;
+    track.time_step = 0;
+    track.pad_count = 3;
+    track.bin_count = 3;
+    track.presence  = 100;
+    track.saturate  = 0;
+    track.amplitude = 0;
+    stim.tracks = {track};
+    seed_hold = hold;
+    stim.push_seeds();
+
+    // Frame. Of the clusters at full scale the first 16 are kept ahead of the others, so expected counts
+    // the saturated ones among them.
+    clusters = 0;
+    saturated = 0;
+    full_scale_seen = 0;
+    expected = 0;
+    stim.push_lone_start(number);
+    for (int row = 0; row < 64; row++) begin
+      byte letter;
+      letter = row < rows.len() ? rows[row] : ".";
+      stim.frame_row_index[row] = int'(stim.words_pushed);
+      stim.push(stim.row_start_word(row));
+      if (letter == "C" || letter == "S")
+        for (int k = 0; k < 100; k++)
+          stim.put(2 * (k % 20), 2 * (k / 20), stim.rand_range(100, 900));
+      case (letter)
+        "c", "C": begin
+          track.saturate  = 0;
+          track.amplitude = stim.rand_range(500, 900);
+          stim.put_cluster(44, 120, track);
+        end
+        "s", "S": begin
+          track.saturate  = 1;
+          track.amplitude = stim.rand_range(60, 120);
+          stim.put_cluster(44, 120, track);
+        end
+        "f":
+          for (int dp = -1; dp <= 1; dp++)
+            for (int dt = -1; dt <= 1; dt++)
+              stim.put(44 + dp, 120 + dt, dp == 0 && dt == 0 ? 1002 : 389);
+        default: ;
+      endcase
+      if (letter != ".")
+        clusters++;
+      if (letter == "s" || letter == "S")
+        saturated++;
+      if (letter == "s" || letter == "S" || letter == "f") begin
+        if (full_scale_seen < 16 && letter != "f")
+          expected++;
+        full_scale_seen++;
+      end
+      stim.emit_row(row);
+    end
+    stim.push(stim.frame_end_word());
+    if (hold) begin
+      wait_stall(60);
+      seed_hold = 1'b0;
+    end
+
+    // every word of the frame has acted once its trailer is out
+    await_saturation_trailer(number, first, trailer);
+    scoreboard.commit();
+    if (scoreboard.failed)
+      stop_saturation_case($sformatf("ECO1 case %s: output differs from the model: %s", name,
+                                     scoreboard.last_failure));
+    found = 1'b0;
+    for (int i = first; i < trailer; i++)
+      if (scoreboard.seen_frames[i][31:30] == 2'b00 && scoreboard.seen_frames[i][29:25] == slot) begin
+        found = 1'b1;
+        count = scoreboard.seen_frames[i][24:18];
+        mean  = scoreboard.seen_frames[i][16:0];
+      end
+    if (!found || count != clusters || scoreboard.seen_frames[trailer][12:5] != expected)
+      stop_saturation_case($sformatf("ECO1 case %s: %0d clusters and %0d saturated entries reported, %0d and %0d driven",
+                                     name, found ? count : -1, scoreboard.seen_frames[trailer][12:5], clusters,
+                                     expected));
+    $display("%0t ECO1 case %s: %0d clusters, %0d saturated, mean %0d and %0d saturated entries as the model",
+             $realtime, name, count, saturated, mean, scoreboard.seen_frames[trailer][12:5]);
+  endtask
+
+  task automatic saturation_cases(int frames);
+    int trailer;
+    saturation_only = "";
+    void'($value$plusargs("case=%s", saturation_only));
+    saturation_cases_run = 0;
+    if (frames > 0)
+      await_saturation_trailer(frames - 1, 0, trailer);
+    saturation_case("saturated_0", 1, "cccccccccccccccc");
+    saturation_case("saturated_1", 2, "cccccscccccccccc");
+    saturation_case("saturated_4", 3, "scccsccccsccccsc");
+    saturation_case("saturated_6_of_20", 4, "cscccsccscccscccsccs");
+    saturation_case("saturated_18_of_24", 5, "sscsssscssscsssscsssscsc");
+    saturation_case("tie_unsaturated_first", 6, "ffffffffffffffffssss");
+    saturation_case("tie_saturated_first", 7, "ssssffffffffffffffff");
+    saturation_case("saturated_bypass", 11, "ssCsScSs", 1'b1);
+    if (saturation_only != "" && saturation_cases_run == 0)
+      fail($sformatf("no case %s in the saturation run", saturation_only));
   endtask
 
   // BACKLOG IN BOTH ROW BUFFERS
