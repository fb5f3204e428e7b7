// Truncated means, frame trailers and readback words on the result port.
module result_unit #(
  parameter int SLOTS = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // asserted at once, for res_valid

  // Frame token from the state update
  input  logic                  done_valid,
  input  logic                  done_ctx,
  input  logic                  done_abort,
  input  logic [4:0]            done_frame,
  input  logic [7:0]            done_dropped,

  input  logic [1:0][SLOTS-1:0] context_mask,
  output logic                  context_release,
  output logic                  release_context,

  // State memory read port
  output logic                  read_request,
  output logic                  read_ctx,
  output logic [4:0]            read_slot,
  input  logic                  read_grant,
  input  logic                  read_data_valid,
  input  logic [319:0]          read_word,

  input  logic                  rb_valid,
  output logic                  rb_ready,
  input  logic [31:0]           rb_data,

  output logic                  res_valid,
  output logic [31:0]           res_data,
  input  logic                  res_ready
);

  // PENDING FRAMES

  logic       report_ctx;
  logic [1:0] pending;
  logic [1:0] pending_abort;
  logic [1:0][4:0] pending_frame;
  logic [1:0][7:0] pending_dropped;
  logic       trailer_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= '0;
      pending_abort   <= '0;
      pending_frame   <= '0;
      pending_dropped <= '0;
    end else begin
      for (int ctx = 0; ctx < 2; ctx++) begin
        if (done_valid && done_ctx == ctx[0]) begin
          pending[ctx]         <= 1'b1;
          pending_abort[ctx]   <= done_abort;
          pending_frame[ctx]   <= done_frame;
          pending_dropped[ctx] <= done_dropped;
        end else if (trailer_push && report_ctx == ctx[0]) begin
          pending[ctx] <= 1'b0;
        end
      end
    end
  end

  // SEQUENCER

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    READ,
    LOAD,
    SUBTRACT,
    DIVIDE,
    EMIT,
    TRAILER
  } phase_t;

  phase_t             phase;
  logic [4:0]         slot;
  logic [15:0][16:0]  entries;
  logic [24:0]        value;        // numerator, then quotient
  logic [6:0]         remainder;
  logic [6:0]         count;
  logic [6:0]         divisor;
  logic [4:0]         subtract_left;
  logic [4:0]         divide_left;
  logic [7:0]         saturated;
  logic               word_push;

  logic [15:0] load_flags;
  logic [4:0]  load_saturated;
  logic [8:0]  saturated_sum;
  logic [6:0]  load_count;
  logic [7:0]  shifted;
  logic        fits;
  logic [31:0] walk_mask;

  always_comb begin
    load_saturated = '0;
    for (int index = 0; index < 16; index++) begin
      load_flags[index] = read_word[18*index + 17];
      load_saturated    = load_saturated + {4'b0000, load_flags[index]};
    end
    saturated_sum = {1'b0, saturated} + {4'b0000, load_saturated};
    load_count    = read_word[319:313];
    shifted       = {remainder, value[24]};
    fits          = shifted >= {1'b0, divisor};
    walk_mask     = 32'(context_mask[report_ctx]);
  end

  assign read_request    = phase == READ;
  assign read_ctx        = report_ctx;
  assign read_slot       = slot;
  assign context_release = trailer_push;
  assign release_context = report_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      report_ctx    <= 1'b0;
      slot          <= '0;
      count         <= '0;
      divisor       <= '0;
      subtract_left <= '0;
      divide_left   <= '0;
      saturated     <= '0;
      value         <= '0;
      remainder     <= '0;
    end else begin
      case (phase)
        IDLE: begin
          slot      <= '0;
          saturated <= '0;
          if (pending[report_ctx]) begin
            phase <= pending_abort[report_ctx] ? TRAILER : SCAN;
          end
        end

        // Active slots of the context in increasing order
        SCAN: begin
          if (slot == 5'(SLOTS)) begin
            phase <= TRAILER;
          end else if (walk_mask[slot]) begin
            phase <= READ;
          end else begin
            slot <= slot + 5'd1;
          end
        end

        READ: begin
          if (read_grant) begin
            phase <= LOAD;
          end
        end

        LOAD: begin
          if (read_data_valid) begin
            value         <= read_word[312:288];
            count         <= load_count;
            divisor       <= load_count - {2'b00, load_count[6:2]};
            subtract_left <= load_count[6:2];
            divide_left   <= 5'd25;
            remainder     <= '0;
            saturated     <= saturated_sum[8] ? 8'hff : saturated_sum[7:0];
            phase         <= SUBTRACT;
          end
        end

        // Largest count/4 entries leave the sum
        SUBTRACT: begin
          if (subtract_left != '0) begin
            value         <= value - {8'b0, entries[0]};
            subtract_left <= subtract_left - 5'd1;
          end else if (count == '0) begin
            phase <= EMIT;
          end else begin
            phase <= DIVIDE;
          end
        end

        // Restoring division, one quotient bit a cycle
        DIVIDE: begin
          if (divide_left != '0) begin
            if (fits) begin
              remainder <= 7'(shifted - {1'b0, divisor});
            end else begin
              remainder <= shifted[6:0];
            end
            value       <= {value[23:0], fits};
            divide_left <= divide_left - 5'd1;
          end else begin
            phase <= EMIT;
          end
        end

        EMIT: begin
          if (word_push) begin
            slot  <= slot + 5'd1;
            phase <= SCAN;
          end
        end

        TRAILER: begin
          if (word_push) begin
            report_ctx <= ~report_ctx;
            phase      <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Entry shift register for the subtraction
  always_ff @(posedge clk) begin
    if (phase == LOAD && read_data_valid) begin
      for (int index = 0; index < 16; index++) begin
        entries[index] <= read_word[18*index +: 17];
      end
    end else if (phase == SUBTRACT) begin
      entries <= {17'b0, entries[15:1]};
    end
  end

  // OUTPUT WORDS

  logic [31:0] result_word;
  logic [31:0] trailer_word;
  logic        aborted;

  assign aborted      = pending_abort[report_ctx];
  assign result_word  = {2'b00, slot, count, 1'b0, value[16:0]};
  assign trailer_word = {2'b01, aborted, 8'd0,
                         aborted ? 8'd0 : pending_dropped[report_ctx],
                         aborted ? 8'd0 : saturated,
                         pending_frame[report_ctx]};

  logic        stage_valid;
  logic [31:0] stage_data;
  logic        frame_open;
  logic        readback_push;
  logic        word_ready;
  logic        output_load;

  // A readback goes out between frames, and before a frame's first word
  assign rb_ready      = ~stage_valid & ~frame_open;
  assign readback_push = rb_valid & rb_ready;
  assign word_ready    = phase == EMIT || phase == TRAILER;
  assign word_push     = word_ready & ~stage_valid & ~readback_push;
  assign trailer_push  = word_push & (phase == TRAILER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (trailer_push) begin
      frame_open <= 1'b0;
    end else if (word_push) begin
      frame_open <= 1'b1;
    end
  end

  // res_ready enables the output register directly, so a word is never sent twice
  assign output_load = res_ready | ~res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      res_data    <= '0;
    end else begin
      if (readback_push) begin
        stage_valid <= 1'b1;
        stage_data  <= rb_data;
      end else if (word_push) begin
        stage_valid <= 1'b1;
        stage_data  <= phase == TRAILER ? trailer_word : result_word;
      end else if (output_load) begin
        stage_valid <= 1'b0;
      end
      if (output_load) begin
        res_data <= stage_data;
      end
    end
  end

  // A core reset clears res_valid at once, two edges ahead of the rest
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= stage_valid;
    end
  end

endmodule
