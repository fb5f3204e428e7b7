`timescale 1ns / 1ps

// Directed testbench of medlar_dedx_f133 for the finder's next-visit search, the drain before configuration words, aborts and result reads.
module f133_survivors_tb;
  import dedx_model_pkg::*;
  import dedx_stimulus_pkg::*;

  // CLOCKS AND PORTS
  real  core_period;
  real  core_half;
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
  logic [15:0] scan_out;

  medlar_dedx_f133 dut (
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  string          test_name;
  int unsigned    seed;
  dedx_scoreboard scoreboard;
  dedx_stimulus   stim;
  bit             checking;
  bit             verbose;
  realtime        last_progress;
  longint         core_cycles;
  longint         words_accepted;
  longint         seeds_accepted;
  longint         results_received;
  bit             seed_hold;
  int             ready_percent;     // chance of res_ready in each cycle
  int             stream_gap;        // chance of no new stream word in a link cycle
  bit [31:0]      link_pace;
  bit [31:0]      core_pace;

  // The drivers draw from generators of their own, so that the words that the
  // tests draw do not depend on the DUT's timing.
  function automatic int percent(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 100);
  endfunction
  bit [31:0]      readback_log [$];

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
  initial begin
    core_clk    = 1'b0;
    link_clk    = 1'b0;
    core_rst_n  = 1'b1;
    link_rst_n  = 1'b1;
    core_period = 7.5;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "search";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    link_pace = 32'h9e37_79b9 ^ seed;
    core_pace = 32'h85eb_ca6b ^ seed;
    core_half  = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    link_phase = real'($urandom_range(3900, 1100)) / 1000.0;
    fork
      forever begin
        #(core_half);
        core_clk = ~core_clk;
      end
      begin
        #(link_phase);
        forever begin
          link_clk = ~link_clk;
          #5.0;
        end
      end
    join_none
  end

  // SAMPLE STREAM
  initial begin
    smp_valid = 1'b0;
    smp_data  = 32'd0;
  end

  always @(posedge link_clk) begin
    bit offered;
    offered = smp_valid;
    if (checking && core_rst_n && link_rst_n && $isunknown(smp_ready))
      fail("smp_ready unknown after reset");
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
    end
    if (!offered) begin
      if (stim.stream.size() > 0 && percent(link_pace) >= stream_gap) begin
        smp_valid <= 1'b1;
        smp_data  <= stim.stream[0];
      end else begin
        smp_valid <= 1'b0;
      end
    end
  end

  // SEEDS AND RESULTS
  initial begin
    seed_valid = 1'b0;
    seed_data  = 48'd0;
    res_ready  = 1'b0;
  end

  always @(posedge core_clk) begin
    bit offered;
    offered = seed_valid;
    core_cycles++;
    if (checking && core_rst_n) begin
      if ($isunknown(seed_ready) || $isunknown(res_valid))
        fail("seed_ready or res_valid unknown after reset");
      if (seed_valid && seed_ready) begin
        bit [47:0] word;
        word = stim.seeds.pop_front();
        if (word !== seed_data)
          fail("seed driver out of step");
        seeds_accepted++;
        last_progress = $realtime;
        scoreboard.seed_word(word);
        check_model();
        offered = 1'b0;
      end
      if (res_valid && res_ready) begin
        bit [31:0] word;
        if ($isunknown(res_data))
          fail("res_data unknown while res_valid is high");
        word = res_data;
        results_received++;
        last_progress = $realtime;
        if (verbose)
          $display("%0t cycle %0d result %s", $realtime, core_cycles, describe(word));
        if (word[31:30] == 2'b10)
          readback_log.push_back(word);
        scoreboard.result_word(word);
        check_model();
      end
    end

    if (!offered) begin
      if (stim.seeds.size() > 0 && !seed_hold) begin
        seed_valid <= 1'b1;
        seed_data  <= stim.seeds[0];
      end else begin
        seed_valid <= 1'b0;
      end
    end
    res_ready <= percent(core_pace) < ready_percent;
  end

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    while (stim.stream.size() > 0)
      @(posedge link_clk);
  endtask

  task automatic wait_readbacks(int count);
    while (readback_log.size() < count)
      @(posedge core_clk);
  endtask

  // Until the stream has been refused for the given number of link cycles in a row
  task automatic wait_stall(int cycles);
    int refused;
    refused = 0;
    while (refused < cycles) begin
      @(posedge link_clk);
      refused = (smp_valid && !smp_ready) ? refused + 1 : 0;
    end
  endtask

  // POWER-UP
  // The resets are pulsed twice, because registers behind a closed clock
  // gate see no edge on a synchronized reset that starts low.
  task automatic power_up();
    int first;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #60;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #80;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    checking   = 1'b1;
    #60;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    first = readback_log.size();
    stim.push(stim.readback_word(0, 6));
    wait_readbacks(first + 1);
    stim.slots = readback_log[first][4:0];
    if (stim.slots != 12)
      fail($sformatf("SLOTS reads %0d where the grade has 12", stim.slots));
    scoreboard.set_slots(stim.slots);
  endtask

  // An empty seed set, so that every cluster of the frame is unmatched
  task automatic push_empty_set();
    bit [47:0] word;
    word = stim.seed_word(1'b1, 31, 0, 0, 0, 0);
    stim.seeds.push_back(word);
  endtask

  // WATCHDOG
  initial begin
    last_progress = 0;
    forever begin
      #10000;
      if ($realtime > 4_000_000)
        fail($sformatf("watchdog: %s still running", test_name));
      if ($realtime - last_progress > 100_000)
        fail($sformatf("watchdog: no transfer for 100 us, %0d stream words and %0d seeds left",
                       stim.stream.size(), stim.seeds.size()));
    end
  end

  // END OF A RUN
  task automatic finish_run();
    longint seen;
    int idle;
    wait_drained();
    seed_hold     = 1'b0;
    ready_percent = 100;
    scoreboard.commit();
    check_model();
    idle = 0;
    seen = results_received;
    while (idle < 20) begin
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
    if (!scoreboard.complete())
      fail($sformatf("results incomplete: %s", scoreboard.last_failure));
    $display("%0t %s: %0d stream words, %0d seeds, %0d result words with %0d readbacks", $realtime, test_name,
             words_accepted, seeds_accepted, results_received, readback_log.size());
    $display("BENCH PASS");
    $finish;
  endtask

  // SEARCH SWEEP
  // The reader's search for the next visit must land on every bin that it can
  // reach, once where only the pad before the judged pad has a sample there
  // (tag clear) and once where the judged pad has one (tag set). Bin 0 is
  // never above a held bin, so it cannot be found.
  //
  // Tag clear at bin b: pad q holds b, pad q+1 holds b-2 and b-1, and pad q+2
  // is empty. The flush of q+1 visits b-2 and b-1 from its pass start and
  // then searches up to b, where only q has a sample. A wrong tag there makes
  // q's value the centre of a window of q+1, which is a peak that the model
  // does not have.
  //
  // Tag set at bin b: pad r holds b-2, b-1 and b with the maximum at b, and
  // r+1 is empty. The search from b-1 lands on b, and a wrong tag loses the
  // peak. Each probe gives one cluster, and with an empty seed set every
  // cluster is counted in the trailer's unmatched field, which stops at 255.
  localparam int PROBES_PER_FRAME = 204;

  typedef struct {
    bit tag;
    int bin;
    int value;
  } probe_t;

  task automatic push_search_frame(int number, ref probe_t probes [$]);
    int taken;
    taken = 0;
    push_empty_set();
    stim.push(stim.frame_start_word(number));
    for (int row = 0; row < 64; row++) begin
      int pad;
      stim.push(stim.row_start_word(row));
      pad = 0;
      while (probes.size() > 0 && taken < PROBES_PER_FRAME && pad + (probes[0].tag ? 0 : 1) < 64) begin
        probe_t probe;
        probe = probes.pop_front();
        if (probe.tag) begin
          stim.push(stim.sample_word(pad, probe.bin - 2, 30));
          stim.push(stim.sample_word(pad, probe.bin - 1, 50));
          stim.push(stim.sample_word(pad, probe.bin, probe.value));
          pad += 2;
        end else begin
          stim.push(stim.sample_word(pad, probe.bin, probe.value));
          stim.push(stim.sample_word(pad + 1, probe.bin - 2, 30));
          stim.push(stim.sample_word(pad + 1, probe.bin - 1, 50));
          pad += 3;
        end
        taken++;
      end
    end
    stim.push(stim.frame_end_word());
  endtask

  task automatic test_search();
    probe_t probes [$];
    int number;
    power_up();
    stim.push_tables(100, 156, 26000, 39000);
    for (int bin = 2; bin < 512; bin++) begin
      probes.push_back('{1'b0, bin, 100 + bin % 400});
      probes.push_back('{1'b1, bin, 100 + (bin * 7) % 400});
    end
    number = 0;
    while (probes.size() > 0)
      push_search_frame(number++, probes);

    // Bin 1 is found by search only where a pass starts without taking its
    // first bin, as a flush does while the write of bin 0 is still ahead of
    // the line buffer. A rising ramp on pad 0 with one sample on pad 1 costs
    // the finder 200 cycles, which fills the sample FIFO, and the pattern
    // behind it then arrives one word a cycle. Pad 6 starts the flush of pad
    // 4, in row 0 with pad 3's sample alone at bin 1 (tag clear) and in row 1
    // with pad 4's peak there (tag set).
    push_empty_set();
    stim.push(stim.frame_start_word(number));
    for (int row = 0; row < 64; row++) begin
      stim.push(stim.row_start_word(row));
      if (row < 2) begin
        for (int bin = 100; bin < 300; bin++)
          stim.push(stim.sample_word(0, bin, bin - 99));
        stim.push(stim.sample_word(1, 250, 1));
        stim.push(stim.sample_word(3, 1, row == 0 ? 100 : 30));
        stim.push(stim.sample_word(4, 0, 50));
        if (row == 1)
          stim.push(stim.sample_word(4, 1, 100));
        stim.push(stim.sample_word(6, 300, 5));
      end
    end
    stim.push(stim.frame_end_word());
  endtask

  // DRAIN BEFORE CONFIGURATION WORDS
  // Window, threshold and table writes and readbacks follow each frame end at
  // once, behind a last row that is empty, holds one cluster, holds one lone
  // sample, or holds every track. The next frame must see the new values and
  // every readback every count of the frames before it.
  task automatic test_drain();
    int pad_windows [4];
    int time_windows [4];
    int thresholds [4];
    pad_windows  = '{64, 12, 40, 255};
    time_windows = '{128, 20, 60, 1023};
    thresholds   = '{64, 400, 150, 1};
    power_up();
    stim.push_tables(100, 156, 26000, 39000);
    stim.push(stim.register_word(4, 0));
    for (int frame = 0; frame < 12; frame++) begin
      int variant;
      variant = frame % 4;
      stim.make_tracks(12, 3, 3, 100, 1'b1);
      stim.push_seeds();
      stim.push(stim.frame_start_word(frame));
      for (int row = 0; row < 63; row++)
        stim.push_row(row);

      stim.push(stim.row_start_word(63));
      if (variant != 3)
        foreach (stim.tracks[i])
          if (variant != 1 || i != 0)
            stim.tracks[i].presence = 0;
      stim.put_tracks(63);
      stim.emit_row(63);

      // The lone sample comes alone, well after row 62 has left the finder and
      // well before the frame end, so its write is the only work in the finder.
      if (variant == 2) begin
        wait_drained();
        wait_core(40);
        stim.push(stim.sample_word(62, stim.rand_range(2, 509), stim.rand_range(70, 300)));
        wait_drained();
        wait_core(40);
      end
      stim.push(stim.frame_end_word());

      stim.push(stim.register_word(1, pad_windows[(frame + 1) % 4]));
      stim.push(stim.register_word(2, time_windows[(frame + 1) % 4]));
      stim.push(stim.register_word(0, thresholds[(frame + 1) % 4]));
      stim.push_register_readbacks();
      stim.push(stim.gain_word(63, 2, stim.rand_range(0, 255)));
      stim.push(stim.readback_word(1, 63 * 64 + 2));
      stim.push(stim.drift_word(stim.rand_range(0, 511), stim.rand_range(20000, 40000)));
    end
  endtask

  // ABORTS WITH THE FINDER OUT OF CREDIT
  // The seed set of each broken frame is held back, so its first row waits
  // for activation, both row buffers fill and the finder's queue and credits
  // run out. A row start out of order then waits at the finder's head until
  // the set is released. The number of rows before the break moves that
  // point through the credit count, and a frame follows that must come out
  // whole.
  task automatic test_abort();
    power_up();
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 0;
    for (int variant = 0; variant < 12; variant++) begin
      int rows;
      rows = 3 + variant;
      stim.make_tracks(variant % 3 == 0 ? 0 : 2, 3, 3, 100, 1'b0);
      wait_drained();
      wait_core(400);
      seed_hold = 1'b1;
      stim.push_seeds();
      stim.push(stim.frame_start_word(2 * variant));
      for (int row = 0; row < rows; row++)
        stim.push_row(row);
      if (variant % 2 == 0)
        stim.push(stim.sample_word(40, stim.rand_range(10, 500), stim.rand_range(70, 400)));
      stim.push(stim.row_start_word(rows + 1));

      stim.make_tracks(3, 3, 3, 80, 1'b0);
      stim.push_seeds();
      stim.push(stim.frame_start_word(2 * variant + 1));
      for (int row = 0; row < 64; row++)
        stim.push_row(row);
      stim.push(stim.frame_end_word());
      stim.push(stim.readback_word(0, 3));
      wait_stall(40);
      seed_hold = 1'b0;
    end
  endtask

  // RESULT READS BESIDE STATE WRITES
  // Frames follow each other closely with res_ready often low, so the result
  // unit reads the state words of one frame in the cycles between the next
  // frame's state writes and reads.
  task automatic test_overlap();
    power_up();
    stim.push_tables(100, 156, 26000, 39000);
    stim.noise_tenths = 10;
    stim.noise_low    = 10;
    stim.noise_high   = 200;
    ready_percent     = 30;
    stream_gap        = 30;
    for (int frame = 0; frame < 5; frame++) begin
      stim.make_tracks(12, 3, 3, 100, 1'b0);
      stim.push_seeds();
      stim.push(stim.frame_start_word(frame));
      for (int row = 0; row < 64; row++)
        stim.push_row(row);
      stim.push(stim.frame_end_word());
    end
  endtask

  // TEST SELECTION
  initial begin
    stim             = new();
    scoreboard       = new(0);
    checking         = 1'b0;
    seed_hold        = 1'b0;
    ready_percent    = 100;
    stream_gap       = 0;
    core_cycles      = 0;
    words_accepted   = 0;
    seeds_accepted   = 0;
    results_received = 0;
    $timeformat(-9, 1, " ns", 12);
    #0.5;

    case (test_name)
      "search":  test_search();
      "drain":   test_drain();
      "abort":   test_abort();
      "overlap": test_overlap();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
