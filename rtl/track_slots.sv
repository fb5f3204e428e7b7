// Track slot predictors with their next-frame seed sets and frame contexts.
module track_slots #(
  parameter int SLOTS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,       // asserted at once, for seed_ready
  input  logic                         scan_en,

  input  logic                         seed_valid,
  input  logic [47:0]                  seed_data,
  output logic                         seed_ready,

  input  logic                         link_in_reset,    // link reset seen in the core
  input  logic                         frame_open,       // the parser takes a frame start

  input  logic                         activate,         // from the cluster buffer read sequencer
  output logic                         activate_ok,
  output logic                         next_context,     // context that the next activation takes
  input  logic                         step,             // row's last word leaves edge 2

  output logic [SLOTS-1:0]             slot_active,
  output logic [SLOTS-1:0][13:0]       pad_pred,
  output logic [SLOTS-1:0][16:0]       time_pred,
  output logic                         frame_context,

  output logic [1:0][SLOTS-1:0]        context_mask,
  input  logic                         context_release,
  input  logic                         release_context
);

  // SEED PORT

  logic        seed_word_valid;
  logic [47:0] seed_word;
  logic        set_closed;
  logic        closing;
  logic        set_taken;

  assign closing = seed_valid & seed_ready & seed_data[47];

  // Flops at the pins, loaded every cycle
  always_ff @(posedge clk) begin
    seed_word <= seed_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_word_valid <= 1'b0;
    end else begin
      seed_word_valid <= seed_valid & seed_ready & ~link_in_reset;
    end
  end

  // A link reset drops the set being loaded and a closed set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_closed <= 1'b0;
    end else begin
      set_closed <= ~link_in_reset & ((set_closed & ~set_taken) | (seed_word_valid & seed_word[47]));
    end
  end

  // seed_ready falls at the edge that takes the last seed, so no word follows
  // it. A core reset clears it at once, two edges ahead of the rest.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      seed_ready <= 1'b0;
    end else begin
      seed_ready <= ~link_in_reset & ~closing & ~((set_closed & ~set_taken) | (seed_word_valid & seed_word[47]));
    end
  end

  // FRAMES OPENED BEFORE A LINK RESET
  // Frames that the parser opened before a link reset and that are not yet
  // activated are all aborted ones. They take no set, so the first set sent
  // after the reset goes to the first frame after it. At most about a dozen
  // frames fit between the parser and activation.
  logic [4:0] frames_waiting;
  logic [4:0] frames_waiting_next;
  logic [4:0] frames_stale;
  logic       stale_frame;

  assign frames_waiting_next = frames_waiting + 5'(frame_open) - 5'(activate);
  assign stale_frame         = frames_stale != 5'd0;
  assign set_taken           = activate & ~stale_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_waiting <= '0;
      frames_stale   <= '0;
    end else begin
      frames_waiting <= frames_waiting_next;
      if (link_in_reset) begin
        frames_stale <= frames_waiting_next;
      end else if (activate && stale_frame) begin
        frames_stale <= frames_stale - 5'd1;
      end
    end
  end

  // Seed fields
  logic [4:0]  seed_slot;
  logic [10:0] seed_pad;
  logic [13:0] seed_time;
  logic [6:0]  seed_pad_step;
  logic [9:0]  seed_time_step;

  assign seed_slot      = seed_word[46:42];
  assign seed_pad       = seed_word[41:31];
  assign seed_time      = seed_word[30:17];
  assign seed_pad_step  = seed_word[16:10];
  assign seed_time_step = seed_word[9:0];

  // CONTEXTS

  logic [1:0]       context_busy;
  logic [SLOTS-1:0] next_named;

  assign next_context = ~frame_context;
  assign activate_ok      = (set_closed | stale_frame) & ~context_busy[next_context];

  // First activation after reset takes context 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_context      <= 1'b1;
      context_busy <= 2'b00;
      context_mask <= '0;
    end else begin
      if (activate) begin
        frame_context <= next_context;
      end
      for (int index = 0; index < 2; index++) begin
        if (activate && next_context == index[0]) begin
          context_busy[index] <= 1'b1;
        end else if (context_release && release_context == index[0]) begin
          context_busy[index] <= 1'b0;
        end
      end
      if (activate) begin
        context_mask[next_context] <= stale_frame ? '0 : next_named;
      end
    end
  end

  // SLOTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_named  <= '0;
      slot_active <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (set_taken || link_in_reset) begin
          next_named[slot] <= 1'b0;
        end else if (seed_word_valid && seed_slot == 5'(slot)) begin
          next_named[slot] <= 1'b1;
        end
      end
      if (activate) begin
        slot_active <= stale_frame ? '0 : next_named;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        seed_write;
    logic        next_clk;
    logic        active_clk;
    logic [10:0] next_pad;
    logic [13:0] next_time;
    logic [6:0]  next_pad_step;
    logic [9:0]  next_time_step;
    logic [6:0]  pad_step;
    logic [9:0]  time_step;
    logic [13:0] pad_value;
    logic [16:0] time_value;

    // Next-frame copy
    assign seed_write = seed_word_valid && seed_slot == 5'(slot);

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (seed_write),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_pad       <= seed_pad;
      next_time      <= seed_time;
      next_pad_step  <= seed_pad_step;
      next_time_step <= seed_time_step;
    end

    // Active copy
    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (activate | step),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (activate) begin
        pad_value  <= {3'b000, next_pad};
        time_value <= {3'b000, next_time};
        pad_step   <= next_pad_step;
        time_step  <= next_time_step;
      end else begin
        pad_value  <= pad_value + {{7{pad_step[6]}}, pad_step};
        time_value <= time_value + {{7{time_step[9]}}, time_step};
      end
    end

    assign pad_pred[slot]  = pad_value;
    assign time_pred[slot] = time_value;
  end

endmodule
