// Gain stage, corrects cluster charge by the pad gain and the drift factor.
module gain_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TOKENS FROM THE CLUSTER FINDER
  input  logic        cl_valid,
  output logic        cl_ready,
  input  logic [1:0]  cl_kind,
  input  logic        cl_frame_end,
  input  logic [4:0]  cl_frame,
  input  logic [13:0] cl_charge,
  input  logic        cl_sat,
  input  logic [5:0]  cl_row,
  input  logic [5:0]  cl_pad,
  input  logic [8:0]  cl_time,
  input  logic [10:0] cl_pad_pos,
  input  logic [13:0] cl_time_pos,

  // TOKENS TO THE CLUSTER BUFFER
  output logic        g_valid,
  input  logic        g_ready,
  output logic [1:0]  g_kind,
  output logic        g_frame_end,
  output logic [4:0]  g_frame,
  output logic [16:0] g_charge,
  output logic        g_sat,
  output logic [10:0] g_pad_pos,
  output logic [13:0] g_time_pos,

  // TABLE PORT FROM THE PARSER
  input  logic        tab_valid,
  output logic        tab_ready,
  input  logic        tab_write,
  input  logic        tab_target,       // 0 gain, 1 drift
  input  logic [5:0]  tab_row,
  input  logic [5:0]  tab_pad,
  input  logic [8:0]  tab_time,
  input  logic [15:0] tab_data,
  output logic        tab_rdata_valid,
  output logic [15:0] tab_rdata,

  output logic        gain_idle
);

  localparam logic [1:0] KIND_CLUSTER = 2'd0;

  // Token fields that pass the stage unchanged
  typedef struct packed {
    logic [1:0]  kind;
    logic        frame_end;
    logic [4:0]  frame;
    logic        sat;
    logic [10:0] pad_pos;
    logic [13:0] time_pos;
  } token_t;

  // PIPELINE CONTROL
  logic advance;
  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic d_valid;
  logic table_busy;
  logic accept;
  logic cluster_read;

  assign advance      = ~g_valid | g_ready;
  assign cl_ready     = advance & ~table_busy;
  assign accept       = cl_valid & cl_ready;
  assign cluster_read = accept & (cl_kind == KIND_CLUSTER);
  assign gain_idle    = ~(a_valid | b_valid | c_valid | d_valid | g_valid | table_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      g_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= accept;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      g_valid <= d_valid;
    end
  end

  // TABLE ACCESS
  // A table access takes the SRAMs only while no token is held and no cluster is offered.
  logic table_take;
  logic table_read;
  logic [1:0] read_step;
  logic read_target;
  logic [2:0] read_byte;

  assign tab_ready  = gain_idle & ~cl_valid;
  assign table_take = tab_valid & tab_ready;
  assign table_read = table_take & ~tab_write;
  assign table_busy = (read_step != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step       <= 2'd0;
      tab_rdata_valid <= 1'b0;
    end else begin
      tab_rdata_valid <= (read_step == 2'd2);
      if (table_read) begin
        read_step <= 2'd1;
      end else if (read_step == 2'd2) begin
        read_step <= 2'd0;
      end else if (read_step != 2'd0) begin
        read_step <= read_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      read_target <= tab_target;
      read_byte   <= tab_pad[2:0];
    end
  end

  // SRAMS
  logic        gain_enable;
  logic [8:0]  gain_addr;
  logic [63:0] gain_write_data;
  logic [63:0] gain_write_mask;
  logic [63:0] gain_read_data;
  logic        drift_enable;
  logic [8:0]  drift_addr;
  logic [15:0] drift_read_data;

  assign gain_enable     = cluster_read | (table_take & ~tab_target);
  assign gain_addr       = table_take ? {tab_row, tab_pad[5:3]} : {cl_row, cl_pad[5:3]};
  assign gain_write_data = {8{tab_data[7:0]}};
  assign gain_write_mask = 64'hff << {tab_pad[2:0], 3'b000};
  assign drift_enable    = cluster_read | (table_take & tab_target);
  assign drift_addr      = table_take ? tab_time : cl_time;

  ram_1p_512x64 u_gain_table (
    .clk        (clk),
    .enable     (gain_enable),
    .write      (table_take & tab_write),
    .addr       (gain_addr),
    .write_data (gain_write_data),
    .write_mask (gain_write_mask),
    .read_data  (gain_read_data)
  );

  ram_1p_512x16 u_drift_table (
    .clk        (clk),
    .enable     (drift_enable),
    .write      (table_take & tab_write),
    .addr       (drift_addr),
    .write_data (tab_data),
    .write_mask (16'hffff),
    .read_data  (drift_read_data)
  );

  // STAGE A, TOKEN BESIDE THE READ
  token_t      a_token;
  logic [13:0] a_charge;
  logic [2:0]  a_byte;

  always_ff @(posedge clk) begin
    if (advance) begin
      a_token  <= '{kind: cl_kind, frame_end: cl_frame_end, frame: cl_frame, sat: cl_sat,
                    pad_pos: cl_pad_pos, time_pos: cl_time_pos};
      a_charge <= cl_charge;
      a_byte   <= cl_pad[2:0];
    end
  end

  // STAGE B, READ DATA AT THE PINS
  // The pin flops are clock gated, not enabled, to keep logic off the SRAM read paths.
  logic        pins_clk;
  logic [63:0] b_gain_word;
  logic [15:0] b_drift;
  token_t      b_token;
  logic [13:0] b_charge;
  logic [2:0]  b_byte;

  clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    b_gain_word <= gain_read_data;
    b_drift     <= drift_read_data;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_token  <= a_token;
      b_charge <= a_charge;
      b_byte   <= a_byte;
    end
  end

  // TABLE READBACK
  always_ff @(posedge clk) begin
    if (read_step == 2'd2) begin
      tab_rdata <= read_target ? b_drift : {8'h00, b_gain_word[{read_byte, 3'b000} +: 8]};
    end
  end

  // STAGE C, CHARGE TIMES GAIN
  logic [7:0]  b_gain;
  token_t      c_token;
  logic [21:0] c_product;
  logic [15:0] c_drift;

  assign b_gain = b_gain_word[{b_byte, 3'b000} +: 8];

  always_ff @(posedge clk) begin
    if (advance) begin
      c_token   <= b_token;
      c_product <= b_charge * b_gain;
      c_drift   <= b_drift;
    end
  end

  // STAGE D, TIMES DRIFT IN TWO HALVES
  token_t      d_token;
  logic [29:0] d_low;
  logic [29:0] d_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      d_token <= c_token;
      d_low   <= c_product * c_drift[7:0];
      d_high  <= c_product * c_drift[15:8];
    end
  end

  // OUTPUT, SUM AND LIMIT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] product;          // bits 18:0 are rounded off
  /* verilator lint_on UNUSEDSIGNAL */
  logic        overflow;

  assign product  = {8'h00, d_low} + {d_high, 8'h00};
  assign overflow = |product[37:36];

  always_ff @(posedge clk) begin
    if (advance) begin
      g_kind      <= d_token.kind;
      g_frame_end <= d_token.frame_end;
      g_frame     <= d_token.frame;
      g_charge    <= overflow ? 17'h1ffff : product[35:19];
      g_sat       <= d_token.sat | overflow;
      g_pad_pos   <= d_token.pad_pos;
      g_time_pos  <= d_token.time_pos;
    end
  end

endmodule
