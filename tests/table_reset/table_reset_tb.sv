`timescale 1ns/1ps

module table_reset_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real LINK_HALF_NS = 5.0;
  localparam int  LEADS = 16;
  localparam int  RESETS = 4 * LEADS;
  localparam real FIRST_LEAD_NS = 0.2;
  localparam real LEAD_STEP_NS = 0.25;
  localparam int  WRITE_WAIT = 2000;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  wire         smp_ready;
  wire         seed_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire  [15:0] scan_out;

  medlar_dedx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .seed_valid (1'b0),
    .seed_data  (48'd0),
    .seed_ready (seed_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // TABLE CONTROLS
  // The SRAM wrappers' pins, which a core reset must not move between clock edges
  wire        gain_enable = dut.u_gain.u_gain_table.enable;
  wire        gain_write  = dut.u_gain.u_gain_table.write;
  wire [8:0]  gain_addr   = dut.u_gain.u_gain_table.addr;
  wire        drift_enable = dut.u_gain.u_drift_table.enable;
  wire        drift_write  = dut.u_gain.u_drift_table.write;
  wire [8:0]  drift_addr   = dut.u_gain.u_drift_table.addr;
  wire [21:0] controls = {gain_enable, gain_write, gain_addr, drift_enable, drift_write, drift_addr};

  bit watching;
  int changes;

  always @(controls)
    if (watching)
      changes++;

  function automatic string show(logic [21:0] value);
    return $sformatf("gain enable %b write %b addr %0d, drift enable %b write %b addr %0d",
                     value[21], value[20], value[19:11], value[10], value[9], value[8:0]);
  endfunction

  // STREAM
  // Gain and drift writes in turn, each word held until it is taken
  int taken;
  bit streaming;

  function automatic logic [31:0] table_word(int index);
    int entry;
    entry = index / 2;
    if (index % 2 == 0)
      return {4'd5, 8'd0, 6'(entry % 64), 6'((entry / 64) % 64), 8'(index)};
    return {4'd6, 3'd0, 9'(entry % 512), 16'(index * 37)};
  endfunction

  always @(posedge link_clk) begin
    if (smp_valid && smp_ready)
      taken++;
    smp_valid <= streaming;
    smp_data  <= table_word(taken);
  end

  // RESETS DURING TABLE WRITES
  int moved;
  int writes_missed;

  task automatic reset_during_write(int number);
    bit drift;
    real lead;
    real length;
    int waited;
    logic [21:0] previous;
    logic [21:0] at_edge;
    drift  = number % 2;
    lead   = FIRST_LEAD_NS + LEAD_STEP_NS * ((number / 2) % LEADS);
    length = 40.0 + 7.0 * (number % 5);

    // a cycle in which the chosen table is written, seen in mid-cycle
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(drift ? drift_enable && drift_write : gain_enable && gain_write) && waited < WRITE_WAIT);
    if (waited >= WRITE_WAIT) begin
      writes_missed++;
      $error("table reset: no %s table write within %0d core cycles", drift ? "drift" : "gain", WRITE_WAIT);
      return;
    end

    #(CORE_HALF_NS - lead);
    previous   = controls;
    changes    = 0;
    watching   = 1'b1;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    watching = 1'b0;
    at_edge  = controls;
    if (changes != 0 || at_edge !== previous) begin
      moved++;
      if (moved <= 4)
        $error("table reset: core_rst_n fell %.2f ns ahead of a core_clk edge during a %s write, and the controls moved before that edge: %s, then %s",
               lead, drift ? "drift" : "gain", show(previous), show(at_edge));
    end

    #(length - lead);
    core_rst_n = 1'b1;
  endtask

  initial begin
    taken         = 0;
    streaming     = 1'b0;
    watching      = 1'b0;
    changes       = 0;
    moved         = 0;
    writes_missed = 0;

    // POWER-UP
    #60;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    streaming = 1'b1;

    for (int number = 0; number < RESETS; number++)
      reset_during_write(number);

    $display("table reset: %0d core resets during table writes, %.2f to %.2f ns ahead of a core_clk edge, %0d stream words taken",
             RESETS, FIRST_LEAD_NS, FIRST_LEAD_NS + LEAD_STEP_NS * (LEADS - 1), taken);
    $display("table reset: controls moved before the edge in %0d, no write found in %0d", moved, writes_missed);
    if (moved > 0) begin
      $error("table reset: table controls must change only at a core_clk edge");
      $display("TABLE RESET FAIL (controls moved in %0d of %0d resets)", moved, RESETS);
    end else if (writes_missed > 0) begin
      $display("TABLE RESET FAIL (no table write to reset in)");
    end else begin
      $display("TABLE RESET PASS");
    end
    $finish;
  end

  initial begin
    #500us;
    $error("table reset: watchdog");
    $display("TABLE RESET FAIL (watchdog)");
    $finish;
  end

endmodule
