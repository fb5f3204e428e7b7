// Stream parser, frames the sample stream into events and executes configuration words.
module stream_parser (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE SAMPLE FIFO
  input  logic        word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] word_data,        // bits 27:26 carry no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        word_ready,
  input  logic        link_in_reset,
  input  logic        cleared,

  // EVENTS TO THE CLUSTER FINDER
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [2:0]  ev_kind,
  output logic [5:0]  ev_pad,
  output logic [8:0]  ev_time,
  output logic [9:0]  ev_adc,
  output logic [5:0]  ev_row,
  output logic [4:0]  ev_frame,
  output logic        frame_open,       // a frame start is taken

  input  logic        pipe_empty,

  // REGISTERS
  output logic        wr_valid,
  output logic [3:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic [3:0]  rd_addr,
  input  logic [15:0] rd_data,
  output logic        error,

  // TABLES
  output logic        tab_valid,
  input  logic        tab_ready,
  output logic        tab_write,
  output logic        tab_target,       // 0 gain, 1 drift
  output logic [5:0]  tab_row,
  output logic [5:0]  tab_pad,
  output logic [8:0]  tab_time,
  output logic [15:0] tab_data,
  input  logic        tab_rdata_valid,
  input  logic [15:0] tab_rdata,

  // READBACK
  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [31:0] rb_data
);

  localparam logic [2:0] EV_SAMPLE      = 3'd0;
  localparam logic [2:0] EV_ROW_START   = 3'd1;
  localparam logic [2:0] EV_FRAME_START = 3'd2;
  localparam logic [2:0] EV_FRAME_END   = 3'd3;
  localparam logic [2:0] EV_ABORT       = 3'd4;

  localparam logic [3:0] TAG_SAMPLE      = 4'd0;
  localparam logic [3:0] TAG_FRAME_START = 4'd1;
  localparam logic [3:0] TAG_ROW_START   = 4'd2;
  localparam logic [3:0] TAG_FRAME_END   = 4'd3;
  localparam logic [3:0] TAG_REG_WRITE   = 4'd4;
  localparam logic [3:0] TAG_GAIN_WRITE  = 4'd5;
  localparam logic [3:0] TAG_DRIFT_WRITE = 4'd6;
  localparam logic [3:0] TAG_READBACK    = 4'd7;

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_GAIN     = 2'd1;
  localparam logic [1:0] TARGET_DRIFT    = 2'd2;

  // WORD FIELDS
  logic [3:0]  tag;
  logic [5:0]  word_pad;
  logic [8:0]  word_time;
  logic [14:0] word_key;
  logic [5:0]  word_row;
  logic [1:0]  rb_target;
  logic [11:0] rb_address;

  assign tag        = word_data[31:28];
  assign word_pad   = word_data[24:19];
  assign word_time  = word_data[18:10];
  assign word_key   = word_data[24:10];
  assign word_row   = word_data[5:0];
  assign rb_target  = word_data[25:24];
  assign rb_address = word_data[11:0];

  // FRAME STATE
  logic        in_frame;
  logic [6:0]  rows_started;       // 64 once row 63 has started
  logic        previous_valid;
  logic [14:0] previous_key;
  logic        table_reading;
  logic        abort_pending;

  // DECISION
  logic        ev_free;
  logic        config_free;
  logic        readback_free;
  logic        ev_load;
  logic [2:0]  ev_kind_next;
  logic        close_frame;
  logic        open_frame;
  logic        take_row;
  logic        take_sample;
  logic        rb_load_register;
  logic        rb_load_table;

  assign ev_free     = ~ev_valid | ev_ready;
  assign config_free   = pipe_empty & ~ev_valid & ~rb_valid & ~table_reading;
  assign readback_free = ~rb_valid & ~table_reading;

  always_comb begin
    word_ready       = 1'b0;
    ev_load          = 1'b0;
    ev_kind_next     = EV_SAMPLE;
    close_frame      = 1'b0;
    open_frame       = 1'b0;
    take_row         = 1'b0;
    take_sample      = 1'b0;
    error            = 1'b0;
    wr_valid         = 1'b0;
    tab_valid        = 1'b0;
    rb_load_register = 1'b0;
    rb_load_table    = 1'b0;

    if (in_frame && (link_in_reset || cleared || abort_pending)) begin
      // Link reset alone, the FIFO drops the words behind it
      if (ev_free) begin
        ev_load      = 1'b1;
        ev_kind_next = EV_ABORT;
        close_frame  = 1'b1;
      end
    end else if (word_valid && !link_in_reset) begin
      case (tag)
        TAG_SAMPLE: begin
          if (!in_frame) begin
            word_ready = 1'b1;
          end else if (rows_started == 7'd0) begin
            if (ev_free) begin
              word_ready   = 1'b1;
              ev_load      = 1'b1;
              ev_kind_next = EV_ABORT;
              close_frame  = 1'b1;
              error        = 1'b1;
            end
          end else if (previous_valid && word_key <= previous_key) begin
            word_ready = 1'b1;
            error      = 1'b1;
          end else if (ev_free) begin
            word_ready   = 1'b1;
            ev_load      = 1'b1;
            ev_kind_next = EV_SAMPLE;
            take_sample  = 1'b1;
          end
        end

        TAG_FRAME_START: begin
          // Inside a frame the word is kept, closes the frame, and opens the next one a cycle later
          if (ev_free) begin
            ev_load = 1'b1;
            if (in_frame) begin
              ev_kind_next = EV_ABORT;
              close_frame  = 1'b1;
              error        = 1'b1;
            end else begin
              word_ready   = 1'b1;
              ev_kind_next = EV_FRAME_START;
              open_frame   = 1'b1;
            end
          end
        end

        TAG_ROW_START: begin
          if (!in_frame) begin
            word_ready = 1'b1;
          end else if (ev_free) begin
            word_ready = 1'b1;
            ev_load    = 1'b1;
            if (!rows_started[6] && word_row == rows_started[5:0]) begin
              ev_kind_next = EV_ROW_START;
              take_row     = 1'b1;
            end else begin
              ev_kind_next = EV_ABORT;
              close_frame  = 1'b1;
              error        = 1'b1;
            end
          end
        end

        TAG_FRAME_END: begin
          if (!in_frame) begin
            word_ready = 1'b1;
          end else if (ev_free) begin
            word_ready  = 1'b1;
            ev_load     = 1'b1;
            close_frame = 1'b1;
            if (rows_started[6]) begin
              ev_kind_next = EV_FRAME_END;
            end else begin
              ev_kind_next = EV_ABORT;
              error        = 1'b1;
            end
          end
        end

        // Writes inside a frame would overtake its clusters, so they are refused
        TAG_REG_WRITE: begin
          if (in_frame) begin
            word_ready = 1'b1;
            error      = 1'b1;
          end else if (config_free) begin
            word_ready = 1'b1;
            wr_valid   = 1'b1;
          end
        end

        TAG_GAIN_WRITE,
        TAG_DRIFT_WRITE: begin
          if (in_frame) begin
            word_ready = 1'b1;
            error      = 1'b1;
          end else if (config_free) begin
            tab_valid  = 1'b1;
            word_ready = tab_ready;
          end
        end

        // Outside a frame a readback waits like a write, so counters include every earlier frame
        TAG_READBACK: begin
          if (in_frame ? readback_free : config_free) begin
            if (rb_target == TARGET_GAIN || rb_target == TARGET_DRIFT) begin
              tab_valid     = 1'b1;
              word_ready    = tab_ready;
              rb_load_table = tab_ready;
            end else begin
              word_ready       = 1'b1;
              rb_load_register = 1'b1;
            end
          end
        end

        default: begin
          word_ready = 1'b1;
          error      = 1'b1;
        end
      endcase
    end
  end

  assign frame_open = open_frame;

  // REGISTER AND TABLE PORTS
  assign wr_addr    = word_data[19:16];
  assign wr_data    = word_data[15:0];
  assign rd_addr    = rb_address[3:0];
  assign tab_write  = (tag != TAG_READBACK);
  assign tab_target = (tag == TAG_READBACK) ? (rb_target == TARGET_DRIFT) : (tag == TAG_DRIFT_WRITE);

  always_comb begin
    tab_row  = word_data[19:14];
    tab_pad  = word_data[13:8];
    tab_time = word_data[24:16];
    tab_data = (tag == TAG_GAIN_WRITE) ? {8'h00, word_data[7:0]} : word_data[15:0];
    if (tag == TAG_READBACK) begin
      tab_row  = rb_address[11:6];
      tab_pad  = rb_address[5:0];
      tab_time = rb_address[8:0];
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      rows_started   <= '0;
      previous_valid <= 1'b0;
    end else begin
      if (close_frame) begin
        in_frame <= 1'b0;
      end else if (open_frame) begin
        in_frame     <= 1'b1;
        rows_started <= '0;
      end

      if (take_row) begin
        rows_started   <= rows_started + 7'd1;
        previous_valid <= 1'b0;
      end else if (take_sample) begin
        previous_valid <= 1'b1;
      end
    end
  end

  // The abort waits for the event register, and the clear is only a pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= in_frame & ~close_frame & (abort_pending | link_in_reset | cleared);
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      previous_key <= word_key;
    end
  end

  // EVENT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (ev_load) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  // ADC value, pad row and frame number share the low word bits
  logic [9:0] ev_low;

  always_ff @(posedge clk) begin
    if (ev_load) begin
      ev_kind <= ev_kind_next;
      ev_pad  <= word_pad;
      ev_time <= word_time;
      ev_low  <= word_data[9:0];
    end
  end

  assign ev_adc   = ev_low;
  assign ev_row   = ev_low[5:0];
  assign ev_frame = ev_low[4:0];

  // READBACK
  logic register_hit;

  assign register_hit = (rb_target == TARGET_REGISTER) & (rb_address[11:4] == 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid      <= 1'b0;
      table_reading <= 1'b0;
    end else begin
      if (rb_load_table) begin
        table_reading <= 1'b1;
      end else if (tab_rdata_valid) begin
        table_reading <= 1'b0;
      end

      if (rb_load_register || (table_reading && tab_rdata_valid)) begin
        rb_valid <= 1'b1;
      end else if (rb_ready) begin
        rb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_load_register || rb_load_table) begin
      rb_data[31:16] <= {2'b10, rb_target, rb_address};
    end

    if (rb_load_register) begin
      rb_data[15:0] <= register_hit ? rd_data : 16'h0000;
    end else if (table_reading && tab_rdata_valid) begin
      rb_data[15:0] <= tab_rdata;
    end
  end

endmodule
