`timescale 1ns/1ps

`ifndef DUT
`define DUT medlar_dedx
`endif

module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int CYCLES = 800;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        seed_valid = 1'b0;
  logic [47:0] seed_data = '0;
  logic        res_ready = 1'b0;
  wire         smp_ready;
  wire         seed_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire  [15:0] scan_out;

  `DUT dut (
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

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD_NS / 2) link_clk = ~link_clk;

  // CONTROL OUTPUTS
  // Checked on every falling edge from the first one on, reset included,
  // since the outputs are held low while the resets are asserted.
  int unknown_core;
  int unknown_link;
  int words;
  int ready_cycles;

  always @(negedge core_clk) begin
    if ($isunknown({seed_ready, res_valid, scan_out})) begin
      if (unknown_core == 0)
        $error("X on a core output at %0t: seed_ready %b res_valid %b scan_out %b",
               $time, seed_ready, res_valid, scan_out);
      unknown_core++;
    end
    if (res_valid === 1'b1 && $isunknown(res_data))
      $error("res_valid with unknown res_data %h at %0t", res_data, $time);
  end

  always @(negedge link_clk) begin
    if ($isunknown(smp_ready)) begin
      if (unknown_link == 0) $error("X on smp_ready at %0t", $time);
      unknown_link++;
    end
    if (smp_ready === 1'b1) ready_cycles++;
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      $display("result word %h", res_data);
      words++;
    end
  end

  // STIMULUS
  task automatic stream_word(logic [31:0] word);
    @(negedge link_clk);
    smp_valid = 1'b1;
    smp_data = word;
    do @(posedge link_clk); while (smp_ready !== 1'b1);
    #1 smp_valid = 1'b0;
  endtask

  task automatic seed_word(logic [47:0] word);
    @(negedge core_clk);
    seed_valid = 1'b1;
    seed_data = word;
    do @(posedge core_clk); while (seed_ready !== 1'b1);
    #1 seed_valid = 1'b0;
  endtask

  initial begin
    // RESET
    #(RESET_NS + 20.0);
    link_rst_n = 1'b1;
    #(CORE_PERIOD_NS);
    core_rst_n = 1'b1;

    // IDLE
    repeat (100) @(posedge core_clk);

    // TRANSFERS
    // Threshold write, one seed closing a set for slot 0 (pad 10, time 100,
    // no step), a frame of 64 empty rows and a readback of SLOTS.
    res_ready = 1'b1;
    stream_word({4'd4, 8'd0, 4'd0, 16'd100});
    seed_word({1'b1, 5'd0, 11'd320, 14'd3200, 7'd0, 10'd0});
    stream_word({4'd1, 16'd0, 12'd5});
    for (int row = 0; row < 64; row++) stream_word({4'd2, 22'd0, 6'(row)});
    stream_word({4'd3, 28'd0});
    stream_word({4'd7, 2'd0, 2'd0, 12'd0, 12'd6});

    // LINK RESET ALONE
    // The readback waits in the FIFO until the frame's rows have drained,
    // and a link reset clears the FIFO, so the reset waits for the words.
    for (int cycle = 0; cycle < 2000 && words < 3; cycle++) @(posedge core_clk);
    link_rst_n = 1'b0;
    #(RESET_NS);
    link_rst_n = 1'b1;

    // IDLE, WITH BACK-PRESSURE
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      res_ready = cycle % 3 != 0;
    end

    // RESULT
    $display("xprop: %0d result words, smp_ready high for %0d link cycles", words, ready_cycles);
    $display("xprop: unknown control outputs in %0d core and %0d link cycles", unknown_core, unknown_link);
    if (words < 3) $error("expected a track result, a trailer and a readback, got %0d words", words);
    if (ready_cycles == 0) $error("smp_ready never rose");
    $display("XPROP DONE");
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog: transfers did not finish");
    $finish;
  end

endmodule
