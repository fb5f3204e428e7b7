// Stream words and seed sets for the testbench of medlar_dedx.
package dedx_stimulus_pkg;

  typedef struct {
    int slot;
    int pad0;                        // 1/32 pad at row 0
    int time0;                       // 1/32 time bin at row 0
    int pad_step;
    int time_step;
    int amplitude;
    int pad_count;                   // cluster extent, 1 or 3 pad_limit
    int bin_count;                   // cluster extent, 1, 3 or 5 time bin_limit
    int presence;                    // percent of row_limit with a cluster
    int saturate;                    // samples at the ADC maximum, 0, 1, 3 or 9
  } track_t;

  typedef struct {
    int row;
    int where;                       // 0 after the row start, 1 after the last sample, 2 in a gap between clusters
    bit [31:0] word;
  } insert_t;

  class dedx_stimulus;
    // Loop bounds are kept in variables so that the simulator compiles each loop once.
    int row_limit;
    int pad_limit;
    int bin_limit;
    int slots;
    bit scramble;                    // fill the ignored bits of stream words

    bit [31:0] stream [$];
    longint    words_pushed;
    bit [47:0] seeds [$];
    bit [47:0] all_seeds [$];
    int        set_begin [$];

    int      row_map [64][512];      // -1 where no sample
    int      row_keys [$];
    track_t  tracks [$];
    insert_t inserts [$];
    int      dense [64];             // isolated clusters in each row
    int      burst [64];             // whole pad columns in each row
    int      track_first_row;        // tracks leave no cluster in earlier rows
    int      error_percent;          // stream errors per hundred samples
    int      noise_tenths;           // isolated samples a row, in tenths
    int      noise_low;
    int      noise_high;

    int     frame_row_index [64];
    longint frame_starts [$];
    longint frame_start_index;
    longint frame_end_index;

    function new();
      row_limit  = 64;
      pad_limit  = 64;
      bin_limit  = 512;
      slots = 16;
      scramble      = 1'b0;
      stream        = {};
      words_pushed  = 0;
      seeds         = {};
      all_seeds     = {};
      set_begin     = {};
      row_keys      = {};
      tracks        = {};
      inserts       = {};
      error_percent = 0;
      noise_tenths  = 0;
      noise_low     = 1;
      noise_high    = 100;
      track_first_row = 0;
      frame_starts  = {};
      frame_start_index = 0;
      frame_end_index   = 0;
      for (int p = 0; p < pad_limit; p++)
        for (int t = 0; t < bin_limit; t++)
          row_map[p][t] = -1;
      for (int r = 0; r < row_limit; r++) begin
        dense[r] = 0;
        burst[r] = 0;
        frame_row_index[r] = 0;
      end
    endfunction

    function int rand_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    function bit [31:0] junk();
      return scramble ? $urandom() : 32'd0;
    endfunction

    // WORD FORMATS
    function bit [31:0] sample_word(int pad, int bin, int value);
      bit [31:0] filler;
      filler = junk();
      return {4'd0, filler[2:0], pad[5:0], bin[8:0], value[9:0]};
    endfunction

    function bit [31:0] frame_start_word(int number);
      bit [31:0] filler;
      filler = junk();
      return {4'd1, filler[15:0], number[11:0]};
    endfunction

    function bit [31:0] row_start_word(int row);
      bit [31:0] filler;
      filler = junk();
      return {4'd2, filler[21:0], row[5:0]};
    endfunction

    function bit [31:0] frame_end_word();
      bit [31:0] filler;
      filler = junk();
      return {4'd3, filler[27:0]};
    endfunction

    function bit [31:0] register_word(int address, int data);
      bit [31:0] filler;
      filler = junk();
      return {4'd4, filler[7:0], address[3:0], data[15:0]};
    endfunction

    function bit [31:0] gain_word(int row, int pad, int gain);
      bit [31:0] filler;
      filler = junk();
      return {4'd5, filler[7:0], row[5:0], pad[5:0], gain[7:0]};
    endfunction

    function bit [31:0] drift_word(int bin, int factor);
      bit [31:0] filler;
      filler = junk();
      return {4'd6, filler[2:0], bin[8:0], factor[15:0]};
    endfunction

    function bit [31:0] readback_word(int target, int address);
      bit [31:0] filler;
      filler = junk();
      return {4'd7, filler[1:0], target[1:0], filler[23:12], address[11:0]};
    endfunction

    function bit [31:0] unknown_word();
      bit [31:0] word;
      word = $urandom();
      word[31] = 1'b1;
      return word;
    endfunction

    function bit [47:0] seed_word(bit last, int slot, int pad0, int time0, int pad_step, int time_step);
      return {last, slot[4:0], pad0[10:0], time0[13:0], pad_step[6:0], time_step[9:0]};
    endfunction

    function void push(bit [31:0] word);
      stream.push_back(word);
      words_pushed++;
    endfunction

    // Words that the link has not taken are withdrawn, so that later indices still count accepted words
    function void withdraw();
      words_pushed -= stream.size();
      stream = {};
    endfunction

    // ROW CONTENTS
    function void put(int pad, int bin, int value);
      if (pad < 0 || pad >= pad_limit || bin < 0 || bin >= bin_limit)
        return;
      if (value > 1023)
        value = 1023;
      if (row_map[pad][bin] < 0)
        row_keys.push_back(pad * bin_limit + bin);
      if (value > row_map[pad][bin])
        row_map[pad][bin] = value;
    endfunction

    function bit is_free(int pad, int bin);
      for (int p = pad - 1; p <= pad + 1; p++)
        for (int t = bin - 1; t <= bin + 1; t++)
          if (p >= 0 && p < pad_limit && t >= 0 && t < bin_limit && row_map[p][t] >= 0)
            return 1'b0;
      return 1'b1;
    endfunction

    function void put_cluster(int pad, int bin, track_t track);
      int pad_weight [3];
      int bin_weight [5];
      pad_weight[0] = rand_range(25, 60);
      pad_weight[1] = 100;
      pad_weight[2] = rand_range(25, 60);
      bin_weight[0] = rand_range(12, 30);
      bin_weight[1] = rand_range(45, 65);
      bin_weight[2] = 100;
      bin_weight[3] = rand_range(45, 65);
      bin_weight[4] = rand_range(12, 30);
      for (int dp = -(track.pad_count / 2); dp <= track.pad_count / 2; dp++)
        for (int dt = -(track.bin_count / 2); dt <= track.bin_count / 2; dt++) begin
          int value;
          value = (track.amplitude * pad_weight[dp + 1] * bin_weight[dt + 2] + 5000) / 10000;
          put(pad + dp, bin + dt, value < 1 ? 1 : value);
        end
      case (track.saturate)
        0: ;
        1: put(pad, bin, 1023);
        3: begin
          put(pad, bin, 1023);
          put(pad, bin + 1, 1023);
          put(pad + 1, bin, 1023);
        end
        default:
          for (int dp = -1; dp <= 1; dp++)
            for (int dt = -1; dt <= 1; dt++)
              put(pad + dp, bin + dt, 1023);
      endcase
    endfunction

    function void put_noise(int count);
      int placed, tries;
      placed = 0;
      tries  = 0;
      while (placed < count && tries < 20000) begin
        int pad, bin;
        pad = rand_range(0, pad_limit - 1);
        bin = rand_range(0, bin_limit - 1);
        tries++;
        if (!is_free(pad, bin))
          continue;
        put(pad, bin, rand_range(noise_low, noise_high));
        placed++;
      end
    endfunction

    function void put_tracks(int row);
      foreach (tracks[i]) begin
        int pad, bin;
        if (row < track_first_row || rand_range(0, 99) >= tracks[i].presence)
          continue;
        pad = (tracks[i].pad0 + row * tracks[i].pad_step + 16) >>> 5;
        bin = (tracks[i].time0 + row * tracks[i].time_step + 16) >>> 5;
        put_cluster(pad, bin, tracks[i]);
      end
    endfunction

    // Ties, plateaus and clusters cut by the sector edges
    function void put_special();
      int pad, bin, value;
      pad   = rand_range(0, pad_limit - 1);
      bin   = rand_range(0, bin_limit - 1);
      value = rand_range(70, 1023);
      case (rand_range(0, 6))
        0: begin
          put(pad, bin, value);
          put(pad, bin + 1, value);
          put(pad, bin - 1, value / 2);
          put(pad, bin + 2, value / 3);
        end
        1: begin
          put(pad, bin, value);
          put(pad + 1, bin, value);
          put(pad - 1, bin, value / 2);
        end
        2:
          for (int dp = 0; dp < 2; dp++)
            for (int dt = 0; dt < 3; dt++)
              put(pad + dp, bin + dt, value);
        3:
          for (int dp = -1; dp <= 1; dp++)
            for (int dt = -1; dt <= 1; dt++)
              put(pad + dp, bin + dt, value);
        4: begin
          pad = rand_range(0, 1) ? 0 : pad_limit - 1;
          for (int dp = -1; dp <= 1; dp++)
            for (int dt = -2; dt <= 2; dt++)
              put(pad + dp, bin + dt, dp == 0 && dt == 0 ? value : value / (2 + dp * dp + dt * dt));
        end
        5: begin
          bin = rand_range(0, 1) ? 0 : bin_limit - 1;
          for (int dp = -1; dp <= 1; dp++)
            for (int dt = -2; dt <= 2; dt++)
              put(pad + dp, bin + dt, dp == 0 && dt == 0 ? value : value / (2 + dp * dp + dt * dt));
        end
        default: begin
          put(pad, bin, value);
          put(pad + 1, bin + 1, value);
          put(pad + 1, bin - 1, value);
        end
      endcase
    endfunction

    // Whole pad columns: 0 alternate bins on every other pad (each sample a peak), 1 a checkerboard
    // on neighbouring pads, 2 every bin of neighbouring pads
    function void put_burst(int pads, int mode);
      int first, spacing;
      first   = rand_range(0, pad_limit - 1 - (mode == 0 ? 2 : 1) * (pads - 1));
      spacing = mode == 0 ? 2 : 1;
      if (first < 0)
        first = 0;
      for (int k = 0; k < pads; k++) begin
        int pad, parity;
        pad    = first + spacing * k;
        parity = mode == 1 ? pad % 2 : rand_range(0, 1);
        for (int bin = 0; bin < bin_limit; bin++)
          if (mode == 2 || bin % 2 == parity)
            put(pad, bin, rand_range(70, 1023));
      end
    endfunction

    function void push_inserts(int row, int where);
      foreach (inserts[i])
        if (inserts[i].row == row && inserts[i].where == where)
          push(inserts[i].word);
    endfunction

    // Samples in stream order. A gap word goes where no cluster window spans it, with two pad_limit or more
    // between the samples on either side.
    function void emit_row(int row);
      int gap;
      row_keys.sort();
      gap = -1;
      for (int i = row_keys.size() / 2; i < row_keys.size(); i++)
        if (i > 0 && row_keys[i] / bin_limit >= row_keys[i - 1] / bin_limit + 2) begin
          gap = i;
          break;
        end
      if (gap < 0)
        gap = row_keys.size();
      foreach (row_keys[i]) begin
        int pad, bin;
        pad = row_keys[i] / bin_limit;
        bin = row_keys[i] % bin_limit;
        if (i == gap)
          push_inserts(row, 2);
        push(sample_word(pad, bin, row_map[pad][bin]));
        row_map[pad][bin] = -1;
        if (rand_range(0, 999) < error_percent * 10)
          case (rand_range(0, 2))
            0: push(sample_word(pad, bin > 3 ? bin - rand_range(0, 3) : bin, rand_range(0, 1023)));
            1: push(sample_word(pad > 0 ? pad - 1 : pad, rand_range(0, bin_limit - 1), rand_range(0, 1023)));
            default: push(unknown_word());
          endcase
      end
      if (gap == row_keys.size())
        push_inserts(row, 2);
      push_inserts(row, 1);
      row_keys = {};
    endfunction

    function void push_row(int row, bit special = 1'b0);
      frame_row_index[row] = int'(words_pushed);
      push(row_start_word(row));
      push_inserts(row, 0);
      put_tracks(row);
      if (special && rand_range(0, 99) < 30)
        put_special();
      if (burst[row] > 0)
        put_burst(burst[row], row % 3);
      if (dense[row] > 0)
        put_noise(dense[row]);
      else
        put_noise(noise_tenths / 10 + (rand_range(0, 9) < noise_tenths % 10 ? 1 : 0));
      emit_row(row);
    endfunction

    function void push_frame(int number, int last_row = 63, bit with_end = 1'b1);
      frame_start_index = words_pushed;
      frame_starts.push_back(words_pushed);
      push(frame_start_word(number));
      for (int row = 0; row <= last_row; row++)
        push_row(row);
      frame_end_index = words_pushed;
      if (with_end)
        push(frame_end_word());
      inserts = {};
    endfunction

    function void push_lone_start(int number);
      frame_starts.push_back(words_pushed);
      push(frame_start_word(number));
    endfunction

    // Index of the seed set for the first frame whose start has not been accepted
    function int next_set(longint accepted);
      int started;
      started = 0;
      foreach (frame_starts[i])
        if (frame_starts[i] < accepted)
          started = i + 1;
      return started;
    endfunction

    // SEEDS
    // The set of the current tracks in a random order, with the last flag on the final word. The first
    // tracks can be named twice (a wrong seed first) and slots at or above SLOTS can be added.
    function void push_seeds(int duplicates = 0, int foreign = 0);
      bit [47:0] words [$];
      int order [$];
      words = {};
      order = {};
      foreach (tracks[i])
        order.insert(rand_range(0, order.size()), i);
      foreach (order[k]) begin
        track_t track;
        track = tracks[order[k]];
        if (order[k] < duplicates)
          words.push_back(seed_word(1'b0, track.slot, rand_range(0, 2047), rand_range(0, 16383),
                                    rand_range(-64, 63), rand_range(-512, 511)));
        words.push_back(seed_word(1'b0, track.slot, track.pad0, track.time0, track.pad_step, track.time_step));
      end
      for (int i = 0; i < foreign; i++)
        words.insert(rand_range(0, words.size()), seed_word(1'b0, rand_range(slots, 31), rand_range(0, 2047),
                                                            rand_range(0, 16383), 0, 0));
      if (words.size() == 0)
        words.push_back(seed_word(1'b0, 31, 0, 0, 0, 0));
      words[words.size() - 1][47] = 1'b1;
      set_begin.push_back(all_seeds.size());
      foreach (words[i]) begin
        seeds.push_back(words[i]);
        all_seeds.push_back(words[i]);
      end
    endfunction

    function void push_set(bit [47:0] words [$]);
      set_begin.push_back(all_seeds.size());
      foreach (words[i]) begin
        seeds.push_back(words[i]);
        all_seeds.push_back(words[i]);
      end
    endfunction

    function void restart_seeds(int set);
      seeds = {};
      if (set < set_begin.size())
        for (int i = set_begin[set]; i < all_seeds.size(); i++)
          seeds.push_back(all_seeds[i]);
    endfunction

    // Tracks that stay inside the sector over all row_limit, in pad bands of four when banded
    function void make_tracks(int count, int pad_count, int bin_count, int presence, bit banded);
      int free_slots [$];
      tracks     = {};
      free_slots = {};
      for (int s = 0; s < slots; s++)
        free_slots.insert(rand_range(0, free_slots.size()), s);
      for (int i = 0; i < count; i++) begin
        track_t track;
        int first, last;
        track.slot      = banded ? i : free_slots[i % slots];
        track.pad_count = pad_count;
        track.bin_count = bin_count;
        track.presence  = presence;
        track.saturate  = 0;
        track.amplitude = rand_range(180, 700);
        if (banded) begin
          track.pad0     = (4 * i + 2) * 32;
          track.pad_step = 0;
        end else begin
          track.pad_step = rand_range(-24, 24);
          first = 2 * 32 + (track.pad_step < 0 ? -63 * track.pad_step : 0);
          last  = 61 * 32 - (track.pad_step > 0 ? 63 * track.pad_step : 0);
          track.pad0 = rand_range(first, last);
        end
        track.time_step = rand_range(-5, 5) * 32 + rand_range(-8, 8);
        first = 5 * 32 + (track.time_step < 0 ? -63 * track.time_step : 0);
        last  = 505 * 32 - (track.time_step > 0 ? 63 * track.time_step : 0);
        track.time0 = rand_range(first, last);
        tracks.push_back(track);
      end
    endfunction

    function void random_tracks();
      make_tracks(rand_range(0, 16), 3, 3, rand_range(30, 90), 1'b0);
      foreach (tracks[i]) begin
        int sizes [3];
        sizes = '{1, 3, 5};
        tracks[i].pad_count = rand_range(0, 3) == 0 ? 1 : 3;
        tracks[i].bin_count = sizes[rand_range(0, 2)];
        tracks[i].amplitude = rand_range(40, 1023);
        tracks[i].saturate  = rand_range(0, 9) == 0 ? 1 : 0;
      end
    endfunction

    // CONFIGURATION
    function void push_tables(int gain_low, int gain_high, int drift_low, int drift_high);
      for (int row = 0; row < row_limit; row++)
        for (int pad = 0; pad < pad_limit; pad++)
          push(gain_word(row, pad, rand_range(gain_low, gain_high)));
      for (int bin = 0; bin < bin_limit; bin++)
        push(drift_word(bin, rand_range(drift_low, drift_high)));
    endfunction

    function void push_register_readbacks(bit with_counters = 1'b1);
      for (int address = 0; address < 8; address++)
        if (with_counters || address < 4)
          push(readback_word(0, address));
    endfunction

    function void insert(int row, int where, bit [31:0] word);
      inserts.push_back('{row, where, word});
    endfunction

    // Table entries that the clusters of this row and the next use, then one group of register words
    function void config_group(int row, int kind, ref bit [31:0] words [$]);
      foreach (tracks[i])
        for (int r = row; r <= row + 1 && r < row_limit; r++) begin
          int pad, bin;
          pad = (tracks[i].pad0 + r * tracks[i].pad_step + 16) >>> 5;
          bin = (tracks[i].time0 + r * tracks[i].time_step + 16) >>> 5;
          words.push_back(gain_word(r, pad, rand_range(60, 255)));
          words.push_back(drift_word(bin, rand_range(16000, 65535)));
          words.push_back(readback_word(1, r * 64 + pad));
          words.push_back(readback_word(2, bin));
        end
      case (kind)
        0: begin
          words.push_back(register_word(1, rand_range(4, 40)));
          words.push_back(register_word(2, rand_range(8, 60)));
          words.push_back(readback_word(0, 1));
          words.push_back(readback_word(0, 2));
        end
        1: begin
          words.push_back(register_word(0, rand_range(300, 1500)));
          words.push_back(readback_word(0, 0));
        end
        2: begin
          words.push_back(register_word(0, 64));
          words.push_back(register_word(1, 64));
          words.push_back(register_word(2, 128));
          words.push_back(register_word(6, 3));
          words.push_back(register_word(12, 77));
          words.push_back(register_word(3, 0));
          words.push_back(readback_word(0, 6));
          words.push_back(readback_word(0, 12));
          words.push_back(readback_word(0, 3));
          words.push_back(readback_word(3, rand_range(0, 4095)));
        end
        default: begin
          words.push_back(register_word(0, 16'hc000 | rand_range(20, 200)));
          words.push_back(register_word(1, 16'hff00 | rand_range(30, 90)));
          words.push_back(register_word(2, 16'hfc00 | rand_range(60, 300)));
          words.push_back(readback_word(0, 0));
          words.push_back(readback_word(0, 1));
          words.push_back(readback_word(0, 2));
          words.push_back(register_word(4, 0));
          words.push_back(readback_word(0, 4));
        end
      endcase
    endfunction

    function void add_config_inserts(int row, int where, int kind);
      bit [31:0] words [$];
      words = {};
      config_group(row, kind, words);
      foreach (words[i])
        insert(row, where, words[i]);
    endfunction

    function void push_config(int row, int kind);
      bit [31:0] words [$];
      words = {};
      config_group(row, kind, words);
      foreach (words[i])
        push(words[i]);
    endfunction

    // Rewrites of a few gain entries and of THRESHOLD, each read back
    function void add_queued_block(int row);
      for (int k = 0; k < 10; k++) begin
        insert(row, 0, gain_word(0, k % 4, 10 * k + 7));
        insert(row, 0, readback_word(1, k % 4));
        insert(row, 0, register_word(0, 100 + k));
        insert(row, 0, readback_word(0, 0));
      end
    endfunction

    function void push_checks();
      for (int k = 0; k < 4; k++)
        push(readback_word(1, k));
      push(readback_word(0, 0));
      push(readback_word(0, 3));
    endfunction

    // A frame with random breaks: 1 sample before row 0, 2 frame start twice, 3 row out of order,
    // 4 early frame end, 5 frame end missing
    function void push_random_frame(int kind);
      int cut;
      cut = rand_range(1, 62);
      frame_starts.push_back(words_pushed);
      push(frame_start_word(rand_range(0, 4095)));
      if (kind == 1)
        push(sample_word(rand_range(0, pad_limit - 1), rand_range(0, bin_limit - 1), rand_range(0, 1023)));
      if (kind == 2) begin
        random_tracks();
        push_seeds();
        frame_starts.push_back(words_pushed);
        push(frame_start_word(rand_range(0, 4095)));
      end
      for (int row = 0; row < row_limit; row++) begin
        if (kind == 3 && row == cut)
          push(row_start_word(rand_range(0, 1) ? cut + 1 : cut - 1));
        if (kind == 4 && row == cut)
          push(frame_end_word());
        push_row(row, 1'b1);
      end
      if (kind != 5)
        push(frame_end_word());
    endfunction
  endclass

endpackage
