// Sample FIFO from the link clock to the core clock, cleared by handshake.
module sample_fifo (
  // LINK SIDE
  input  logic        link_clk,
  input  logic        link_rst_n,          // link_rst_n_sync
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,          // core_rst_n_sync
  input  logic        link_reset_seen_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        link_in_reset,
  output logic        cleared,

  input  logic        scan_en
);

  localparam int DEPTH = 16;

  typedef enum logic [1:0] {
    CLEAR_REQUEST,
    CLEAR_RELEASE,
    CLEAR_WAIT,
    READING
  } clear_state_t;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Pointers and handshake flops crossing between the clocks
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic        clear_request;
  logic        clear_ack;

  // LINK INPUT REGISTERS
  logic        input_valid;
  logic [31:0] input_data;
  logic        request_link;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid & smp_ready & ~request_link;
    end
  end

  always_ff @(posedge link_clk) begin
    input_data <= smp_data;
  end

  // READ POINTER INTO THE LINK DOMAIN
  logic [4:0] read_gray_link;

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (link_clk),
      .rst_n    (link_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_link[i])
    );
  end

  sync_bit u_request_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (clear_request),
    .data_out (request_link)
  );

  // WRITE POINTER
  // Never reset: only the handshake may move it to 0, while the core reads nothing.
  logic [4:0] write_bin;
  logic [4:0] write_next;

  assign write_next = write_bin + 5'd1;

  always_ff @(posedge link_clk) begin
    if (request_link) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (input_valid) begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // LINK CONTROL
  // Space is counted for the word in the input register and for one more that
  // may be taken while smp_ready is high, so an accepted word is never held back.
  logic       link_open;
  logic [4:0] occupancy;
  logic [5:0] committed;

  assign occupancy = write_bin - from_gray(read_gray_link);
  assign committed = {1'b0, occupancy} + {5'd0, input_valid} + {5'd0, smp_ready};

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      clear_ack <= 1'b0;
      link_open <= 1'b0;
      smp_ready <= 1'b0;
    end else if (request_link) begin
      clear_ack <= 1'b1;
      link_open <= 1'b0;
      smp_ready <= 1'b0;
    end else if (clear_ack) begin
      clear_ack <= 1'b0;
      link_open <= 1'b1;
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= link_open & (committed < 6'(DEPTH));
    end
  end

  // FIFO WORDS
  logic [31:0] fifo_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (link_clk),
      .enable      (input_valid & (write_bin[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= input_data;
    end

    assign fifo_word[i] = stored;
  end

  // CORE SYNCHRONIZERS
  logic [4:0] write_gray_core;
  logic       ack_core;
  logic       link_reset_seen_core;

  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_core[i])
    );
  end

  sync_bit u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (clear_ack),
    .data_out (ack_core)
  );

  // The link reset level is asserted asynchronously, so it is synchronized
  // again before it fans out into core control.
  sync_bit u_link_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (link_reset_seen_n),
    .data_out (link_reset_seen_core)
  );

  assign link_in_reset = ~link_reset_seen_core;

  // CLEAR HANDSHAKE
  clear_state_t clear_state;
  logic         take_ack;

  assign take_ack = (clear_state == CLEAR_REQUEST) & ack_core & ~link_in_reset;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_state   <= CLEAR_REQUEST;
      clear_request <= 1'b1;
      cleared       <= 1'b0;
    end else begin
      cleared <= 1'b0;

      if (link_in_reset) begin
        clear_state   <= CLEAR_REQUEST;
        clear_request <= 1'b1;
      end else begin
        case (clear_state)
          CLEAR_REQUEST: begin
            if (ack_core) begin
              clear_state <= CLEAR_RELEASE;
            end
          end

          CLEAR_RELEASE: begin
            clear_request <= 1'b0;
            clear_state   <= CLEAR_WAIT;
          end

          CLEAR_WAIT: begin
            if (!ack_core) begin
              clear_state <= READING;
              cleared     <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // READ POINTER
  logic       reading;
  logic       pop;
  logic [4:0] read_bin;
  logic [4:0] read_next;

  assign reading   = (clear_state == READING) & ~link_in_reset;
  assign pop       = reading & (read_gray != write_gray_core) & (~word_valid | word_ready);
  assign read_next = read_bin + 5'd1;

  always_ff @(posedge core_clk) begin
    if (take_ack) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else if (!reading) begin
      word_valid <= 1'b0;
    end else if (pop) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      word_data <= fifo_word[read_bin[3:0]];
    end
  end

endmodule
