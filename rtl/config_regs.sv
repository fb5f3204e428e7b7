// Configuration and status registers written and read through the sample stream.
module config_regs #(
  parameter int SLOTS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE AND READ PORTS
  input  logic        wr_valid,
  input  logic [3:0]  wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] wr_data,          // bits 15:14 fall above every register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  rd_addr,
  output logic [15:0] rd_data,

  // EVENTS
  input  logic        error,
  input  logic        perf_busy,
  input  logic        perf_read,

  // SETTINGS
  output logic [13:0] threshold,
  output logic [7:0]  pad_window,
  output logic [9:0]  time_window
);

  localparam logic [3:0] ADDR_THRESHOLD     = 4'd0;
  localparam logic [3:0] ADDR_PAD_WINDOW    = 4'd1;
  localparam logic [3:0] ADDR_TIME_WINDOW   = 4'd2;
  localparam logic [3:0] ADDR_ERRORS        = 4'd3;
  localparam logic [3:0] ADDR_PERF_CLUSTERS = 4'd4;
  localparam logic [3:0] ADDR_PERF_BUSY     = 4'd5;
  localparam logic [3:0] ADDR_SLOTS         = 4'd6;

  // SETTINGS
  logic threshold_clk;
  logic pad_window_clk;
  logic time_window_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (wr_valid & (wr_addr == ADDR_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  clock_gate u_pad_window_gate (
    .clk         (clk),
    .enable      (wr_valid & (wr_addr == ADDR_PAD_WINDOW)),
    .test_enable (scan_en),
    .gated_clk   (pad_window_clk)
  );

  clock_gate u_time_window_gate (
    .clk         (clk),
    .enable      (wr_valid & (wr_addr == ADDR_TIME_WINDOW)),
    .test_enable (scan_en),
    .gated_clk   (time_window_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 14'd64;
    end else begin
      threshold <= wr_data[13:0];
    end
  end

  always_ff @(posedge pad_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_window <= 8'd64;
    end else begin
      pad_window <= wr_data[7:0];
    end
  end

  always_ff @(posedge time_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_window <= 10'd128;
    end else begin
      time_window <= wr_data[9:0];
    end
  end

  // COUNTERS
  logic [15:0] errors;
  logic [15:0] perf_clusters;
  logic [15:0] perf_cycles;
  logic        clear_errors;
  logic        clear_perf;

  assign clear_errors = wr_valid & (wr_addr == ADDR_ERRORS);
  assign clear_perf   = wr_valid & (wr_addr == ADDR_PERF_CLUSTERS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (clear_errors) begin
      errors <= '0;
    end else if (error && errors != 16'hffff) begin
      errors <= errors + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_clusters <= '0;
    end else if (clear_perf) begin
      perf_clusters <= '0;
    end else if (perf_read && perf_clusters != 16'hffff) begin
      perf_clusters <= perf_clusters + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_cycles <= '0;
    end else if (clear_perf) begin
      perf_cycles <= '0;
    end else if (perf_busy && perf_cycles != 16'hffff) begin
      perf_cycles <= perf_cycles + 16'd1;
    end
  end

  // READBACK
  always_comb begin
    case (rd_addr)
      ADDR_THRESHOLD:     rd_data = {2'b00, threshold};
      ADDR_PAD_WINDOW:    rd_data = {8'h00, pad_window};
      ADDR_TIME_WINDOW:   rd_data = {6'h00, time_window};
      ADDR_ERRORS:        rd_data = errors;
      ADDR_PERF_CLUSTERS: rd_data = perf_clusters;
      ADDR_PERF_BUSY:     rd_data = perf_cycles;
      ADDR_SLOTS:         rd_data = 16'(SLOTS);
      default:            rd_data = '0;
    endcase
  end

endmodule
