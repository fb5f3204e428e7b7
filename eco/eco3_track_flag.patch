diff -ruN a/rtl/result_unit.sv b/rtl/result_unit.sv
--- a/rtl/result_unit.sv
+++ b/rtl/result_unit.sv
@@ -216,6 +216,15 @@
     end
   end
 
+  // Track saturation flag, the OR of the word's 16 entry flags at LOAD
+  logic track_saturated;
+
+  always_ff @(posedge clk) begin
+    if (phase == LOAD && read_data_valid) begin
+      track_saturated <= |load_flags;
+    end
+  end
+
   // Entry shift register for the subtraction
   always_ff @(posedge clk) begin
     if (phase == LOAD && read_data_valid) begin
@@ -234,7 +243,7 @@
   logic        aborted;
 
   assign aborted      = pending_abort[report_ctx];
-  assign result_word  = {2'b00, slot, count, 1'b0, value[16:0]};
+  assign result_word  = {2'b00, slot, count, track_saturated, value[16:0]};
   assign trailer_word = {2'b01, aborted,
                          aborted ? 8'd0 : unmatched,
                          aborted ? 8'd0 : pending_dropped[report_ctx],
diff -ruN a/tb/dedx_model.sv b/tb/dedx_model.sv
--- a/tb/dedx_model.sv
+++ b/tb/dedx_model.sv
@@ -62,7 +62,8 @@
 
   function automatic string describe(bit [31:0] word);
     case (word[31:30])
-      2'b00: return $sformatf("%08h (result slot %0d count %0d mean %0d)", word, word[29:25], word[24:18], word[16:0]);
+      2'b00: return $sformatf("%08h (result slot %0d count %0d saturated %0d mean %0d)", word, word[29:25], word[24:18],
+                              word[17], word[16:0]);
       2'b01: return $sformatf("%08h (trailer frame %0d aborted %0d unmatched %0d dropped %0d saturated %0d)",
                               word, word[4:0], word[29], word[28:21], word[20:13], word[12:5]);
       2'b10: return $sformatf("%08h (readback target %0d address %0d data %0d)", word, word[29:28], word[27:16], word[15:0]);
@@ -638,10 +639,12 @@
         end
       end
 
+      // Only kept entries set a track's flag, so a saturated cluster behind 16 full-scale entries leaves it clear.
       saturated_entries = 0;
       for (int s = 0; s < slots; s++) begin
         longint remainder;
         int quarter, mean;
+        bit track_saturated;
         if (!seeds.named[s])
           continue;
         quarter   = count[s] / 4;
@@ -649,10 +652,13 @@
         for (int k = 0; k < quarter; k++)
           remainder -= charges[s][k];
         mean = (count[s] == 0) ? 0 : int'(remainder / (count[s] - quarter));
+        track_saturated = 1'b0;
         for (int k = 0; k < kept[s]; k++)
-          if (flags[s][k])
+          if (flags[s][k]) begin
             saturated_entries++;
-        frame_words.push_back({2'b00, s[4:0], count[s][6:0], 1'b0, mean[16:0]});
+            track_saturated = 1'b1;
+          end
+        frame_words.push_back({2'b00, s[4:0], count[s][6:0], track_saturated, mean[16:0]});
       end
       if (saturated_entries > 255)
         saturated_entries = 255;
diff -ruN a/tb/dedx_stimulus.sv b/tb/dedx_stimulus.sv
--- a/tb/dedx_stimulus.sv
+++ b/tb/dedx_stimulus.sv
@@ -1,5 +1,6 @@
 // Stream words and seed sets for the testbench of medlar_dedx.
 package dedx_stimulus_pkg;
+  import dedx_model_pkg::describe;
 
   typedef struct {
     int slot;
@@ -47,6 +48,9 @@
     int      noise_high;
 
     int     frame_row_index [64];
+    bit     gain_high [64][64];      // gain 255 written for a full-scale cluster
+    bit     drift_high;
+    int     flag_frames;
     longint frame_starts [$];
     longint frame_start_index;
     longint frame_end_index;
@@ -70,6 +74,8 @@
       noise_low     = 1;
       noise_high    = 100;
       track_first_row = 0;
+      flag_frames   = 0;
+      reset_flag_tables();
       frame_starts  = {};
       frame_start_index = 0;
       frame_end_index   = 0;
@@ -581,6 +587,158 @@
       push(readback_word(0, 3));
     endfunction
 
+    // TRACK FLAG FRAMES
+    // Gains as push_tables leaves them, and the drift at bin 120 not yet written
+    function void reset_flag_tables();
+      for (int row = 0; row < row_limit; row++)
+        for (int pad = 0; pad < pad_limit; pad++)
+          gain_high[row][pad] = 1'b0;
+      drift_high = 1'b0;
+    endfunction
+
+    // Pads 6 to 46 for slots 0 to 10 and pad 50 for the last slot, four pads apart so that no cluster
+    // lies in another slot's window
+    function int flag_pad(int slot);
+      return slot == slots - 1 ? 50 : 6 + 4 * slot;
+    endfunction
+
+    // Of the clusters at full scale (s and f) the first 16 are kept, so the flag follows the s among them
+    function void flag_expected(string rows, output bit flag, output int clusters, output int entries);
+      int full_scale;
+      flag       = 1'b0;
+      clusters   = 0;
+      entries    = 0;
+      full_scale = 0;
+      for (int row = 0; row < rows.len(); row++) begin
+        if (rows[row] != ".")
+          clusters++;
+        if (rows[row] == "s" || rows[row] == "f") begin
+          if (full_scale < 16 && rows[row] == "s") begin
+            flag = 1'b1;
+            entries++;
+          end
+          full_scale++;
+        end
+      end
+    endfunction
+
+    // A track for each slot that has a string, at its pad and time bin 120, and in row r the letter r of
+    // its string: c a cluster, s a saturated cluster, f an unsaturated cluster of exactly full scale and
+    // . none. A string of dots gives an active slot with count 0. Row r also gets peaks[r] isolated peaks
+    // on pads 54 to 62, which come behind the track clusters, so a row of 256 + d peaks drops d.
+    function void push_flag_frame(string rows [32], int peaks [64], output int number);
+      track_t track;
+
+      // gain 255 under f and at most 156 under c and s, drift 65505 at bin 120
+      for (int s = 0; s < slots; s++)
+        for (int row = 0; row < rows[s].len(); row++) begin
+          int pad;
+          pad = flag_pad(s);
+          if (rows[s][row] == "f" && !gain_high[row][pad]) begin
+            push(gain_word(row, pad, 255));
+            gain_high[row][pad] = 1'b1;
+          end else if ((rows[s][row] == "c" || rows[s][row] == "s") && gain_high[row][pad]) begin
+            push(gain_word(row, pad, 128));
+            gain_high[row][pad] = 1'b0;
+          end
+        end
+      if (!drift_high) begin
+        push(drift_word(120, 65505));
+        drift_high = 1'b1;
+      end
+
+      track.time0     = 120 * 32;
+      track.pad_step  = 0;
+      track.time_step = 0;
+      track.pad_count = 3;
+      track.bin_count = 3;
+      track.presence  = 100;
+      track.saturate  = 0;
+      track.amplitude = 0;
+      tracks = {};
+      for (int s = 0; s < slots; s++)
+        if (rows[s] != "") begin
+          track.slot = s;
+          track.pad0 = flag_pad(s) * 32;
+          tracks.push_back(track);
+        end
+      push_seeds();
+
+      number = 64 + flag_frames;
+      flag_frames++;
+      push_lone_start(number);
+      for (int row = 0; row < row_limit; row++) begin
+        frame_row_index[row] = int'(words_pushed);
+        push(row_start_word(row));
+        for (int s = 0; s < slots; s++) begin
+          byte letter;
+          letter = row < rows[s].len() ? rows[s][row] : ".";
+          case (letter)
+            "c": begin
+              track.saturate  = 0;
+              track.amplitude = rand_range(500, 900);
+              put_cluster(flag_pad(s), 120, track);
+            end
+            "s": begin
+              track.saturate  = 1;
+              track.amplitude = rand_range(60, 120);
+              put_cluster(flag_pad(s), 120, track);
+            end
+            "f": put_full_scale(flag_pad(s), 120);
+            default: ;
+          endcase
+        end
+        for (int k = 0; k < peaks[row]; k++)
+          put(54 + 2 * (k % 5), 2 * (k / 5), rand_range(100, 900));
+        emit_row(row);
+      end
+      push(frame_end_word());
+    endfunction
+
+    // A frame's results and trailer against its letters and the dropped count driven. Gives the failure,
+    // or an empty string and what the words showed.
+    function string flag_frame_differs(string rows [32], bit [31:0] words [$], int dropped, output string summary);
+      bit reported [32];
+      bit [31:0] trailer;
+      int entries;
+      summary = "slot:flag";
+      entries = 0;
+      for (int s = 0; s < slots; s++)
+        reported[s] = 1'b0;
+      for (int i = 0; i + 1 < words.size(); i++) begin
+        bit flag;
+        int slot, clusters, slot_entries;
+        slot = words[i][29:25];
+        if (words[i][31:30] != 2'b00 || rows[slot] == "" || reported[slot])
+          return $sformatf("%s is none of its results", describe(words[i]));
+        flag_expected(rows[slot], flag, clusters, slot_entries);
+        if (words[i][17] != flag || words[i][24:18] != clusters)
+          return $sformatf("%s, where %0d clusters and flag %0d are driven", describe(words[i]), clusters, flag);
+        reported[slot] = 1'b1;
+        entries += slot_entries;
+        summary = {summary, $sformatf(" %0d:%0d", slot, words[i][17])};
+      end
+      for (int s = 0; s < slots; s++)
+        if (rows[s] != "" && !reported[s])
+          return $sformatf("no result for slot %0d", s);
+      if (entries > 255)
+        entries = 255;
+      trailer = words[words.size() - 1];
+      if (trailer[31:30] != 2'b01 || trailer[17] != dropped[4] || trailer[20:13] != dropped || trailer[12:5] != entries)
+        return $sformatf("%s, where %0d dropped and %0d saturated entries are driven", describe(trailer), dropped,
+                         entries);
+      summary = {summary, $sformatf(", trailer bit 17 %0d with %0d dropped and %0d saturated entries", trailer[17],
+                                    trailer[20:13], trailer[12:5])};
+      return "";
+    endfunction
+
+    // Q = 1002 + 8 x 389 = 4114, which gain 255 and drift 65505 take to 131,071 without the limit
+    function void put_full_scale(int pad, int bin);
+      for (int dp = -1; dp <= 1; dp++)
+        for (int dt = -1; dt <= 1; dt++)
+          put(pad + dp, bin + dt, dp == 0 && dt == 0 ? 1002 : 389);
+    endfunction
+
     // A frame with random breaks: 1 sample before row 0, 2 frame start twice, 3 row out of order,
     // 4 early frame end, 5 frame end missing
     function void push_random_frame(int kind);
diff -ruN a/tb/medlar_dedx_tb.sv b/tb/medlar_dedx_tb.sv
--- a/tb/medlar_dedx_tb.sv
+++ b/tb/medlar_dedx_tb.sv
@@ -73,10 +73,25 @@
   longint seeds_accepted;
   bit     set_closed;
 
-  int        ready_mode;             // 0 always, 1 toggling, 2 random, 3 held low
+  int        ready_mode;             // 0 always, 1 toggling, 2 random, 3 held low, 4 high one cycle in ready_low + 1
   int        ready_percent;
+  int        ready_low;
+  int        ready_phase;
   longint    results_received;
   bit [31:0] readback_log [$];
+  bit [31:0] result_log [$];         // every word in the order sent
+  longint    result_times [$];       // and the core cycle of each
+  longint    core_cycles;
+  int        held_cycles;            // cycles the present word has waited for res_ready
+
+  // track flags that the result port showed, for the summary of the flag cases
+  bit [31:0] flag_last_word;
+  int        flag_results [2];
+  int        flag_pairs [4];         // neighbouring results of a frame, by the flags of both
+  int        flag_trailers [2];      // trailer bit 17 right after a saturated result
+  int        flag_held [2];          // results that waited three cycles or more
+  int        flag_toggled [2];       // results taken while res_ready toggles
+  int        flag_readbacks [2];
   bit        inside_frame;
   bit        result_stalled;
   bit [31:0] stalled_word;
@@ -224,6 +239,7 @@
   always @(posedge core_clk) begin
     bit offered;
     offered = seed_valid;
+    core_cycles++;
     if (checking && !core_rst_n) begin
       set_closed = 1'b0;
       if (seed_ready !== 1'b0 || res_valid !== 1'b0)
@@ -279,9 +295,13 @@
           end
           default: fail($sformatf("result word %08h of unknown kind", word));
         endcase
+        result_log.push_back(word);
+        result_times.push_back(core_cycles);
+        count_flag_word(word);
         scoreboard.result_word(word);
         check_model();
       end
+      held_cycles = res_valid === 1'b1 && !res_ready ? held_cycles + 1 : 0;
       result_stalled = res_valid && !res_ready;
       stalled_word   = res_data;
       stalled_resets = core_resets;
@@ -303,6 +323,10 @@
       0: res_ready <= 1'b1;
       1: res_ready <= !res_ready;
       2: res_ready <= $urandom_range(99) < ready_percent;
+      4: begin
+        ready_phase = ready_phase >= ready_low ? 0 : ready_phase + 1;
+        res_ready <= ready_phase == ready_low;
+      end
       default: res_ready <= 1'b0;
     endcase
 
@@ -1118,7 +1142,7 @@
   // SATURATION
   task automatic test_saturation();
     int frames;
-    frames = $test$plusargs("case=") ? 0 : 3;
+    frames = $test$plusargs("case=") || test_name == "track_flag" ? 0 : 3;
     power_up($urandom_range(100, 60));
     stim.push_tables(100, 156, 26000, 39000);
     for (int row = 20; row < 30; row++)
@@ -1144,7 +1168,12 @@
       stim.push_seeds();
       stim.push_frame(frame);
     end
-    saturation_cases(frames);
+    saturation_cases_run = 0;
+    if (test_name != "track_flag")
+      saturation_cases(frames);
+    track_flag_cases();
+    if (flag_only != "" && saturation_cases_run == 0 && flag_cases_run == 0)
+      fail($sformatf("no case %s in the %s run", flag_only, test_name));
   endtask
 
   // SATURATED CLUSTERS AT FULL SCALE
@@ -1297,8 +1326,305 @@
     saturation_case("tie_unsaturated_first", 6, "ffffffffffffffffssss");
     saturation_case("tie_saturated_first", 7, "ssssffffffffffffffff");
     saturation_case("saturated_bypass", 11, "ssCsScSs", 1'b1);
-    if (saturation_only != "" && saturation_cases_run == 0)
-      fail($sformatf("no case %s in the saturation run", saturation_only));
+  endtask
+
+  // TRACK SATURATION FLAG
+  string flag_only;
+  int    flag_cases_run;
+  int    flag_first;
+
+  function automatic void count_flag_word(bit [31:0] word);
+    case (word[31:30])
+      2'b00: begin
+        flag_results[word[17]]++;
+        if (flag_last_word[31:30] == 2'b00)
+          flag_pairs[2 * flag_last_word[17] + word[17]]++;
+        if (held_cycles >= 3)
+          flag_held[word[17]]++;
+        if (ready_mode == 1)
+          flag_toggled[word[17]]++;
+      end
+      2'b01:
+        if (flag_last_word[31:30] == 2'b00 && flag_last_word[17])
+          flag_trailers[word[17]]++;
+      default:
+        flag_readbacks[word[17]]++;
+    endcase
+    if (word[31:30] != 2'b10)
+      flag_last_word = word;
+  endfunction
+
+  function automatic bit flag_case(string name, string drive);
+    if (flag_only != "" && flag_only != name)
+      return 1'b0;
+    flag_cases_run++;
+    flag_first = scoreboard.seen_frames.size();
+    $display("%0t ECO3 case %s: %s", $realtime, name, drive);
+    return 1'b1;
+  endfunction
+
+  function automatic void clear_flag_rows(ref string rows [32]);
+    for (int s = 0; s < slots; s++)
+      rows[s] = "";
+  endfunction
+
+  // The frame's words against the model and against the letters, once its trailer is out
+  task automatic check_flag_frame(string name, string rows [32], int number, int dropped = 0);
+    int trailer;
+    bit [31:0] words [$];
+    string message, summary;
+    await_saturation_trailer(number, flag_first, trailer);
+    scoreboard.commit();
+    if (scoreboard.failed)
+      stop_saturation_case($sformatf("ECO3 case %s: output differs from the model: %s", name,
+                                     scoreboard.last_failure));
+    words   = scoreboard.seen_frames[flag_first:trailer];
+    message = stim.flag_frame_differs(rows, words, dropped, summary);
+    if (message != "")
+      stop_saturation_case($sformatf("ECO3 case %s: frame %0d: %s", name, number, message));
+    $display("%0t ECO3 case %s: frame %0d, %s, as the model", $realtime, name, number, summary);
+    flag_first = trailer + 1;
+  endtask
+
+  // Where the last readback went among the words sent from first on: 0 ahead of the frame, 1 behind it
+  task automatic readback_place(string name, int first, output int place, output int gap);
+    int index;
+    index = -1;
+    for (int i = first; i < result_log.size(); i++)
+      if (result_log[i][31:30] == 2'b10)
+        index = i;
+    place = -1;
+    gap   = 0;
+    if (index == first && result_log[first + 1][31:30] == 2'b00) begin
+      place = 0;
+      gap   = int'(result_times[first + 1] - result_times[first]);
+    end
+    else if (index == result_log.size() - 1 && result_log[index - 1][31:30] == 2'b01)
+      place = 1;
+    if (place < 0)
+      stop_saturation_case($sformatf("ECO3 case %s: readback sent as word %0d of %0d", name, index - first,
+                                     result_log.size() - first));
+  endtask
+
+  task automatic track_flag_cases();
+    string rows [32];
+    string frame_rows [$][32];
+    int    peaks [64];
+    int    numbers [$];
+    int    number;
+    flag_only = "";
+    void'($value$plusargs("case=%s", flag_only));
+    flag_cases_run = 0;
+    stim.reset_flag_tables();
+    flag_last_word = 32'd0;
+    for (int k = 0; k < 4; k++) begin
+      if (k < 2) begin
+        flag_results[k]   = 0;
+        flag_trailers[k]  = 0;
+        flag_held[k]      = 0;
+        flag_toggled[k]   = 0;
+        flag_readbacks[k] = 0;
+      end
+      flag_pairs[k] = 0;
+    end
+    peaks = '{default: 0};
+
+    if (flag_case("flag_adjacent", "slot 0 saturated and slot 1 not, the reverse, then slots 0 to 10 and the last")) begin
+      frame_rows = {};
+      numbers    = {};
+      clear_flag_rows(rows);
+      rows[0] = "ccsc";
+      rows[1] = "cccc";
+      frame_rows.push_back(rows);
+      rows[0] = "cccc";
+      rows[1] = "cscc";
+      frame_rows.push_back(rows);
+
+      // saturated, count 0 and clear in turn, and the last slot saturated
+      clear_flag_rows(rows);
+      for (int s = 0; s < 11 && s < slots - 1; s++)
+        rows[s] = s % 3 == 0 ? "cscc" : s % 3 == 1 ? "...." : "ccc";
+      rows[slots - 1] = "cs";
+      frame_rows.push_back(rows);
+      foreach (frame_rows[f]) begin
+        stim.push_flag_frame(frame_rows[f], peaks, number);
+        numbers.push_back(number);
+      end
+      foreach (frame_rows[f])
+        check_flag_frame("flag_adjacent", frame_rows[f], numbers[f]);
+    end
+
+    // A saturated cluster is full scale and goes behind every full-scale entry before it, so it stays out
+    // of the kept 16 only behind 16 earlier ones. With 17 saturated clusters the one left out is saturated
+    // as well and the flag stays set, so slot 0 takes 16 unsaturated clusters of exactly full scale first.
+    if (flag_case("flag_kept_16", "slot 0 16 f then s, slot 1 15 f then s, slot 2 17 s, slot 3 s then 16 f")) begin
+      clear_flag_rows(rows);
+      rows[0] = "ffffffffffffffffs";
+      rows[1] = "fffffffffffffffs";
+      rows[2] = "sssssssssssssssss";
+      rows[3] = "sffffffffffffffff";
+      stim.push_flag_frame(rows, peaks, number);
+      check_flag_frame("flag_kept_16", rows, number);
+    end
+
+    // The first frame's results are held with res_ready low until the third waits for a context, then go
+    // out under res_ready low four cycles in five, the second frame's toggling and the third's at random.
+    if (flag_case("flag_stalls", "res_ready held low over three frames, then low 4 of 5 cycles, toggling and 40%")) begin
+      frame_rows = {};
+      numbers    = {};
+      ready_mode = 3;
+      for (int f = 0; f < 3; f++) begin
+        clear_flag_rows(rows);
+        for (int s = 0; s < 11 && s < slots - 1; s++)
+          rows[s] = (s + f) % 3 == 0 ? "scc" : (s + f) % 3 == 1 ? "ccc" : "...";
+        rows[slots - 1] = f == 1 ? "cc" : "sc";
+        frame_rows.push_back(rows);
+        stim.push_flag_frame(rows, peaks, number);
+        numbers.push_back(number);
+      end
+      wait_stall(400, stim.words_pushed);
+      wait_core(200);
+      $display("%0t ECO3 case flag_stalls: results released with %0d stream words waiting", $realtime,
+               stim.stream.size());
+      ready_low   = 4;
+      ready_phase = 0;
+      ready_mode  = 4;
+      check_flag_frame("flag_stalls", frame_rows[0], numbers[0]);
+      ready_mode = 1;
+      check_flag_frame("flag_stalls", frame_rows[1], numbers[1]);
+      ready_percent = 40;
+      ready_mode    = 2;
+      check_flag_frame("flag_stalls", frame_rows[2], numbers[2]);
+      ready_mode = 0;
+    end
+
+    // Trailer bit 17 is bit 4 of the dropped count. Row 30 holds 256 + d isolated peaks behind no track.
+    if (flag_case("flag_trailers", "32 frames dropping 0 to 31 clusters, each with its last slot saturated")) begin
+      frame_rows = {};
+      numbers    = {};
+      for (int dropped = 0; dropped < 32; dropped++) begin
+        clear_flag_rows(rows);
+        case (dropped % 4)
+          0: begin
+            rows[0]         = "cc";
+            rows[slots - 1] = "cs";
+          end
+          1: begin
+            rows[3] = "c";
+            rows[4] = "sc";
+          end
+          2: begin
+            rows[0]         = "s";
+            rows[slots - 1] = "s";
+          end
+          default: begin
+            rows[5] = "ccc";
+            rows[6] = ".s";
+          end
+        endcase
+        peaks[30] = 256 + dropped;
+        frame_rows.push_back(rows);
+        stim.push_flag_frame(rows, peaks, number);
+        numbers.push_back(number);
+      end
+      peaks[30] = 0;
+      foreach (frame_rows[f])
+        check_flag_frame("flag_trailers", frame_rows[f], numbers[f], f);
+    end
+
+    // With res_ready low the word before a frame waits in the output register and the frame's trailer
+    // behind it, so the next frame's first result and a readback issued after its end are both ready in the
+    // cycle that the trailer leaves. The readback must go first.
+    if (flag_case("flag_readback_first", "readback and first result ready together, flag 1 and 0, address bit 1 0 and 1")) begin
+      int targets [4], addresses [4], first, readbacks, held;
+      targets   = '{0, 0, 1, 2};
+      addresses = '{1, 2, 4 * 64 + 6, 120};
+      for (int v = 0; v < 4; v++) begin
+        first      = result_log.size();
+        readbacks  = readback_log.size();
+        ready_mode = 3;
+        clear_flag_rows(rows);
+        rows[7] = "cc";
+        frame_rows = {};
+        frame_rows.push_back(rows);
+        stim.push_flag_frame(rows, peaks, held);
+        rows[7] = "";
+        rows[0] = v < 2 ? "sc" : "cc";
+        rows[1] = v < 2 ? "cc" : "cs";
+        frame_rows.push_back(rows);
+        stim.push_flag_frame(rows, peaks, number);
+        stim.push(stim.readback_word(targets[v], addresses[v]));
+        wait_drained();
+        wait_core(300);
+        ready_mode = 0;
+        check_flag_frame("flag_readback_first", frame_rows[0], held);
+        check_flag_frame("flag_readback_first", frame_rows[1], number);
+        wait_readbacks(readbacks + 1);
+        scoreboard.commit();
+        if (scoreboard.failed)
+          stop_saturation_case($sformatf("ECO3 case flag_readback_first: output differs from the model: %s",
+                                         scoreboard.last_failure));
+        if (result_log.size() != first + 6 || result_log[first + 1][31:30] != 2'b01 ||
+            result_log[first + 2][31:30] != 2'b10 || result_log[first + 3][31:30] != 2'b00)
+          stop_saturation_case($sformatf("ECO3 case flag_readback_first: word 2 of 6 is %s, where the readback is driven",
+                                         describe(result_log[first + 2])));
+        $display("%0t ECO3 case flag_readback_first: %s between frame %0d and frame %0d with flag %0d",
+                 $realtime, describe(result_log[first + 2]), held, number, result_log[first + 3][17]);
+      end
+    end
+
+    // The same with res_ready high and the readback later each time, from ahead of the first result to
+    // behind the trailer. Outside a frame samples are discarded, so each one delays the readback by one
+    // link cycle.
+    if (flag_case("flag_readback_sweep", "readback 52 to 91 discarded samples after the frame end")) begin
+      int targets [4], addresses [4], place, gap, first, readbacks, last_first, last_gap, first_behind;
+      string order;
+      targets      = '{0, 0, 1, 2};
+      addresses    = '{1, 2, 4 * 64 + 6, 120};
+      last_first   = -1;
+      last_gap     = 0;
+      first_behind = -1;
+      order        = "";
+      for (int delay = 52; delay < 92; delay++) begin
+        int v;
+        v = delay % 4;
+        first     = result_log.size();
+        readbacks = readback_log.size();
+        clear_flag_rows(rows);
+        rows[0] = v < 2 ? "scc" : "ccc";
+        rows[1] = v < 2 ? "ccc" : "csc";
+        stim.push_flag_frame(rows, peaks, number);
+        for (int k = 0; k < delay; k++)
+          stim.push(stim.sample_word(k % 64, 500, 300));
+        stim.push(stim.readback_word(targets[v], addresses[v]));
+        check_flag_frame("flag_readback_sweep", rows, number);
+        wait_readbacks(readbacks + 1);
+        scoreboard.commit();
+        if (scoreboard.failed)
+          stop_saturation_case($sformatf("ECO3 case flag_readback_sweep: output differs from the model: %s",
+                                         scoreboard.last_failure));
+        readback_place("flag_readback_sweep", first, place, gap);
+        order = {order, place == 0 ? "a" : "b"};
+        if (place == 0) begin
+          last_first = delay;
+          last_gap   = gap;
+        end else if (first_behind < 0)
+          first_behind = delay;
+      end
+      $display("%0t ECO3 case flag_readback_sweep: a ahead of the first result, b behind the trailer, from 52 samples on: %s",
+               $realtime, order);
+      $display("%0t ECO3 case flag_readback_sweep: ahead up to %0d samples (then %0d cycles ahead at the port), behind from %0d",
+               $realtime, last_first, last_gap, first_behind);
+    end
+
+    if (flag_cases_run > 0) begin
+      $display("%0t ECO3 flags: %0d results with flag 1 and %0d with 0; neighbours 1-0 %0d, 0-1 %0d, 1-1 %0d, 0-0 %0d",
+               $realtime, flag_results[1], flag_results[0], flag_pairs[2], flag_pairs[1], flag_pairs[3], flag_pairs[0]);
+      $display("%0t ECO3 flags: held 3 cycles or more %0d and %0d, taken while toggling %0d and %0d (flag 1 and 0)",
+               $realtime, flag_held[1], flag_held[0], flag_toggled[1], flag_toggled[0]);
+      $display("%0t ECO3 flags: trailers after a saturated result with bit 17 1 %0d and 0 %0d; readbacks with bit 17 1 %0d and 0 %0d",
+               $realtime, flag_trailers[1], flag_trailers[0], flag_readbacks[1], flag_readbacks[0]);
+    end
   endtask
 
   // BACKLOG IN BOTH ROW BUFFERS
@@ -1668,8 +1994,15 @@
     set_closed     = 1'b0;
     ready_mode     = 0;
     ready_percent  = 100;
+    ready_low      = 4;
+    ready_phase    = 0;
     results_received = 0;
     readback_log   = {};
+    result_log     = {};
+    result_times   = {};
+    core_cycles    = 0;
+    held_cycles    = 0;
+    flag_last_word = 32'd0;
     inside_frame   = 1'b0;
     result_stalled = 1'b0;
     stalled_word   = 32'd0;
@@ -1693,7 +2026,7 @@
       "fifo":       test_fifo();
       "abort":      test_abort();
       "seeds":      test_seeds();
-      "saturation": test_saturation();
+      "saturation", "track_flag": test_saturation();
       "backlog":    test_backlog();
       "ready":      test_ready();
       "overflow":   test_overflow();
