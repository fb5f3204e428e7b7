// Cluster buffer, two row buffers filled by the gain stage and read by association.
module cluster_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // TOKENS FROM THE GAIN STAGE
  input  logic        g_valid,
  output logic        g_ready,
  input  logic [1:0]  g_kind,
  input  logic        g_frame_end,
  input  logic [4:0]  g_frame,
  input  logic [16:0] g_charge,
  input  logic        g_sat,
  input  logic [10:0] g_pad_pos,
  input  logic [13:0] g_time_pos,

  // WORDS TO ASSOCIATION
  output logic        w_valid,
  output logic        w_cluster,
  output logic [47:0] w_word,           // from the SRAM pins
  output logic        w_row_last,
  output logic        w_frame_first,
  output logic [4:0]  w_frame,
  output logic        w_frame_last,
  output logic        w_abort,
  output logic [7:0]  w_dropped,

  // ACTIVATION
  input  logic        activate_ok,
  output logic        activate,

  // STATUS
  output logic        perf_busy,
  output logic        perf_read,
  output logic        cbuf_idle
);

  localparam logic [1:0] KIND_CLUSTER     = 2'd0;
  localparam logic [1:0] KIND_ROW_END     = 2'd1;
  localparam logic [1:0] KIND_ABORT       = 2'd2;
  localparam logic [1:0] KIND_FRAME_START = 2'd3;
  localparam logic [8:0] ROW_LIMIT        = 9'd256;

  // BUFFER STATE
  logic [1:0]       handed;
  logic [1:0][8:0]  count;
  logic [1:0]       frame_first;
  logic [1:0][4:0]  frame_number;
  logic [1:0]       frame_last;
  logic [1:0]       aborted;
  logic [1:0][7:0]  dropped;

  // WRITER
  logic       fill;               // buffer being filled
  logic [4:0] current_frame;
  logic [7:0] frame_dropped;
  logic       take;
  logic       take_cluster;
  logic       store;
  logic       hand_over;

  assign g_ready      = ~handed[fill];
  assign take         = g_valid & g_ready;
  assign take_cluster = take & (g_kind == KIND_CLUSTER);
  assign store        = take_cluster & (count[fill] != ROW_LIMIT);
  assign hand_over    = take & ((g_kind == KIND_ROW_END) | (g_kind == KIND_ABORT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill          <= 1'b0;
      frame_dropped <= '0;
    end else begin
      if (take && g_kind == KIND_FRAME_START) begin
        frame_dropped <= '0;
      end else if (take_cluster && !store && frame_dropped != 8'hff) begin
        frame_dropped <= frame_dropped + 8'd1;
      end

      if (hand_over) begin
        fill <= ~fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && g_kind == KIND_FRAME_START) begin
      current_frame <= g_frame;
    end
  end

  // READ SEQUENCER
  // Reads are issued only on one phase of a free-running toggle, so every
  // cluster reaches the state memories on the same parity of edges.
  logic       phase;
  logic       current;            // buffer being read
  logic [8:0] read_index;
  logic       first_word;
  logic       marker;
  logic       last_word;
  logic       issue;
  logic       read_enable;

  assign first_word  = (read_index == 9'd0);
  assign marker      = (count[current] == 9'd0);
  assign last_word   = marker | (read_index == count[current] - 9'd1);
  assign issue       = phase & handed[current] & (~(first_word & frame_first[current]) | activate_ok);
  assign read_enable = issue & ~marker;
  assign activate    = issue & first_word & frame_first[current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      current    <= 1'b0;
      read_index <= '0;
    end else begin
      phase <= ~phase;

      if (issue && last_word) begin
        current    <= ~current;
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 9'd1;
      end
    end
  end

  // BUFFER FLAGS
  for (genvar b = 0; b < 2; b++) begin : g_flags
    logic filling;
    logic freed;

    assign filling = (fill == 1'(b)) & ~handed[b];
    assign freed   = issue & last_word & (current == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        handed[b]      <= 1'b0;
        count[b]       <= '0;
        frame_first[b] <= 1'b0;
      end else if (freed) begin
        handed[b]      <= 1'b0;
        count[b]       <= '0;
        frame_first[b] <= 1'b0;
      end else if (filling && take) begin
        if (store) begin
          count[b] <= count[b] + 9'd1;
        end

        if (g_kind == KIND_FRAME_START) begin
          frame_first[b] <= 1'b1;
        end

        if (g_kind == KIND_ABORT) begin
          count[b] <= '0;
        end

        if (hand_over) begin
          handed[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (filling && hand_over) begin
        frame_number[b] <= current_frame;
        frame_last[b]   <= g_frame_end | (g_kind == KIND_ABORT);
        aborted[b]      <= (g_kind == KIND_ABORT);
        dropped[b]      <= (g_kind == KIND_ROW_END && g_frame_end) ? frame_dropped : 8'd0;
      end
    end
  end

  // ROW BUFFERS
  logic [47:0] cluster_word;
  logic [47:0] read_data0;
  logic [47:0] read_data1;

  assign cluster_word = {5'b00000, g_time_pos, g_pad_pos, g_sat, g_charge};

  // A handed buffer is only read, any other is only written
  ram_1p_256x48 u_row_buffer0 (
    .clk        (clk),
    .enable     (handed[0] ? (read_enable & ~current) : (store & ~fill)),
    .write      (~handed[0]),
    .addr       (handed[0] ? read_index[7:0] : count[0][7:0]),
    .write_data (cluster_word),
    .write_mask ({48{1'b1}}),
    .read_data  (read_data0)
  );

  ram_1p_256x48 u_row_buffer1 (
    .clk        (clk),
    .enable     (handed[1] ? (read_enable & current) : (store & fill)),
    .write      (~handed[1]),
    .addr       (handed[1] ? read_index[7:0] : count[1][7:0]),
    .write_data (cluster_word),
    .write_mask ({48{1'b1}}),
    .read_data  (read_data1)
  );

  // EDGE 0 REGISTERS
  logic word_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid   <= 1'b0;
      perf_read <= 1'b0;
      perf_busy <= 1'b0;
    end else begin
      w_valid   <= issue;
      perf_read <= read_enable;
      perf_busy <= (handed[0] & (count[0] != 9'd0)) | (handed[1] & (count[1] != 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    word_buffer   <= current;
    w_cluster     <= ~marker;
    w_row_last    <= last_word;
    w_frame_first <= first_word & frame_first[current];
    w_frame       <= frame_number[current];
    w_frame_last  <= last_word & frame_last[current];
    w_abort       <= last_word & aborted[current];
    w_dropped     <= last_word ? dropped[current] : 8'd0;
  end

  assign w_word = word_buffer ? read_data1 : read_data0;

  assign cbuf_idle = ~(handed[0] | handed[1] | w_valid);

endmodule
