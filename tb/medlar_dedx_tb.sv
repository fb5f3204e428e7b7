`timescale 1ns / 1ps

// Self-checking top-level testbench of medlar_dedx against the reference model.
module medlar_dedx_tb;
  import dedx_model_pkg::*;
  import dedx_stimulus_pkg::*;

  // CLOCKS AND PORTS
  real  core_period;
  real  core_half;
  real  link_half;
  real  link_phase;
  logic core_clk;
  logic link_clk;
  logic core_rst_n;
  logic link_rst_n;

  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_ready;
  logic        seed_valid;
  logic [47:0] seed_data;
  logic        seed_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  medlar_dedx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .seed_valid (seed_valid),
    .seed_data  (seed_data),
    .seed_ready (seed_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The core sees a link reset through the FIFO's two-flop synchronizer, and seed_ready is a register
  // behind it, so it falls within a few core edges. One edge of margin is added.
  localparam int LINK_SEEN_EDGES = 4;

  // BENCH STATE
  string        test_name;
  int unsigned  seed;
  dedx_scoreboard scoreboard;
  dedx_stimulus stim;
  int           slots;
  bit           checking;            // outputs are judged once a reset has acted
  bit           verbose;
  realtime      watchdog_ns;
  realtime      last_progress;

  int     stream_gap;                // percent of cycles without a new word
  longint words_accepted;
  bit     seed_hold;
  bit     seed_refill;               // keep seed sets offered
  int     seed_gap;
  int     link_low_edges;            // core edges since link_rst_n fell
  longint seeds_accepted;
  bit     set_closed;

  int        ready_mode;             // 0 always, 1 toggling, 2 random, 3 held low
  int        ready_percent;
  longint    results_received;
  bit [31:0] readback_log [$];
  bit        inside_frame;
  bit        result_stalled;
  bit [31:0] stalled_word;
  int        core_resets;
  int        stalled_resets;
  bit        ready_armed;
  int        ready_wait;

  bit     measuring;
  longint measure_from;
  longint measure_to;
  longint valid_cycles;
  longint measured_words;

  // FAILURE
  task automatic fail(string message);
    $display("%0t ERROR: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_model();
    if (scoreboard.failed)
      fail($sformatf("output differs from the model: %s", scoreboard.last_failure));
  endtask

  // CLOCK GENERATION
  realtime core_edge;
  realtime link_edge;

  function automatic bit near_edge();
    realtime core_phase, link_phase_now;
    core_phase     = $realtime - core_edge;
    link_phase_now = $realtime - link_edge;
    return core_phase < 0.003 || core_half - core_phase < 0.003 ||
           link_phase_now < 0.003 || link_half - link_phase_now < 0.003;
  endfunction

  initial begin
    core_clk    = 1'b0;
    link_clk    = 1'b0;
    core_rst_n  = 1'b1;
    link_rst_n  = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 16'd0;
    core_edge   = 0;
    link_edge   = 0;
    core_period = 8.333;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_half  = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    link_half  = 5.0;
    link_phase = real'($urandom_range(3900, 1100)) / 1000.0;
    fork
      forever begin
        #(core_half);
        core_clk  = ~core_clk;
        core_edge = $realtime;
      end
      begin
        #(link_phase);
        forever begin
          link_clk  = ~link_clk;
          link_edge = $realtime;
          #(link_half);
        end
      end
    join_none
  end

  // SAMPLE STREAM DRIVER
  initial begin
    smp_valid = 1'b0;
    smp_data  = 32'd0;
  end

  always @(posedge link_clk) begin
    bit offered;
    offered = smp_valid;
    if (smp_valid && smp_ready) begin
      bit [31:0] word;
      word = stim.stream.pop_front();
      if (word !== smp_data)
        fail("stream driver out of step");
      words_accepted++;
      last_progress = $realtime;
      scoreboard.stream_word(word);
      check_model();
      offered = 1'b0;
      if (words_accepted == measure_from)
        measuring = 1'b1;
      if (words_accepted == measure_to)
        measuring = 1'b0;
    end
    if (measuring) begin
      valid_cycles   += smp_valid;
      measured_words += smp_valid && smp_ready;
    end

    // link side of the reset rules
    if (checking) begin
      if (!core_rst_n || !link_rst_n) begin
        if (smp_ready !== 1'b0)
          fail("smp_ready not low while a reset is asserted");
        ready_armed = 1'b1;
        ready_wait  = 0;
      end else begin
        if ($isunknown(smp_ready))
          fail("smp_ready unknown after reset");
        if (ready_armed) begin
          if (smp_ready)
            ready_armed = 1'b0;
          else if (++ready_wait > 20)
            fail("smp_ready still low 20 link cycles after the resets were released");
        end
      end
    end

    // next word, held until it is taken
    if (offered) begin
      smp_valid <= 1'b1;
      smp_data  <= stim.stream[0];
    end else if (stim.stream.size() > 0 && $urandom_range(99) >= stream_gap) begin
      smp_valid <= 1'b1;
      smp_data  <= stim.stream[0];
    end else begin
      smp_valid <= 1'b0;
      smp_data  <= $urandom();
    end
  end

  // SEED DRIVER AND RESULT MONITOR
  initial begin
    seed_valid = 1'b0;
    seed_data  = 48'd0;
    res_ready  = 1'b0;
  end

  always @(posedge core_clk) begin
    bit offered;
    offered = seed_valid;
    if (checking && !core_rst_n) begin
      set_closed = 1'b0;
      if (seed_ready !== 1'b0 || res_valid !== 1'b0)
        fail("seed_ready or res_valid not low during the core reset");
    end else if (checking) begin
      if ($isunknown(seed_ready) || $isunknown(res_valid))
        fail("seed_ready or res_valid unknown after reset");
      link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
      if (link_low_edges > LINK_SEEN_EDGES && seed_ready)
        fail($sformatf("seed_ready high %0d core edges after link_rst_n fell", link_low_edges));

      // seeds, with seed_ready low in the cycle after a set is closed
      if (set_closed && seed_ready)
        fail("seed_ready high in the cycle after the seed that closed a set");
      set_closed = 1'b0;
      if (seed_valid && seed_ready && !link_rst_n) begin
        if (verbose)
          $display("%t seed %012h taken %0d core edges after link_rst_n fell, and dropped", $realtime, seed_data, link_low_edges);
        offered    = 1'b0;
        set_closed = seed_data[47];
      end else if (seed_valid && seed_ready) begin
        bit [47:0] word;
        word = stim.seeds.pop_front();
        if (word !== seed_data)
          fail("seed driver out of step");
        seeds_accepted++;
        last_progress = $realtime;
        scoreboard.seed_word(word);
        check_model();
        offered    = 1'b0;
        set_closed = word[47];
      end

      // results
      if (result_stalled && stalled_resets == core_resets && (res_valid !== 1'b1 || res_data !== stalled_word))
        fail($sformatf("result word %08h withdrawn or changed before it was taken", stalled_word));
      if (res_valid && res_ready) begin
        bit [31:0] word;
        if ($isunknown(res_data))
          fail("res_data unknown while res_valid is high");
        word = res_data;
        results_received++;
        if (verbose)
          $display("%t result %s", $realtime, describe(word));
        last_progress = $realtime;
        case (word[31:30])
          2'b00: inside_frame = 1'b1;
          2'b01: inside_frame = 1'b0;
          2'b10: begin
            if (inside_frame)
              fail($sformatf("readback %08h sent inside a frame's results", word));
            readback_log.push_back(word);
          end
          default: fail($sformatf("result word %08h of unknown kind", word));
        endcase
        scoreboard.result_word(word);
        check_model();
      end
      result_stalled = res_valid && !res_ready;
      stalled_word   = res_data;
      stalled_resets = core_resets;
    end

    // A word that waits is withdrawn while link_rst_n is low, and the sets start again after it
    if (offered && link_rst_n) begin
      seed_valid <= 1'b1;
      seed_data  <= stim.seeds[0];
    end else if (stim.seeds.size() > 0 && !seed_hold && link_rst_n && $urandom_range(99) >= seed_gap) begin
      seed_valid <= 1'b1;
      seed_data  <= stim.seeds[0];
    end else begin
      seed_valid <= 1'b0;
      seed_data  <= {$urandom(), $urandom()};
    end

    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= !res_ready;
      2: res_ready <= $urandom_range(99) < ready_percent;
      default: res_ready <= 1'b0;
    endcase

    if (seed_refill && stim.seeds.size() < 8)
      stim.push_seeds();
  end

  // RESETS
  // Assertion is placed away from clock edges so that every accepted word is known to come before it.
  task automatic start_reset(bit core, bit link);
    while (near_edge())
      #0.007;
    if (core) begin
      core_rst_n   = 1'b0;
      inside_frame = 1'b0;
      core_resets++;
    end
    if (link)
      link_rst_n = 1'b0;
    checking = 1'b1;
    scoreboard.reset(core || !core_rst_n);
    check_model();

    // Either reset drops every seed set that no frame has taken, so the sets are offered again from
    // that of the first frame whose start the link has not yet taken.
    stim.restart_seeds(stim.next_set(words_accepted));
  endtask

  task automatic pulse_reset(bit core, bit link, real length);
    start_reset(core, link);
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (link)
      link_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(real length, bit with_link = 1'b0);
    start_reset(1'b1, with_link);
    #(length);
    core_rst_n = 1'b1;
    if (with_link)
      link_rst_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_accepted(longint count);
    while (words_accepted < count)
      @(posedge link_clk);
  endtask

  task automatic wait_drained();
    while (stim.stream.size() > 0)
      @(posedge link_clk);
  endtask

  task automatic wait_readbacks(int count);
    while (readback_log.size() < count)
      @(posedge core_clk);
  endtask

  // Until the stream has been refused for the given number of link cycles in a row, or a word count is reached
  task automatic wait_stall(int cycles, longint count = -1);
    int refused;
    refused = 0;
    while (refused < cycles && (count < 0 || words_accepted < count)) begin
      @(posedge link_clk);
      refused = (smp_valid && !smp_ready) ? refused + 1 : 0;
    end
  endtask

  // SLOTS is read back before any seed is sent, since the model needs it.
  task automatic read_slots();
    int first;
    first = readback_log.size();
    stim.push(stim.readback_word(0, 6));
    wait_readbacks(first + 1);
    slots = readback_log[first][4:0];
    if (slots < 12 || slots > 24)
      fail($sformatf("SLOTS reads %0d, outside 12 to 24", slots));
    $display("SLOTS reads %0d", slots);
    stim.slots = slots;
    scoreboard.set_slots(slots);
  endtask

  // The resets are pulsed twice at power-up. A simulator that starts from zeros sees no edge on a
  // synchronized reset that is already low, so registers behind a closed clock gate are reset only by
  // the second pulse.
  task automatic power_up(real length);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #($urandom_range(100, 60));
    pulse_reset(1'b1, 1'b1, length);
    read_slots();
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns   = 3_000_000;
    last_progress = 0;
    forever begin
      #10000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: %s still running", test_name));
      if ($realtime - last_progress > 200_000)
        fail($sformatf("watchdog: no transfer on any port for 200 us, %0d stream words and %0d seeds left",
                       stim.stream.size(), stim.seeds.size()));
    end
  end

  // END OF A RUN
  task automatic finish_run();
    longint seen;
    int idle;
    wait_drained();
    ready_mode  = 0;
    seed_refill = 1'b0;
    scoreboard.commit();
    check_model();
    idle = 0;
    seen = results_received;
    while (idle < 40) begin
      wait_core(500);
      if (results_received != seen) begin
        seen = results_received;
        idle = 0;
      end else begin
        idle++;
        if (idle >= 2 && scoreboard.complete())
          break;
      end
    end
    wait_core(500);
    if (!scoreboard.complete())
      fail($sformatf("results incomplete: %s", scoreboard.last_failure));
    $display("%0t %s: %0d stream words, %0d seeds, %0d result words with %0d readbacks, %0d resets, %0d readings left",
             $realtime, test_name, words_accepted, seeds_accepted, results_received, readback_log.size(),
             scoreboard.forks, scoreboard.hypotheses.size());
    $display("BENCH PASS");
    $finish;
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int first;
    power_up($urandom_range(100, 60));
    stim.push_tables(112, 144, 30000, 35000);
    stim.push_register_readbacks();
    stim.push(stim.register_word(4, 0));

    stim.noise_tenths = 24;
    stim.noise_low    = 4;
    stim.noise_high   = 120;
    for (int frame = 0; frame < 3; frame++) begin
      stim.make_tracks(16, 3, 5, 100, 1'b1);
      stim.push_seeds();
      stim.push_frame(frame + 1);
      if (frame == 0)
        measure_from = stim.frame_start_index + 1;
    end
    measure_to = stim.frame_end_index + 1;
    first = readback_log.size() + 8;
    stim.push(stim.readback_word(0, 4));
    stim.push(stim.readback_word(0, 5));
    stim.push(stim.readback_word(0, 3));

    wait_drained();
    wait_readbacks(first + 3);
    begin
      real rate, interval;
      int clusters, busy;
      clusters = readback_log[first][15:0];
      busy     = readback_log[first + 1][15:0];
      rate     = real'(measured_words) / real'(valid_cycles);
      interval = clusters == 0 ? 0.0 : real'(busy) / real'(clusters);
      $display("workload: %0d words in %0d link cycles with smp_valid high, %0d clusters in %0d busy cycles",
               measured_words, valid_cycles, clusters, busy);
      $display("FIGURE sample_rate %0.4f", rate);
      $display("FIGURE cluster_interval %0.4f", interval);
      if (rate < 0.99)
        $display("workload: sample_rate below its target of 0.99");
      if (interval > 2.0)
        $display("workload: cluster_interval above its target of 2.0");
    end
  endtask

  // EACH RESET IN MID-TRAFFIC
  task automatic test_resets();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 5;
    stim.noise_low    = 10;
    stim.noise_high   = 300;
    for (int frame = 0; frame < 10; frame++) begin
      stim.make_tracks(3, 3, 3, 70, 1'b0);
      stim.push_seeds();
      stim.push_register_readbacks(1'b0);
      stim.push(stim.register_word(0, stim.rand_range(50, 80)));
      stim.push(stim.register_word(1, stim.rand_range(50, 90)));
      stim.push(stim.register_word(2, stim.rand_range(100, 160)));
      stim.push(stim.readback_word(1, stim.rand_range(0, 4095)));
      stim.push_frame(frame);
    end
    stim.push_register_readbacks(1'b0);
    seed_refill = 1'b1;

    for (int step = 0; step < 5; step++) begin
      int frame;
      frame = 1 + 2 * step;
      if (step == 3) begin
        wait_accepted(stim.frame_starts[frame - 1] + 40);
        ready_mode = 3;
      end
      if (step == 4)
        wait_accepted(stim.frame_starts[frame] + stim.rand_range(1, 12));
      else if (step == 3)
        wait_stall(2000, stim.frame_starts[frame] + stim.rand_range(300, 900));
      else
        wait_accepted(stim.frame_starts[frame] + stim.rand_range(300, 900));
      #($urandom_range(9, 1));
      case (step)
        0: begin
          $display("%0t core reset alone in mid-frame", $realtime);
          core_reset_pulse(stim.rand_range(40, 70));
        end
        1: begin
          $display("%0t link reset alone in mid-frame", $realtime);
          pulse_reset(1'b0, 1'b1, stim.rand_range(40, 70));
        end
        2: begin
          $display("%0t both resets in mid-frame", $realtime);
          core_reset_pulse(stim.rand_range(40, 70), 1'b1);
        end
        3: begin
          $display("%0t core reset with results held back", $realtime);
          start_reset(1'b1, 1'b0);
          ready_mode = 0;
          #40;
          core_rst_n = 1'b1;
        end
        default: begin
          $display("%0t link reset just after a frame start", $realtime);
          pulse_reset(1'b0, 1'b1, 40.0);
        end
      endcase
    end
  endtask

  // MINIMUM RESETS SWEPT OVER A TRANSFER
  task automatic test_reset_min();
    int previous;
    power_up(40.0);
    stim.push_tables(110, 146, 28000, 37000);
    stim.noise_tenths = 3;
    stim.noise_low    = 20;
    stim.noise_high   = 200;
    stim.make_tracks(1, 3, 3, 30, 1'b0);
    seed_refill = 1'b1;
    previous = 0;
    for (int i = 0; i < 30; i++) begin
      int entry, first;
      longint trigger;

      // readbacks that tell which of the words before the last reset acted
      first = readback_log.size();
      stim.push(stim.readback_word(1, previous));
      stim.push(stim.readback_word(0, 0));
      stim.push(stim.readback_word(0, 3));
      stim.push_frame(i);

      entry   = (i * 37 + 5) % 4096;
      trigger = stim.words_pushed;
      stim.push(stim.gain_word(entry / 64, entry % 64, stim.rand_range(0, 255)));
      stim.push(stim.readback_word(1, entry));
      stim.push(stim.register_word(0, 40 + i));
      stim.push(stim.readback_word(0, 0));
      stim.push(stim.unknown_word());
      stim.push(stim.readback_word(0, 3));
      wait_readbacks(first + 3);
      wait_accepted(trigger + 1);
      #(0.37 + i * 1.31);
      case (i % 3)
        0: pulse_reset(1'b0, 1'b1, 40.0);
        1: pulse_reset(1'b1, 1'b0, 40.0);
        default: pulse_reset(1'b1, 1'b1, 40.0);
      endcase
      previous = entry;
    end
    stim.push(stim.readback_word(1, previous));
    stim.push(stim.readback_word(0, 0));
    stim.push(stim.readback_word(0, 3));
  endtask

  // CONFIGURATION DURING TRAFFIC
  task automatic test_config();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 10;
    stim.noise_low    = 10;
    stim.noise_high   = 200;
    for (int frame = 0; frame < 5; frame++) begin
      stim.make_tracks(4, 3, 3, 85, 1'b0);
      stim.push_seeds();

      // one group ahead of the frame acts on all of it, and the groups inside it are refused
      if (frame > 0) begin
        stim.push_config(stim.rand_range(0, 62), frame - 1);
        for (int k = 0; k < 4; k++)
          stim.add_config_inserts(6 + 14 * k + stim.rand_range(0, 3), frame < 4 ? frame - 1 : stim.rand_range(0, 2), k);
      end
      stim.push_frame(frame);

      // words right after the frame end must not reach its last row
      stim.push(stim.register_word(1, 0));
      stim.push(stim.register_word(2, 0));
      stim.push(stim.register_word(0, 9000));
      foreach (stim.tracks[i]) begin
        int pad, bin;
        pad = (stim.tracks[i].pad0 + 63 * stim.tracks[i].pad_step + 16) >>> 5;
        bin = (stim.tracks[i].time0 + 63 * stim.tracks[i].time_step + 16) >>> 5;
        stim.push(stim.gain_word(63, pad, stim.rand_range(0, 255)));
        stim.push(stim.drift_word(bin, stim.rand_range(0, 65535)));
        stim.push(stim.readback_word(1, 63 * 64 + pad));
        stim.push(stim.readback_word(2, bin));
      end
      stim.push_register_readbacks();
      stim.push(stim.register_word(0, 64));
      stim.push(stim.register_word(1, 64));
      stim.push(stim.register_word(2, 128));
      stim.push(stim.readback_word(1, stim.rand_range(0, 4095)));
      stim.push(stim.readback_word(2, stim.rand_range(0, 511)));
      stim.push(stim.readback_word(3, stim.rand_range(0, 4095)));
    end

    // clusters in the last row alone, so that writes right after the frame end meet them deep in association
    stim.track_first_row = 63;
    stim.noise_tenths    = 0;
    for (int frame = 5; frame < 29; frame++) begin
      int sizes [3];
      sizes = '{1, 3, 5};
      stim.make_tracks(stim.rand_range(1, 4), stim.rand_range(0, 1) ? 3 : 1, sizes[stim.rand_range(0, 2)], 100, 1'b0);
      stim.push_seeds();
      stim.dense[63] = frame % 3 == 0 ? stim.rand_range(1, 5) : 0;
      stim.push_frame(frame);
      stim.push(stim.register_word(1, 0));
      stim.push(stim.register_word(2, 0));
      stim.push(stim.register_word(0, 16383));
      foreach (stim.tracks[i]) begin
        int pad, bin;
        pad = (stim.tracks[i].pad0 + 63 * stim.tracks[i].pad_step + 16) >>> 5;
        bin = (stim.tracks[i].time0 + 63 * stim.tracks[i].time_step + 16) >>> 5;
        stim.push(stim.gain_word(63, pad, stim.rand_range(0, 255)));
        stim.push(stim.drift_word(bin, stim.rand_range(0, 65535)));
      end
      stim.push_register_readbacks(1'b0);
      stim.push(stim.register_word(0, 64));
      stim.push(stim.register_word(1, 64));
      stim.push(stim.register_word(2, 128));
    end

    // time steps of either parity under a tight time window
    stim.track_first_row = 0;
    stim.dense[63] = 0;
    stim.push(stim.register_word(2, 16));
    for (int parity = 0; parity < 2; parity++)
      push_step_frame(29 + parity, parity);
    stim.push(stim.register_word(2, 128));
    for (int parity = 0; parity < 2; parity++)
      check_step_frame(29 + parity);
  endtask

  // Every track has one sample a row at its rounded prediction, so its time position is within 16 of the
  // exact one and a TIME_WINDOW of 16 gives it all 64 clusters. A step that is off by one unit moves the
  // prediction by at least 17 from row 33 on, and the track loses clusters.
  int step_frame_steps [2][16];

  function automatic void push_step_frame(int number, int parity);
    int most;
    most = slots < 16 ? slots : 16;
    stim.make_tracks(most, 1, 1, 100, 1'b1);
    foreach (stim.tracks[i]) begin
      int first, last;
      stim.tracks[i].time_step = 2 * stim.rand_range(-80, 80) + parity;
      first = 5 * 32 + (stim.tracks[i].time_step < 0 ? -63 * stim.tracks[i].time_step : 0);
      last  = 505 * 32 - (stim.tracks[i].time_step > 0 ? 63 * stim.tracks[i].time_step : 0);
      stim.tracks[i].time0 = stim.rand_range(first, last);
      step_frame_steps[parity][i] = stim.tracks[i].time_step;
    end
    stim.push_seeds();
    stim.push_frame(number);
  endfunction

  task automatic check_step_frame(int number);
    int most, index;
    most = slots < 16 ? slots : 16;
    await_trailer(number, 0, index);
    if (index < most || scoreboard.seen_frames[index][29])
      fail($sformatf("frame %0d reports no track results: %s", number, describe(scoreboard.seen_frames[index])));
    for (int slot = 0; slot < most; slot++) begin
      bit [31:0] word;
      word = scoreboard.seen_frames[index - most + slot];
      if (word[31:18] != {2'b00, slot[4:0], 7'd64})
        fail($sformatf("frame %0d reports %s, where a track of time step %0d in slot %0d has 64 clusters",
                       number, describe(word), step_frame_steps[number - 29][slot], slot));
    end
    $display("%0t frame %0d: 64 clusters on each of slots 0 to %0d", $realtime, number, most - 1);
  endtask

  // FIFO CONTENTS AND STAGGERED RESETS
  task automatic test_fifo();
    int frame;
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 5;
    stim.noise_low    = 10;
    stim.noise_high   = 300;
    stim.make_tracks(2, 3, 3, 100, 1'b0);
    stim.push_seeds();
    stim.push_frame(0);
    wait_drained();

    // configuration words refused inside a frame that waits for its seed set
    frame = 1;
    for (int variant = 0; variant < 2; variant++) begin
      seed_hold = 1'b1;
      stim.push_seeds();
      stim.add_queued_block(1);
      stim.push_frame(frame++);
      wait_stall(60);
      $display("%0t %s reset with the stream stalled", $realtime, variant == 0 ? "link" : "core");
      if (variant == 0)
        pulse_reset(1'b0, 1'b1, 40.0 + stim.rand_range(0, 20));
      else
        core_reset_pulse(40.0 + stim.rand_range(0, 20));
      seed_hold = 1'b0;
      stim.push_checks();
      stim.push_seeds();
      stim.push_frame(frame++);
      wait_drained();
    end

    // staggered resets, each asserted shortly after the other is released
    for (int variant = 0; variant < 4; variant++) begin
      stim.push_seeds();
      stim.push_frame(frame++);
      wait_accepted(stim.frame_starts[frame - 1] + stim.rand_range(200, 600));
      #($urandom_range(9, 1));
      $display("%0t staggered resets, variant %0d", $realtime, variant);
      if (variant % 2 == 0) begin
        pulse_reset(1'b0, 1'b1, 40.0);
        #(core_half * 2.0 * (variant == 0 ? 1.3 : 2.6));
        core_reset_pulse(40.0);
      end else begin
        core_reset_pulse(40.0);
        #(core_half * 2.0 * (variant == 1 ? 1.3 : 2.6));
        pulse_reset(1'b0, 1'b1, 40.0);
      end
      stim.push_checks();
      stim.push_seeds();
      stim.push_frame(frame++);
      wait_drained();
    end
  endtask

  // BREAK RIGHT BEHIND A ROW START
  // Row start 3 closes row 2, so the break drops only the open row 3, and PERF_CLUSTERS counts the six
  // isolated peaks of each of rows 0 to 2 whatever the gap in front of the break. Kinds: 0 early frame end,
  // 1 row start out of order, 2 frame start in place of the frame end, whose frame has empty rows.
  task automatic break_behind_row_start(int number, int gap, int kind);
    string names [3];
    int first, found;
    names = '{"early frame end", "row start out of order", "frame start"};
    stim.push(stim.register_word(4, 0));
    stim.make_tracks(2, 1, 3, 50, 1'b0);
    stim.push_seeds();
    stim.push_lone_start(number);
    for (int row = 0; row < 3; row++) begin
      stim.push(stim.row_start_word(row));
      for (int k = 0; k < 6; k++)
        stim.push(stim.sample_word(2 + 8 * k, 100 + 4 * row, 300 + k));
    end
    stim.push(stim.row_start_word(3));
    if (gap > 0) begin
      wait_drained();
      repeat (gap) @(posedge link_clk);
    end
    case (kind)
      0: stim.push(stim.frame_end_word());
      1: stim.push(stim.row_start_word(5));
      default: begin
        stim.push_seeds();
        stim.push_lone_start(number + 1);
        for (int row = 0; row < 64; row++)
          stim.push(stim.row_start_word(row));
        stim.push(stim.frame_end_word());
      end
    endcase
    first = readback_log.size();
    stim.push(stim.readback_word(0, 4));
    stim.push(stim.readback_word(0, 5));

    // a whole frame behind it
    stim.make_tracks(2, 1, 3, 50, 1'b0);
    stim.push_seeds();
    stim.push_frame(number + 2);

    found = -1;
    while (found < 0) begin
      for (int i = first; i < readback_log.size() && found < 0; i++)
        if (readback_log[i][29:16] == 14'd4)
          found = i;
      if (found < 0)
        @(posedge core_clk);
    end
    if (readback_log[found][15:0] != 16'd18)
      fail($sformatf("PERF_CLUSTERS reads %0d after a break by %s %0d link cycles behind row start 3, where rows 0 to 2 hold 18 clusters",
                     readback_log[found][15:0], names[kind], gap));
    $display("%0t break by %s %0d link cycles behind row start 3: PERF_CLUSTERS reads 18", $realtime, names[kind], gap);
  endtask

  // FRAME BREAKS
  task automatic test_abort();
    int row30;
    int gaps [6];
    int number;
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 5;
    stim.noise_low    = 10;
    stim.noise_high   = 300;

    gaps = '{0, 5, 10, 20, 30, 100};
    number = 40;
    stim.push(stim.register_word(0, 1));
    foreach (gaps[g])
      for (int kind = 0; kind < 3; kind++) begin
        break_behind_row_start(number, gaps[g], kind);
        number += 3;
      end
    stim.push(stim.register_word(0, 64));

    for (int frame = 0; frame < 5; frame++) begin
      stim.make_tracks(3, 3, 3, 60, 1'b0);
      stim.push_seeds();
      stim.push_frame(frame);
      if (frame == 1)
        row30 = stim.frame_row_index[30];
    end
    wait_accepted(row30 + stim.rand_range(3, 8));
    $display("%0t link reset at row 30", $realtime);
    pulse_reset(1'b0, 1'b1, stim.rand_range(40, 60));
    stim.push(stim.readback_word(0, 3));

    // frame start twice in a row
    stim.make_tracks(2, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_lone_start(5);
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(6);
    stim.push(stim.readback_word(0, 3));

    // frame end missing
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(7, 63, 1'b0);
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(8);
    stim.push(stim.readback_word(0, 3));

    // frame end before row 63
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(9, 40, 1'b1);

    // row out of order, then the rest of the frame
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(10, 11, 1'b0);
    stim.push(stim.row_start_word(13));
    for (int row = 14; row < 64; row++)
      stim.push_row(row);
    stim.push(stim.frame_end_word());

    // sample before the first row start
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_lone_start(11);
    stim.push(stim.sample_word(5, 100, 300));
    for (int row = 0; row < 64; row++)
      stim.push_row(row);
    stim.push(stim.frame_end_word());
    stim.push(stim.readback_word(0, 3));

    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(12);

    // frame left open, then a link reset
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(13, 63, 1'b0);
    wait_drained();
    wait_core(400);
    $display("%0t link reset with a frame left open", $realtime);
    pulse_reset(1'b0, 1'b1, 40.0);
    stim.push(stim.readback_word(0, 3));
    stim.make_tracks(3, 3, 3, 60, 1'b0);
    stim.push_seeds();
    stim.push_frame(14);
    stim.push(stim.readback_word(0, 3));

    // breaks right after a row of 256 or more isolated peaks, while the finder is still behind
    for (int frame = 15; frame < 30; frame++) begin
      int cut;
      cut = 3 * stim.rand_range(0, 1) + 1;
      stim.make_tracks(3, 3, 3, 60, 1'b0);
      stim.push_seeds();
      stim.burst[cut - 1] = stim.rand_range(1, 3);
      stim.push_frame(frame, cut - 1, 1'b0);
      stim.burst[cut - 1] = 0;
      case (frame % 3)
        0: stim.push(stim.row_start_word(cut + 1));
        1: stim.push(stim.frame_end_word());
        default: begin
          stim.push_seeds();
          stim.push_lone_start(frame + 32);
          stim.push(stim.sample_word(0, 0, 100));
        end
      endcase
    end
    stim.push(stim.readback_word(0, 3));
  endtask

  // SEED SETS ACROSS A LINK RESET
  // Each of the two tracks of a set has one isolated sample a row, on a pad and time bin of its own, so
  // that a frame reports 64 clusters on each of slots 0 and 1 only with its own set.
  function automatic void push_pair_set(int first_pad, int first_bin, int second_pad, int second_bin);
    bit [47:0] words [$];
    words = {stim.seed_word(1'b0, 0, 32 * first_pad, 32 * first_bin, 0, 0),
             stim.seed_word(1'b1, 1, 32 * second_pad, 32 * second_bin, 0, 0)};
    stim.push_set(words);
  endfunction

  function automatic void push_pair_frame(int number, int first_pad, int first_bin, int second_pad,
                                          int second_bin, int value, int last_row = 63);
    stim.push_lone_start(number);
    for (int row = 0; row <= last_row; row++) begin
      stim.push(stim.row_start_word(row));
      stim.push(stim.sample_word(first_pad, first_bin, value));
      stim.push(stim.sample_word(second_pad, second_bin, value));
    end
    if (last_row == 63)
      stim.push(stim.frame_end_word());
  endfunction

  task automatic await_trailer(int number, int from, output int index);
    index = -1;
    while (index < 0) begin
      for (int i = from; i < scoreboard.seen_frames.size() && index < 0; i++)
        if (scoreboard.seen_frames[i][31:30] == 2'b01 && scoreboard.seen_frames[i][4:0] == number[4:0])
          index = i;
      if (index < 0)
        @(posedge core_clk);
    end
  endtask

  task automatic check_pair_frame(int number, int from);
    int index;
    await_trailer(number, from, index);
    if (index < from + 2 || scoreboard.seen_frames[index][29])
      fail($sformatf("frame %0d reports no track results: %s", number, describe(scoreboard.seen_frames[index])));
    else if (scoreboard.seen_frames[index - 2][31:18] != {2'b00, 5'd0, 7'd64} ||
             scoreboard.seen_frames[index - 1][31:18] != {2'b00, 5'd1, 7'd64})
      fail($sformatf("frame %0d reports %s and %s, where its own set gives 64 clusters on each of slots 0 and 1",
                     number, describe(scoreboard.seen_frames[index - 2]), describe(scoreboard.seen_frames[index - 1])));
    else
      $display("%0t frame %0d took its own set: 64 clusters on slots 0 and 1", $realtime, number);
  endtask

  // Frame number has set A and frame number + 1 set B, and the link reset comes while frame number holds
  // the following. 0: its start waits in the FIFO behind readbacks that the held result port backs up,
  // with A closed and B waiting. 1: it has taken A, and B is partly loaded, with its last word offered
  // right after the first is taken. 2: its start has acted alone, with A closed and B waiting. 3: it has
  // taken A, and B is closed. Its other words are withdrawn.
  task automatic sets_across_link_reset(int variant, int number);
    longint seeds_before;
    int from;
    seeds_before = seeds_accepted;
    from = scoreboard.seen_frames.size();
    push_pair_set(5, 50, 15, 60);
    push_pair_set(40, 300, 50, 310);
    if (variant == 0) begin
      ready_mode = 3;
      for (int k = 0; k < 8; k++)
        stim.push(stim.readback_word(0, k % 3));
    end
    push_pair_frame(number, 5, 50, 15, 60, 200, variant == 0 ? 63 : variant == 2 ? -1 : 5);

    case (variant)
      0: begin
        while (seeds_accepted < seeds_before + 2)
          @(posedge core_clk);
        wait_core(2000);
      end
      1: begin
        while (seeds_accepted < seeds_before + 3) begin
          @(posedge core_clk);
          #0.1;
        end
      end
      3: begin
        while (seeds_accepted < seeds_before + 4)
          @(posedge core_clk);
        wait_drained();
        wait_core(200);
      end
      default: begin
        while (seeds_accepted < seeds_before + 2)
          @(posedge core_clk);
        wait_drained();
        wait_core(300);
      end
    endcase
    $display("%0t link reset, sets variant %0d: %0d seeds of sets A and B taken, %0d words of frame %0d withdrawn",
             $realtime, variant, seeds_accepted - seeds_before, stim.stream.size(), number);
    start_reset(1'b0, 1'b1);
    stim.withdraw();
    push_pair_frame(number + 1, 40, 300, 50, 310, 300);

    // counters that tell which of the words before the reset acted
    stim.push(stim.readback_word(0, 3));
    stim.push(stim.readback_word(0, 4));
    #40;
    link_rst_n = 1'b1;
    ready_mode = 0;
    check_pair_frame(number + 1, from);
  endtask

  // SEED SETS
  task automatic test_seeds();
    int most;
    int pads [4];
    int time_bins [4];
    int first;
    power_up($urandom_range(100, 60));

    // sets across a link reset, on exact table entries
    pads = '{5, 15, 40, 50};
    time_bins = '{50, 60, 300, 310};
    for (int row = 0; row < 64; row++)
      foreach (pads[i])
        stim.push(stim.gain_word(row, pads[i], 128));
    foreach (time_bins[i])
      stim.push(stim.drift_word(time_bins[i], 32768));
    stim.push(stim.register_word(0, 1));
    stim.push(stim.register_word(1, 16));
    stim.push(stim.register_word(2, 16));
    wait_drained();
    for (int variant = 0; variant < 4; variant++)
      sets_across_link_reset(variant, 7 + 10 * variant);
    first = scoreboard.seen_frames.size();
    push_pair_set(5, 50, 15, 60);
    push_pair_frame(9, 5, 50, 15, 60, 200);
    check_pair_frame(9, first);
    stim.push(stim.register_word(0, 64));
    stim.push(stim.register_word(1, 64));
    stim.push(stim.register_word(2, 128));

    first = stim.frame_starts.size();
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 3;
    stim.noise_low    = 10;
    stim.noise_high   = 300;
    most = slots < 16 ? slots : 16;
    seed_gap = 97;
    for (int frame = 0; frame < 12; frame++) begin
      case (frame)
        0, 2, 9: stim.make_tracks(10, 1, 3, 45, 1'b0);
        4:       stim.make_tracks(0, 1, 3, 45, 1'b0);
        default: stim.make_tracks(most, 1, 3, 35, 1'b0);
      endcase
      if (frame == 1 || frame == 3)
        for (int i = 0; i < most; i += 5)
          stim.tracks[i].presence = 0;
      if (frame == 2)
        stim.push_seeds(3, 2);
      else if (frame == 5)
        stim.push_seeds(0, 3);
      else
        stim.push_seeds();
      if (frame == 5)
        stim.push_lone_start(5);
      else
        stim.push_frame(frame);
    end

    wait_accepted(stim.frame_starts[first + 7] + stim.rand_range(200, 500));
    $display("%0t core reset in frame 7", $realtime);
    core_reset_pulse(stim.rand_range(40, 60));
    wait_accepted(stim.frame_starts[first + 9] + stim.rand_range(200, 500));
    $display("%0t link reset in frame 9", $realtime);
    pulse_reset(1'b0, 1'b1, stim.rand_range(40, 60));
  endtask

  // SATURATION
  task automatic test_saturation();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    for (int row = 20; row < 30; row++)
      for (int pad = 0; pad < 64; pad += 1)
        stim.push(stim.gain_word(row, pad, 255));
    for (int bin = 200; bin < 300; bin++)
      stim.push(stim.drift_word(bin, 65535));
    stim.noise_tenths = 3;
    stim.noise_low    = 10;
    stim.noise_high   = 300;
    for (int frame = 0; frame < 3; frame++) begin
      stim.make_tracks(16, 3, 3, frame == 1 ? 45 : 30, 1'b1);
      foreach (stim.tracks[i]) begin
        int kinds [4];
        kinds = '{0, 1, 3, 9};
        stim.tracks[i].saturate  = frame == 1 ? 1 : kinds[i % 4];
        stim.tracks[i].amplitude = stim.rand_range(300, 1023);
        if (frame == 2) begin
          stim.tracks[i].time0     = stim.rand_range(180, 320) * 32;
          stim.tracks[i].time_step = stim.rand_range(-4, 4);
        end
      end
      stim.push_seeds();
      stim.push_frame(frame);
    end
  endtask

  // BACKLOG IN BOTH ROW BUFFERS
  task automatic test_backlog();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.push(stim.register_word(4, 0));
    stim.noise_low  = 70;
    stim.noise_high = 900;
    for (int frame = 0; frame < 6; frame++) begin
      for (int row = 0; row < 64; row++)
        stim.dense[row] = (frame < 2 || frame == 4) && row >= 10 && row < 18 ? 220 : 0;
      stim.make_tracks(frame == 2 ? 5 : 4, 3, 3, frame == 2 ? 0 : 70, 1'b0);
      stim.push_seeds();
      stim.push_frame(frame);
    end
    stim.push(stim.readback_word(0, 4));
    stim.push(stim.readback_word(0, 5));

    wait_accepted(stim.frame_starts[1] + 10);
    $display("%0t results held back", $realtime);
    ready_mode = 3;
    wait_stall(3000, stim.frame_starts[4] + 10);
    wait_core(stim.rand_range(2000, 4000));
    $display("%0t results released", $realtime);
    ready_mode = 0;
  endtask

  // RESULT PORT BACK-PRESSURE
  task automatic test_ready();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 3;
    stim.noise_low    = 10;
    stim.noise_high   = 300;
    for (int frame = 0; frame < 6; frame++) begin
      stim.make_tracks(16, 1, 3, 30, 1'b1);
      stim.push_seeds();
      stim.insert(20, 0, stim.readback_word(0, 0));
      stim.insert(40, 0, stim.readback_word(1, stim.rand_range(0, 4095)));
      stim.insert(63, 1, stim.readback_word(2, stim.rand_range(0, 511)));
      stim.push_frame(frame);
      stim.push(stim.readback_word(0, 6));
      stim.push(stim.readback_word(3, frame));
    end
    ready_mode = 1;
    wait_accepted(stim.frame_starts[3]);
    ready_mode = 2;
    for (int step = 0; step < 3; step++) begin
      ready_percent = step == 0 ? 30 : step == 1 ? 60 : 90;
      if (step < 2)
        wait_accepted(stim.frame_starts[4 + step]);
    end
    wait_drained();
    wait_core(3000);
  endtask

  // ROW OVERFLOW
  task automatic test_overflow();
    power_up($urandom_range(100, 60));
    stim.push_tables(100, 156, 26000, 39000);
    stim.push(stim.register_word(4, 0));
    stim.noise_low  = 64;
    stim.noise_high = 900;
    for (int frame = 0; frame < 4; frame++) begin
      for (int row = 0; row < 64; row++) begin
        stim.dense[row] = 0;
        stim.burst[row] = 0;
      end
      if (frame == 3) begin
        for (int row = 20; row < 32; row++)
          stim.burst[row] = row % 3 == 0 ? 1 : stim.rand_range(2, 6);
      end else if (frame == 0) begin
        stim.dense[5] = 300;
        stim.dense[6] = 256;
        stim.dense[7] = 257;
        stim.dense[8] = 255;
      end else if (frame == 1) begin
        for (int row = 10; row < 16; row++)
          stim.dense[row] = 300;
      end
      stim.make_tracks(frame >= 2 ? 6 : 4, 3, 3, frame >= 2 ? 60 : 0, 1'b0);
      stim.push_seeds();
      stim.push_frame(frame);
      stim.push(stim.readback_word(0, 4));
    end
    stim.push(stim.readback_word(0, 5));
  endtask

  // RANDOM STREAMS WITH ERRORS
  task automatic test_random();
    stim.scramble  = 1'b1;
    stream_gap     = 15;
    seed_gap       = 50;
    ready_mode     = 2;
    ready_percent  = 70;
    power_up($urandom_range(100, 60));
    stim.push_tables(0, 255, 0, 65535);
    stim.error_percent = 2;
    stim.noise_tenths  = 20;
    stim.noise_low     = 1;
    stim.noise_high    = 1023;
    for (int frame = 0; frame < 7; frame++) begin
      case (stim.rand_range(0, 3))
        0: stim.push(stim.register_word(0, stim.rand_range(0, 100)));
        1: stim.push(stim.register_word(0, stim.rand_range(0, 3000)));
        default: stim.push(stim.register_word(0, 64));
      endcase
      stim.push(stim.register_word(1, stim.rand_range(0, 3) == 0 ? stim.rand_range(0, 65535) : stim.rand_range(30, 100)));
      stim.push(stim.register_word(2, stim.rand_range(0, 3) == 0 ? stim.rand_range(0, 65535) : stim.rand_range(60, 300)));
      stim.push(stim.register_word(stim.rand_range(6, 15), stim.rand_range(0, 65535)));
      if (stim.rand_range(0, 3) == 0)
        stim.push(stim.register_word(3, stim.rand_range(0, 65535)));
      stim.push_register_readbacks();
      stim.push(stim.readback_word(0, stim.rand_range(8, 15)));
      stim.push(stim.readback_word(1, stim.rand_range(0, 4095)));
      stim.push(stim.readback_word(2, stim.rand_range(0, 511)));
      stim.push(stim.readback_word(3, stim.rand_range(0, 4095)));
      stim.push(stim.unknown_word());
      stim.random_tracks();
      stim.push_seeds(stim.rand_range(0, 2), stim.rand_range(0, 2));
      stim.push_random_frame(frame == 0 ? 0 : stim.rand_range(0, 8));
      stim.push(stim.readback_word(0, 3));
    end
  endtask

  // RUN
  initial begin
    stim           = new();
    scoreboard     = new(0);
    slots          = 0;
    checking       = 1'b0;
    stream_gap     = 0;
    words_accepted = 0;
    seed_hold      = 1'b0;
    seed_refill    = 1'b0;
    seed_gap       = 0;
    link_low_edges = 0;
    seeds_accepted = 0;
    set_closed     = 1'b0;
    ready_mode     = 0;
    ready_percent  = 100;
    results_received = 0;
    readback_log   = {};
    inside_frame   = 1'b0;
    result_stalled = 1'b0;
    stalled_word   = 32'd0;
    core_resets    = 0;
    stalled_resets = 0;
    ready_armed    = 1'b0;
    ready_wait     = 0;
    measuring      = 1'b0;
    measure_from   = -1;
    measure_to     = -1;
    valid_cycles   = 0;
    measured_words = 0;
    $timeformat(-9, 1, " ns", 12);
    #0.5;

    case (test_name)
      "workload":   test_workload();
      "resets":     test_resets();
      "reset_min":  test_reset_min();
      "config":     test_config();
      "fifo":       test_fifo();
      "abort":      test_abort();
      "seeds":      test_seeds();
      "saturation": test_saturation();
      "backlog":    test_backlog();
      "ready":      test_ready();
      "overflow":   test_overflow();
      "random":     test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
