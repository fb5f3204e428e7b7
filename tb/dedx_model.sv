// Reference model of the block as seen at its ports, with a checker that follows every reading the reset rules allow.
package dedx_model_pkg;

  localparam int ROWS         = 64;
  localparam int PADS         = 64;
  localparam int BINS         = 512;
  localparam int KEPT         = 16;
  localparam int ROW_CLUSTERS = 256;
  localparam int RESET_WORDS  = 17;   // FIFO depth plus the input register
  localparam int ADC_MAX      = 1023;
  localparam int CHARGE_MAX   = 131071;

  typedef enum int {SEARCH, FRAME_OPEN, ROW_OPEN} parse_state_t;

  typedef struct {
    int row;
    int pad_pos;
    int time_pos;
    int charge;
    bit saturated;
    int pad_window;
    int time_window;
  } cluster_t;

  typedef struct {
    int pad;
    int bin;
    int value;
  } sample_t;

  // Counters that a readback inside a frame returns as they stand
  typedef enum int {FIXED, FOLLOWS_ERRORS, FOLLOWS_CLUSTERS, FOLLOWS_BUSY} bound_t;

  typedef struct {
    bit named [32];
    int pad0  [32];
    int time0 [32];
    int pad_step  [32];
    int time_step [32];
  } seed_set_t;

  // SCRATCH MAPS FOR ONE ROW
  int amplitude [PADS][BINS];
  bit scratch_clean = 1'b0;

  function automatic void clear_scratch(int pad_limit, int bin_limit);
    for (int p = 0; p < pad_limit; p++)
      for (int t = 0; t < bin_limit; t++)
        amplitude[p][t] = 0;
    scratch_clean = 1'b1;
  endfunction

  function automatic int value_at(int p, int t);
    if (p < 0 || p >= PADS || t < 0 || t >= BINS)
      return 0;
    return amplitude[p][t];
  endfunction

  function automatic longint unsigned mix(longint unsigned hash, longint unsigned value);
    return (hash ^ value) * 64'h0000_0100_0000_01b3 + 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic string describe(bit [31:0] word);
    case (word[31:30])
      2'b00: return $sformatf("%08h (result slot %0d count %0d mean %0d)", word, word[29:25], word[24:18], word[16:0]);
      2'b01: return $sformatf("%08h (trailer frame %0d aborted %0d unmatched %0d dropped %0d saturated %0d)",
                              word, word[4:0], word[29], word[28:21], word[20:13], word[12:5]);
      2'b10: return $sformatf("%08h (readback target %0d address %0d data %0d)", word, word[29:28], word[27:16], word[15:0]);
      default: return $sformatf("%08h (kind 11)", word);
    endcase
  endfunction

  // FRAME RECORD
  class dedx_frame;
    int number;
    bit aborted;
    int dropped;
    int row_count;
    cluster_t clusters [$];

    function new(int number);
      this.number = number;
      aborted     = 1'b0;
      dropped     = 0;
      row_count   = 0;
      clusters    = {};
    endfunction

    function dedx_frame copy();
      dedx_frame duplicate = new this;
      return duplicate;
    endfunction
  endclass

  // MODEL
  class dedx_model;
    // Loop bounds are kept in variables so that the simulator compiles each loop once.
    int row_limit;
    int slots;

    // registers
    int threshold;
    int pad_window;
    int time_window;
    int errors;
    int perf_clusters;
    int perf_floor;                   // PERF_CLUSTERS when the pipeline was last known empty

    // tables, kept through resets
    int gain  [PADS * ROWS];
    int drift [BINS];
    longint unsigned table_hash;

    // stream parser
    parse_state_t state;
    int next_row;
    int row;
    int last_key;
    sample_t row_samples [$];
    dedx_frame open_frame;
    dedx_frame waiting [$];

    // seed sets
    seed_set_t filling;
    seed_set_t closed [$];

    // expected output, with the index of the first word not yet matched
    int frame_base;
    bit [31:0] frame_words [$];
    int readback_base;
    bit [31:0] readback_words [$];
    bit [31:0] readback_masks [$];
    int        readback_floors [$];   // least data where the mask leaves it open, or -1
    int        readback_ceilings [$];
    bound_t    readback_bounds [$];   // open until the readback is known to have been executed

    // accepted words that a reset may still discard
    bit [31:0] pending [$];

    int matched;
    string failure;

    function new(int slots);
      int entries;
      this.slots = slots;
      row_limit    = ROWS;
      entries = PADS * ROWS;
      for (int i = 0; i < entries; i++)
        gain[i] = 0;
      entries = BINS;
      for (int i = 0; i < entries; i++)
        drift[i] = 0;
      table_hash    = 0;
      frame_base    = 0;
      readback_base = 0;
      frame_words    = {};
      readback_words = {};
      readback_masks = {};
      readback_floors = {};
      readback_ceilings = {};
      readback_bounds = {};
      matched = 0;
      failure = "";
      pending = {};
      if (!scratch_clean)
        clear_scratch(PADS, entries);
      core_reset();
    endfunction

    function dedx_model copy();
      dedx_model duplicate = new this;
      if (open_frame != null)
        duplicate.open_frame = open_frame.copy();
      return duplicate;
    endfunction

    // RESETS
    function void core_reset();
      threshold     = 64;
      pad_window    = 64;
      time_window   = 128;
      errors        = 0;
      perf_clusters = 0;
      perf_floor    = 0;
      state         = SEARCH;
      next_row      = 0;
      row           = 0;
      last_key      = -1;
      row_samples   = {};
      open_frame    = null;
      waiting       = {};
      filling       = '{default: 0};
      closed        = {};
      frame_words    = {};
      readback_words = {};
      readback_masks = {};
      readback_floors = {};
      readback_ceilings = {};
      readback_bounds = {};
    endfunction

    // A link reset drops every set that no frame has taken. The model pairs a frame with its set only
    // once the frame has ended, so the open frame may hold the oldest closed set in the block, but it
    // gives only its aborted trailer either way. A frame left waiting has taken none and is aborted.
    function void link_reset();
      if (state != SEARCH)
        abort_frame(1'b0);
      state = SEARCH;
      filling = '{default: 0};
      closed  = {};
      while (waiting.size() > 0) begin
        waiting[0].aborted = 1'b1;
        finish_frame(waiting.pop_front(), filling);
      end
    endfunction

    // STREAM WORDS
    function void stream_word(bit [31:0] word);
      pending.push_back(word);
      while (pending.size() > RESET_WORDS)
        apply(pending.pop_front());
    endfunction

    function void commit();
      while (pending.size() > 0)
        apply(pending.pop_front());
      close_bounds();
    endfunction

    function void count_error();
      if (errors < 65535)
        errors++;
    endfunction

    function void apply(bit [31:0] word);
      case (word[31:28])
        4'd0: take_sample(word);
        4'd1: begin
          if (state != SEARCH) begin
            abort_frame(1'b1);
          end
          open_frame = new(word[11:0]);
          state      = FRAME_OPEN;
          next_row   = 0;
        end
        4'd2: begin
          if (state != SEARCH) begin
            if (next_row < ROWS && word[5:0] == next_row) begin
              if (state == ROW_OPEN)
                close_row();
              row      = next_row;
              next_row = next_row + 1;
              state    = ROW_OPEN;
              last_key = -1;
            end else begin
              abort_frame(1'b1);
            end
          end
        end
        4'd3: begin
          if (state != SEARCH) begin
            if (next_row == ROWS) begin
              close_row();
              waiting.push_back(open_frame);
              open_frame = null;
              state      = SEARCH;
              next_row   = 0;
              row        = 0;
              last_key   = -1;
            end else begin
              abort_frame(1'b1);
            end
          end
        end
        4'd4: configure(1, word[19:16], word[15:0]);
        4'd5: configure(2, word[19:8], word[7:0]);
        4'd6: configure(3, word[24:16], word[15:0]);
        4'd7: read_back(word[25:24], word[11:0]);
        default: count_error();
      endcase
      follow_bounds();
      settle();
    endfunction

    function void take_sample(bit [31:0] word);
      int key;
      if (state == SEARCH)
        return;
      if (state == FRAME_OPEN) begin
        abort_frame(1'b1);
        return;
      end
      key = word[24:19] * BINS + word[18:10];
      if (key <= last_key) begin
        count_error();
        return;
      end
      last_key = key;
      row_samples.push_back('{word[24:19], word[18:10], word[9:0]});
    endfunction

    function void abort_frame(bit stream_error);
      if (stream_error)
        count_error();
      row_samples = {};
      next_row    = 0;
      row         = 0;
      last_key    = -1;
      open_frame.aborted = 1'b1;
      waiting.push_back(open_frame);
      open_frame = null;
      state      = SEARCH;
    endfunction

    // CONFIGURATION
    function void set_table(int kind, int address, int value);
      longint unsigned weight;
      int old;
      weight = (longint'(kind) * 8192 + address + 1) * 64'h9e37_79b9_7f4a_7c15;
      if (kind == 2) begin
        old = gain[address];
        gain[address] = value;
      end else begin
        old = drift[address];
        drift[address] = value;
      end
      table_hash += weight * longint'(value - old);
    endfunction

    // A write or readback outside a frame waits for every cluster before it, so the
    // counters are exact there and any readback before it has been executed.
    function void drain();
      close_bounds();
      perf_floor = perf_clusters;
    endfunction

    function void configure(int kind, int address, int data);
      if (state != SEARCH) begin
        count_error();
        return;
      end
      drain();
      case (kind)
        1: case (address)
          0: threshold   = data & 16'h3fff;
          1: pad_window  = data & 16'h00ff;
          2: time_window = data & 16'h03ff;
          3: errors      = 0;
          4: begin
            perf_clusters = 0;
            perf_floor    = 0;
          end
          default: ;
        endcase
        2: set_table(2, address, data);
        default: set_table(3, address, data);
      endcase
    endfunction

    function void read_back(int target, int address);
      int data, floor, ceiling;
      bit [31:0] mask;
      bound_t bound;
      bit in_frame;
      in_frame = state != SEARCH;
      if (!in_frame)
        drain();
      mask    = 32'hffff_ffff;
      data    = 0;
      floor   = -1;
      ceiling = 65535;
      bound   = FIXED;
      case (target)
        0: case (address)
          0: data = threshold;
          1: data = pad_window;
          2: data = time_window;
          3: begin
            data = errors;
            if (in_frame) begin
              mask  = 32'hffff_0000;
              floor = errors;
              bound = FOLLOWS_ERRORS;
            end
          end
          4: begin
            data = perf_clusters;
            if (perf_clusters > 30000) begin
              mask = 32'hffff_0000;
            end else if (in_frame) begin
              mask    = 32'hffff_0000;
              floor   = perf_floor;
              ceiling = perf_clusters;
              bound   = FOLLOWS_CLUSTERS;
            end
          end
          // every cluster read falls in its own busy cycle
          5: begin
            mask = 32'hffff_0000;
            if (perf_clusters <= 30000) begin
              floor = in_frame ? perf_floor : perf_clusters;
              if (perf_clusters == 0)
                ceiling = 0;
              if (in_frame)
                bound = FOLLOWS_BUSY;
            end
          end
          6: begin
            data = slots;
            if (slots == 0)
              mask = 32'hffff_0000;
          end
          default: data = 0;
        endcase
        1: data = gain[address];
        2: data = drift[address % BINS];
        default: data = 0;
      endcase
      readback_words.push_back({2'b10, target[1:0], address[11:0], data[15:0]});
      readback_masks.push_back(mask);
      readback_floors.push_back(floor);
      readback_ceilings.push_back(ceiling);
      readback_bounds.push_back(bound);
    endfunction

    // Ceilings of open readbacks rise with the counters that they may still see
    function void follow_bounds();
      foreach (readback_bounds[i])
        case (readback_bounds[i])
          FOLLOWS_ERRORS:
            if (errors > readback_ceilings[i])
              readback_ceilings[i] = errors;
          FOLLOWS_CLUSTERS:
            if (perf_clusters > 30000) begin
              readback_floors[i] = -1;
              readback_bounds[i] = FIXED;
            end else if (perf_clusters > readback_ceilings[i]) begin
              readback_ceilings[i] = perf_clusters;
            end
          FOLLOWS_BUSY:
            if (perf_clusters > 0)
              readback_ceilings[i] = 65535;
          default: ;
        endcase
    endfunction

    function void close_bounds();
      follow_bounds();
      foreach (readback_bounds[i])
        readback_bounds[i] = FIXED;
    endfunction

    // CLUSTER FINDER
    function void close_row();
      int stored;
      foreach (row_samples[i])
        amplitude[row_samples[i].pad][row_samples[i].bin] = row_samples[i].value;

      stored = 0;
      foreach (row_samples[i]) begin
        int p, t, v, charge, pad_moment, time_moment;
        bit saturated;
        longint product;
        cluster_t cluster;
        p = row_samples[i].pad;
        t = row_samples[i].bin;
        v = amplitude[p][t];

        // peak rule
        if (!(v > value_at(p - 1, t - 1) && v > value_at(p - 1, t) && v > value_at(p - 1, t + 1) &&
              v > value_at(p, t - 1) && v >= value_at(p, t + 1) && v >= value_at(p + 1, t - 1) &&
              v >= value_at(p + 1, t) && v >= value_at(p + 1, t + 1)))
          continue;

        // window sums
        charge      = 0;
        pad_moment  = 0;
        time_moment = 0;
        saturated   = 1'b0;
        for (int dp = -1; dp <= 1; dp++)
          for (int dt = -1; dt <= 1; dt++) begin
            int a;
            a = value_at(p + dp, t + dt);
            charge      += a;
            pad_moment  += dp * a;
            time_moment += dt * a;
            if (a == ADC_MAX)
              saturated = 1'b1;
          end
        if (charge < threshold)
          continue;

        cluster.row       = row;
        cluster.pad_pos   = 32 * p + (pad_moment * 32) / charge;
        cluster.time_pos  = 32 * t + (time_moment * 32) / charge;
        if (cluster.pad_pos < 0)
          cluster.pad_pos = 0;
        if (cluster.pad_pos > 2047)
          cluster.pad_pos = 2047;
        if (cluster.time_pos < 0)
          cluster.time_pos = 0;
        if (cluster.time_pos > 16383)
          cluster.time_pos = 16383;
        product = longint'(charge) * gain[row * PADS + p] * drift[t];
        product = product >>> 19;
        if (product > CHARGE_MAX) begin
          product   = CHARGE_MAX;
          saturated = 1'b1;
        end
        cluster.charge      = int'(product);
        cluster.saturated   = saturated;
        cluster.pad_window  = pad_window;
        cluster.time_window = time_window;

        if (stored < ROW_CLUSTERS) begin
          open_frame.clusters.push_back(cluster);
          stored++;
          if (perf_clusters < 65535)
            perf_clusters++;
        end else begin
          open_frame.dropped++;
        end
      end

      foreach (row_samples[i])
        amplitude[row_samples[i].pad][row_samples[i].bin] = 0;
      open_frame.row_count++;
      row_samples = {};
    endfunction

    // SEEDS
    function void seed_word(bit [47:0] word);
      int slot;
      slot = word[46:42];
      if (slot < slots) begin
        filling.named[slot]     = 1'b1;
        filling.pad0[slot]      = word[41:31];
        filling.time0[slot]     = word[30:17];
        filling.pad_step[slot]  = $signed(word[16:10]);
        filling.time_step[slot] = $signed(word[9:0]);
      end
      if (word[47]) begin
        closed.push_back(filling);
        filling = '{default: 0};
      end
      settle();
    endfunction

    // ASSOCIATION AND RESULTS
    function void settle();
      while (waiting.size() > 0 && closed.size() > 0)
        finish_frame(waiting.pop_front(), closed.pop_front());
    endfunction

    function void finish_frame(dedx_frame frame, seed_set_t seeds);
      int charges [32][KEPT];
      bit flags   [32][KEPT];
      int kept    [32];
      longint sum [32];
      int count   [32];
      bit taken   [32];
      int saturated_entries;
      int index;

      if (frame.aborted) begin
        frame_words.push_back({2'b01, 1'b1, 8'd0, 8'd0, 8'd0, frame.number[4:0]});
        return;
      end

      for (int s = 0; s < slots; s++) begin
        kept[s]  = 0;
        sum[s]   = 0;
        count[s] = 0;
        for (int k = 0; k < KEPT; k++) begin
          charges[s][k] = 0;
          flags[s][k]   = 1'b0;
        end
      end

      index = 0;
      for (int r = 0; r < row_limit; r++) begin
        for (int s = 0; s < slots; s++)
          taken[s] = 1'b0;
        while (index < frame.clusters.size() && frame.clusters[index].row == r) begin
          cluster_t cluster;
          int best, best_distance;
          cluster = frame.clusters[index];
          index++;
          best = -1;
          best_distance = 0;
          for (int s = 0; s < slots; s++) begin
            int pad_diff, time_diff;
            if (!seeds.named[s] || taken[s])
              continue;
            pad_diff  = cluster.pad_pos - (seeds.pad0[s] + r * seeds.pad_step[s]);
            time_diff = cluster.time_pos - (seeds.time0[s] + r * seeds.time_step[s]);
            if (pad_diff < 0)
              pad_diff = -pad_diff;
            if (time_diff < 0)
              time_diff = -time_diff;
            if (pad_diff > cluster.pad_window || time_diff > cluster.time_window)
              continue;
            if (best < 0 || pad_diff + time_diff < best_distance) begin
              best = s;
              best_distance = pad_diff + time_diff;
            end
          end
          if (best < 0)
            continue;

          // insertion below every entry that is at least the new charge
          taken[best] = 1'b1;
          begin
            int place;
            place = 0;
            while (place < kept[best] && charges[best][place] >= cluster.charge)
              place++;
            if (place < KEPT) begin
              for (int k = KEPT - 1; k > place; k--) begin
                charges[best][k] = charges[best][k - 1];
                flags[best][k]   = flags[best][k - 1];
              end
              charges[best][place] = cluster.charge;
              flags[best][place]   = cluster.saturated;
              if (kept[best] < KEPT)
                kept[best]++;
            end
          end
          sum[best]   += cluster.charge;
          count[best] += 1;
        end
      end

      saturated_entries = 0;
      for (int s = 0; s < slots; s++) begin
        longint remainder;
        int quarter, mean;
        if (!seeds.named[s])
          continue;
        quarter   = count[s] / 4;
        remainder = sum[s];
        for (int k = 0; k < quarter; k++)
          remainder -= charges[s][k];
        mean = (count[s] == 0) ? 0 : int'(remainder / (count[s] - quarter));
        for (int k = 0; k < kept[s]; k++)
          if (flags[s][k])
            saturated_entries++;
        frame_words.push_back({2'b00, s[4:0], count[s][6:0], 1'b0, mean[16:0]});
      end
      if (saturated_entries > 255)
        saturated_entries = 255;
      frame_words.push_back({2'b01, 1'b0, 8'd0, frame.dropped > 255 ? 8'd255 : frame.dropped[7:0],
                             saturated_entries[7:0], frame.number[4:0]});
    endfunction

    // MATCHING AGAINST WHAT THE DUT SENT
    function bit match(ref bit [31:0] seen_frames [$], ref bit [31:0] seen_readbacks [$]);
      while (frame_words.size() > 0 && frame_base < seen_frames.size()) begin
        if (seen_frames[frame_base] !== frame_words[0]) begin
          failure = $sformatf("frame word %0d: expected %s, got %s", frame_base,
                              describe(frame_words[0]), describe(seen_frames[frame_base]));
          return 1'b0;
        end
        void'(frame_words.pop_front());
        frame_base++;
        matched++;
      end
      while (readback_words.size() > 0 && readback_bounds[0] == FIXED && readback_base < seen_readbacks.size()) begin
        if ((seen_readbacks[readback_base] & readback_masks[0]) !== (readback_words[0] & readback_masks[0])) begin
          failure = $sformatf("readback %0d: expected %s, got %s", readback_base,
                              describe(readback_words[0]), describe(seen_readbacks[readback_base]));
          return 1'b0;
        end
        if (readback_floors[0] >= 0 && (seen_readbacks[readback_base][15:0] < readback_floors[0] ||
                                        seen_readbacks[readback_base][15:0] > readback_ceilings[0])) begin
          failure = $sformatf("readback %0d: %s, expected data from %0d to %0d", readback_base,
                              describe(seen_readbacks[readback_base]), readback_floors[0], readback_ceilings[0]);
          return 1'b0;
        end
        void'(readback_words.pop_front());
        void'(readback_masks.pop_front());
        void'(readback_floors.pop_front());
        void'(readback_ceilings.pop_front());
        void'(readback_bounds.pop_front());
        readback_base++;
        matched++;
      end
      return 1'b1;
    endfunction

    // The DUT cannot have sent more than the words that acted can give
    function bit covers(int frames_seen, int readbacks_seen);
      if (frame_base < frames_seen) begin
        failure = $sformatf("%0d frame words sent where %0d are expected", frames_seen, frame_base);
        return 1'b0;
      end
      if (readback_base + readback_words.size() < readbacks_seen) begin
        failure = $sformatf("%0d readback words sent where %0d are expected", readbacks_seen,
                            readback_base + readback_words.size());
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit complete(int frames_seen, int readbacks_seen);
      if (!covers(frames_seen, readbacks_seen))
        return 1'b0;
      if (frame_words.size() > 0) begin
        failure = $sformatf("frame word %0d never sent: %s", frame_base, describe(frame_words[0]));
        return 1'b0;
      end
      if (readback_words.size() > 0) begin
        failure = $sformatf("readback %0d never sent: %s", readback_base, describe(readback_words[0]));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function longint unsigned fingerprint();
      longint unsigned hash;
      hash = 64'hcbf2_9ce4_8422_2325;
      hash = mix(hash, threshold);
      hash = mix(hash, pad_window);
      hash = mix(hash, time_window);
      hash = mix(hash, errors);
      hash = mix(hash, perf_clusters);
      hash = mix(hash, perf_floor);
      hash = mix(hash, table_hash);
      hash = mix(hash, state);
      hash = mix(hash, next_row);
      hash = mix(hash, last_key);
      hash = mix(hash, row_samples.size());
      foreach (row_samples[i])
        hash = mix(hash, (longint'(row_samples[i].pad) * BINS + row_samples[i].bin) * 1024 + row_samples[i].value);
      hash = mix(hash, open_frame == null ? -1 : open_frame.number);
      if (open_frame != null)
        hash = mix_frame(hash, open_frame);
      hash = mix(hash, waiting.size());
      foreach (waiting[i])
        hash = mix_frame(hash, waiting[i]);
      hash = mix_seeds(hash, filling);
      hash = mix(hash, closed.size());
      foreach (closed[i])
        hash = mix_seeds(hash, closed[i]);
      hash = mix(hash, frame_base);
      foreach (frame_words[i])
        hash = mix(hash, frame_words[i]);
      hash = mix(hash, readback_base);
      foreach (readback_words[i])
        hash = mix(hash, {readback_words[i], readback_masks[i]} ^ readback_floors[i]
                         ^ (longint'(readback_ceilings[i]) << 20) ^ (longint'(readback_bounds[i]) << 40));
      return hash;
    endfunction

    function longint unsigned mix_frame(longint unsigned hash, dedx_frame frame);
      hash = mix(hash, (longint'(frame.number) * 2 + frame.aborted) * 65536 + frame.dropped);
      hash = mix(hash, frame.row_count);
      hash = mix(hash, frame.clusters.size());
      foreach (frame.clusters[k])
        hash = mix(hash, ((longint'(frame.clusters[k].pad_pos) * 16384 + frame.clusters[k].time_pos) * 262144
                          + frame.clusters[k].charge * 2 + frame.clusters[k].saturated) * 64 + frame.clusters[k].row);
      return hash;
    endfunction

    function longint unsigned mix_seeds(longint unsigned hash, seed_set_t seeds);
      for (int s = 0; s < slots; s++) begin
        hash = mix(hash, (longint'(seeds.named[s]) * 2048 + seeds.pad0[s]) * 16384 + seeds.time0[s]);
        hash = mix(hash, longint'(seeds.pad_step[s]) * 65536 + seeds.time_step[s]);
      end
      return hash;
    endfunction
  endclass

  // SCOREBOARD OVER EVERY READING OF THE RESET RULES
  class dedx_scoreboard;
    dedx_model hypotheses [$];
    bit [31:0] seen_frames [$];
    bit [31:0] seen_readbacks [$];
    string last_failure;
    int most_matched;
    bit failed;
    int forks;

    function new(int slots);
      dedx_model first;
      first = new(slots);
      hypotheses     = {first};
      seen_frames    = {};
      seen_readbacks = {};
      last_failure   = "";
      most_matched   = -1;
      failed         = 1'b0;
      forks          = 0;
    endfunction

    function void drop(int index);
      if (hypotheses[index].matched > most_matched || last_failure == "") begin
        most_matched = hypotheses[index].matched;
        last_failure = hypotheses[index].failure;
      end
      hypotheses.delete(index);
      if (hypotheses.size() == 0)
        failed = 1'b1;
    endfunction

    function void compare();
      for (int i = hypotheses.size() - 1; i >= 0; i--)
        if (!hypotheses[i].match(seen_frames, seen_readbacks))
          drop(i);
    endfunction

    function void stream_word(bit [31:0] word);
      foreach (hypotheses[i])
        hypotheses[i].stream_word(word);
      compare();
    endfunction

    function void seed_word(bit [47:0] word);
      foreach (hypotheses[i])
        hypotheses[i].seed_word(word);
      compare();
    endfunction

    function void result_word(bit [31:0] word);
      if (word[31:30] == 2'b10)
        seen_readbacks.push_back(word);
      else
        seen_frames.push_back(word);
      compare();
    endfunction

    // A reset discards up to the last 17 accepted words, so each shorter prefix is followed as its own model
    function void reset(bit core);
      dedx_model next [$];
      longint unsigned prints [$];
      next = {};
      prints = {};
      foreach (hypotheses[i]) begin
        dedx_model base;
        bit [31:0] words [$];
        words = hypotheses[i].pending;
        base = hypotheses[i].copy();
        base.pending = {};
        for (int k = 0; k <= words.size(); k++) begin
          dedx_model reading;
          reading = base.copy();
          reading.close_bounds();
          if (!reading.match(seen_frames, seen_readbacks) ||
              !reading.covers(seen_frames.size(), seen_readbacks.size())) begin
            if (reading.matched > most_matched || last_failure == "") begin
              most_matched = reading.matched;
              last_failure = reading.failure;
            end
          end else begin
            longint unsigned print;
            bit known;
            if (core)
              reading.core_reset();
            else
              reading.link_reset();
            print = reading.fingerprint();
            known = 1'b0;
            foreach (prints[j])
              if (prints[j] == print)
                known = 1'b1;
            if (!known) begin
              prints.push_back(print);
              next.push_back(reading);
            end
          end
          if (k < words.size())
            base.apply(words[k]);
        end
      end
      hypotheses = next;
      forks++;
      if (hypotheses.size() == 0)
        failed = 1'b1;
      if (hypotheses.size() > 1000) begin
        last_failure = $sformatf("%0d readings of the words before reset %0d are still open", hypotheses.size(), forks);
        failed = 1'b1;
      end
    endfunction

    function void commit();
      foreach (hypotheses[i])
        hypotheses[i].commit();
      compare();
    endfunction

    function bit complete();
      foreach (hypotheses[i])
        if (hypotheses[i].complete(seen_frames.size(), seen_readbacks.size()))
          return 1'b1;
      foreach (hypotheses[i])
        if (hypotheses[i].matched > most_matched || last_failure == "") begin
          most_matched = hypotheses[i].matched;
          last_failure = hypotheses[i].failure;
        end
      return 1'b0;
    endfunction

    function void set_slots(int slots);
      foreach (hypotheses[i])
        hypotheses[i].slots = slots;
    endfunction
  endclass

endpackage
