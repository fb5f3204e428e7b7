// Nearest free track slot for each cluster, one cluster every two cycles.
module association #(
  parameter int SLOTS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Edge 1 inputs from the cluster buffer
  input  logic                         w_valid,
  input  logic                         w_cluster,
  input  logic [42:0]                  w_word,      // bits 47:43 of a cluster word are zero
  input  logic                         w_row_last,
  input  logic [4:0]                   w_frame,
  input  logic                         w_frame_last,
  input  logic                         w_abort,
  input  logic [7:0]                   w_dropped,

  input  logic [7:0]                   pad_window,
  input  logic [9:0]                   time_window,

  input  logic [SLOTS-1:0]             slot_active,
  input  logic [SLOTS-1:0][13:0]       pad_pred,
  input  logic [SLOTS-1:0][16:0]       time_pred,
  input  logic                         frame_context,
  output logic                         step,

  // Edge 4 outputs to the state update
  output logic                         u_cluster,   // a cluster is at edge 4, matched or not
  output logic                         u_valid,
  output logic                         u_ctx,
  output logic [4:0]                   u_slot,
  output logic [16:0]                  u_charge,
  output logic                         u_sat,
  output logic                         u_unmatched,
  output logic                         u_frame_last,
  output logic                         u_abort,
  output logic [4:0]                   u_frame,
  output logic [7:0]                   u_dropped,

  output logic                         assoc_idle
);

  localparam int LEAVES      = 1 << $clog2(SLOTS);
  localparam int LEVELS      = $clog2(SLOTS);
  localparam int EARLY       = LEVELS / 2;          // tree levels before the edge 3 flops
  localparam int GROUPS      = LEAVES >> EARLY;
  localparam logic [10:0] FAR = 11'h7ff;

  // EDGE 1, CLUSTER WORD

  logic        s1_valid;
  logic        s1_cluster;
  logic [42:0] s1_word;
  logic        s1_row_last;
  logic        s1_frame_last;
  logic        s1_abort;
  logic [4:0]  s1_frame;
  logic [7:0]  s1_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_cluster <= 1'b0;
    end else begin
      s1_valid   <= w_valid;
      s1_cluster <= w_valid & w_cluster;
    end
  end

  always_ff @(posedge clk) begin
    s1_word       <= w_word;
    s1_row_last   <= w_row_last;
    s1_frame_last <= w_frame_last;
    s1_abort      <= w_abort;
    s1_frame      <= w_frame;
    s1_dropped    <= w_dropped;
  end

  // Predictions step at the edge that takes the row's last word into edge 2
  assign step = s1_valid & s1_row_last;

  // EDGE 2, WINDOW TESTS

  logic [10:0] pad_position;
  logic [13:0] time_position;

  assign pad_position  = s1_word[28:18];
  assign time_position = s1_word[42:29];

  logic [SLOTS-1:0]      window_hit;
  logic [SLOTS-1:0][7:0] pad_offset;
  logic [SLOTS-1:0][9:0] time_offset;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [14:0] pad_up;
      logic [14:0] pad_down;
      logic [17:0] time_up;
      logic [17:0] time_down;
      logic        pad_inside;
      logic        time_inside;

      // Both differences in parallel. The window test takes each one against
      // the window, which keeps the sign select out of the compare path.
      pad_up      = {4'b0000, pad_position} - {pad_pred[slot][13], pad_pred[slot]};
      pad_down    = {pad_pred[slot][13], pad_pred[slot]} - {4'b0000, pad_position};
      time_up     = {4'b0000, time_position} - {time_pred[slot][16], time_pred[slot]};
      time_down   = {time_pred[slot][16], time_pred[slot]} - {4'b0000, time_position};

      pad_inside  = (pad_up[14] | (pad_up[13:8] == '0 && pad_up[7:0] <= pad_window))
                  & (pad_down[14] | (pad_down[13:8] == '0 && pad_down[7:0] <= pad_window));
      time_inside = (time_up[17] | (time_up[16:10] == '0 && time_up[9:0] <= time_window))
                  & (time_down[17] | (time_down[16:10] == '0 && time_down[9:0] <= time_window));

      window_hit[slot]  = slot_active[slot] & pad_inside & time_inside;
      pad_offset[slot]  = pad_up[14] ? pad_down[7:0] : pad_up[7:0];
      time_offset[slot] = time_up[17] ? time_down[9:0] : time_up[9:0];
    end
  end

  logic                  s2_valid;
  logic                  s2_cluster;
  logic [SLOTS-1:0]      s2_hit;
  logic [SLOTS-1:0][7:0] s2_pad_offset;
  logic [SLOTS-1:0][9:0] s2_time_offset;
  logic [17:0]           s2_charge;
  logic                  s2_ctx;
  logic                  s2_row_last;
  logic                  s2_frame_last;
  logic                  s2_abort;
  logic [4:0]            s2_frame;
  logic [7:0]            s2_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_cluster <= 1'b0;
      s2_hit     <= '0;
    end else begin
      s2_valid   <= s1_valid;
      s2_cluster <= s1_cluster;
      s2_hit     <= s1_cluster ? window_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    s2_pad_offset  <= pad_offset;
    s2_time_offset <= time_offset;
    s2_charge      <= s1_word[17:0];
    s2_ctx         <= frame_context;
    s2_row_last    <= s1_row_last;
    s2_frame_last  <= s1_frame_last;
    s2_abort       <= s1_abort;
    s2_frame       <= s1_frame;
    s2_dropped     <= s1_dropped;
  end

  // EDGE 3, DISTANCES AND FIRST HALF OF THE TREE

  logic [SLOTS-1:0] free_mask;

  logic [LEVELS:0][LEAVES-1:0][10:0] early_distance;
  logic [LEVELS:0][LEAVES-1:0][4:0]  early_slot;

  always_comb begin
    early_distance = '1;
    early_slot     = '0;
    for (int slot = 0; slot < LEAVES; slot++) begin
      early_slot[0][slot] = 5'(slot);
      if (slot < SLOTS) begin
        early_distance[0][slot] = ({3'b000, s2_pad_offset[slot]} + {1'b0, s2_time_offset[slot]})
                                | {11{~(s2_hit[slot] & free_mask[slot])}};
      end
    end

    // Lower slot wins on equal distances
    for (int level = 1; level <= EARLY; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        if (early_distance[level-1][2*node+1] < early_distance[level-1][2*node]) begin
          early_distance[level][node] = early_distance[level-1][2*node+1];
          early_slot[level][node]     = early_slot[level-1][2*node+1];
        end else begin
          early_distance[level][node] = early_distance[level-1][2*node];
          early_slot[level][node]     = early_slot[level-1][2*node];
        end
      end
    end
  end

  logic                         s3_valid;
  logic                         s3_cluster;
  logic [GROUPS-1:0][10:0]      s3_distance;
  logic [GROUPS-1:0][4:0]       s3_slot;
  logic [17:0]                  s3_charge;
  logic                         s3_ctx;
  logic                         s3_row_last;
  logic                         s3_frame_last;
  logic                         s3_abort;
  logic [4:0]                   s3_frame;
  logic [7:0]                   s3_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_cluster <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_cluster <= s2_cluster;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      s3_distance[group] <= early_distance[EARLY][group];
      s3_slot[group]     <= early_slot[EARLY][group];
    end
    s3_charge     <= s2_charge;
    s3_ctx        <= s2_ctx;
    s3_row_last   <= s2_row_last;
    s3_frame_last <= s2_frame_last;
    s3_abort      <= s2_abort;
    s3_frame      <= s2_frame;
    s3_dropped    <= s2_dropped;
  end

  // EDGE 4, WINNER

  logic [LEVELS-EARLY:0][GROUPS-1:0][10:0] late_distance;
  logic [LEVELS-EARLY:0][GROUPS-1:0][4:0]  late_slot;

  always_comb begin
    late_distance    = '1;
    late_slot        = '0;
    late_distance[0] = s3_distance;
    late_slot[0]     = s3_slot;
    for (int level = 1; level <= LEVELS - EARLY; level++) begin
      for (int node = 0; node < (GROUPS >> level); node++) begin
        if (late_distance[level-1][2*node+1] < late_distance[level-1][2*node]) begin
          late_distance[level][node] = late_distance[level-1][2*node+1];
          late_slot[level][node]     = late_slot[level-1][2*node+1];
        end else begin
          late_distance[level][node] = late_distance[level-1][2*node];
          late_slot[level][node]     = late_slot[level-1][2*node];
        end
      end
    end
  end

  logic found;

  assign found = late_distance[LEVELS-EARLY][0] != FAR;

  assign u_cluster    = s3_cluster;
  assign u_valid      = s3_cluster & found;
  assign u_unmatched  = s3_cluster & ~found;
  assign u_slot       = late_slot[LEVELS-EARLY][0];
  assign u_ctx        = s3_ctx;
  assign u_charge     = s3_charge[16:0];
  assign u_sat        = s3_charge[17];
  assign u_frame_last = s3_valid & s3_row_last & (s3_frame_last | s3_abort);
  assign u_abort      = s3_abort;
  assign u_frame      = s3_frame;
  assign u_dropped    = s3_dropped;

  // Free mask, refilled by the row's last word. It refills to every slot, not
  // the active set, because activation may come after that word reaches edge 4
  // and the window test already holds the active bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else if (s3_valid && s3_row_last) begin
      free_mask <= '1;
    end else if (u_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_slot == 5'(slot)) begin
          free_mask[slot] <= 1'b0;
        end
      end
    end
  end

  assign assoc_idle = ~(s1_valid | s2_valid | s3_valid);

endmodule
