// Medlar-DEDX top level, the dE/dx unit of a TPC readout concentrator.
module medlar_dedx #(
  parameter int SLOTS = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,

  input  logic        seed_valid,
  input  logic [47:0] seed_data,
  output logic        seed_ready,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // RESETS

  logic core_rst_n_sync;
  logic link_rst_n_sync;
  logic link_reset_seen_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n_sync)
  );

  // The core logic takes a copy whose assertion also waits for core_clk, so
  // the controls of the tables, which a core reset keeps, change only at an
  // edge. seed_ready and res_valid take the first copy and fall at once.
  logic core_rst_n_clocked;

  reset_sync_clocked u_core_reset_clocked (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n_sync),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n_clocked)
  );

  // A core reset also restarts the link side of the FIFO clear handshake
  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_rst_n_sync)
  );

  // Core-domain view of the link reset, used as data
  reset_sync u_link_reset_seen (
    .clk       (core_clk),
    .rst_in_n  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_reset_seen_n)
  );

  // SAMPLE FIFO

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready;
  logic        link_in_reset;
  logic        cleared;

  sample_fifo u_fifo (
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n_sync),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_clocked),
    .link_reset_seen_n (link_reset_seen_n),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_ready        (word_ready),
    .link_in_reset     (link_in_reset),
    .cleared           (cleared),
    .scan_en           (scan_en)
  );

  // STREAM PARSER

  logic        ev_valid;
  logic        ev_ready;
  logic [2:0]  ev_kind;
  logic [5:0]  ev_pad;
  logic [8:0]  ev_time;
  logic [9:0]  ev_adc;
  logic [5:0]  ev_row;
  logic [4:0]  ev_frame;
  logic        pipe_empty;
  logic        wr_valid;
  logic [3:0]  wr_addr;
  logic [15:0] wr_data;
  logic [3:0]  rd_addr;
  logic [15:0] rd_data;
  logic        stream_error;
  logic        tab_valid;
  logic        tab_ready;
  logic        tab_write;
  logic        tab_target;
  logic [5:0]  tab_row;
  logic [5:0]  tab_pad;
  logic [8:0]  tab_time;
  logic [15:0] tab_data;
  logic        tab_rdata_valid;
  logic [15:0] tab_rdata;
  logic        rb_valid;
  logic        rb_ready;
  logic [31:0] rb_data;
  logic        frame_open;

  stream_parser u_parser (
    .clk             (core_clk),
    .rst_n           (core_rst_n_clocked),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .link_in_reset   (link_in_reset),
    .cleared         (cleared),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_kind         (ev_kind),
    .ev_pad          (ev_pad),
    .ev_time         (ev_time),
    .ev_adc          (ev_adc),
    .ev_row          (ev_row),
    .ev_frame        (ev_frame),
    .frame_open      (frame_open),
    .pipe_empty      (pipe_empty),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .error           (stream_error),
    .tab_valid       (tab_valid),
    .tab_ready       (tab_ready),
    .tab_write       (tab_write),
    .tab_target      (tab_target),
    .tab_row         (tab_row),
    .tab_pad         (tab_pad),
    .tab_time        (tab_time),
    .tab_data        (tab_data),
    .tab_rdata_valid (tab_rdata_valid),
    .tab_rdata       (tab_rdata),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data)
  );

  // CONFIGURATION REGISTERS

  logic [13:0] threshold;
  logic [7:0]  pad_window;
  logic [9:0]  time_window;
  logic        perf_busy;
  logic        perf_read;

  config_regs #(
    .SLOTS (SLOTS)
  ) u_config (
    .clk         (core_clk),
    .rst_n       (core_rst_n_clocked),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .error       (stream_error),
    .perf_busy   (perf_busy),
    .perf_read   (perf_read),
    .threshold   (threshold),
    .pad_window  (pad_window),
    .time_window (time_window)
  );

  // CLUSTER FINDER

  logic        cl_valid;
  logic        cl_ready;
  logic [1:0]  cl_kind;
  logic        cl_frame_end;
  logic [4:0]  cl_frame;
  logic [13:0] cl_charge;
  logic        cl_sat;
  logic [5:0]  cl_row;
  logic [5:0]  cl_pad;
  logic [8:0]  cl_time;
  logic [10:0] cl_pad_pos;
  logic [13:0] cl_time_pos;
  logic        finder_idle;

  cluster_finder u_finder (
    .clk          (core_clk),
    .rst_n        (core_rst_n_clocked),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_kind      (ev_kind),
    .ev_pad       (ev_pad),
    .ev_time      (ev_time),
    .ev_adc       (ev_adc),
    .ev_row       (ev_row),
    .ev_frame     (ev_frame),
    .threshold    (threshold),
    .cl_valid     (cl_valid),
    .cl_ready     (cl_ready),
    .cl_kind      (cl_kind),
    .cl_frame_end (cl_frame_end),
    .cl_frame     (cl_frame),
    .cl_charge    (cl_charge),
    .cl_sat       (cl_sat),
    .cl_row       (cl_row),
    .cl_pad       (cl_pad),
    .cl_time      (cl_time),
    .cl_pad_pos   (cl_pad_pos),
    .cl_time_pos  (cl_time_pos),
    .finder_idle  (finder_idle)
  );

  // GAIN STAGE

  logic        g_valid;
  logic        g_ready;
  logic [1:0]  g_kind;
  logic        g_frame_end;
  logic [4:0]  g_frame;
  logic [16:0] g_charge;
  logic        g_sat;
  logic [10:0] g_pad_pos;
  logic [13:0] g_time_pos;
  logic        gain_idle;

  gain_stage u_gain (
    .clk             (core_clk),
    .rst_n           (core_rst_n_clocked),
    .scan_en         (scan_en),
    .cl_valid        (cl_valid),
    .cl_ready        (cl_ready),
    .cl_kind         (cl_kind),
    .cl_frame_end    (cl_frame_end),
    .cl_frame        (cl_frame),
    .cl_charge       (cl_charge),
    .cl_sat          (cl_sat),
    .cl_row          (cl_row),
    .cl_pad          (cl_pad),
    .cl_time         (cl_time),
    .cl_pad_pos      (cl_pad_pos),
    .cl_time_pos     (cl_time_pos),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_kind          (g_kind),
    .g_frame_end     (g_frame_end),
    .g_frame         (g_frame),
    .g_charge        (g_charge),
    .g_sat           (g_sat),
    .g_pad_pos       (g_pad_pos),
    .g_time_pos      (g_time_pos),
    .tab_valid       (tab_valid),
    .tab_ready       (tab_ready),
    .tab_write       (tab_write),
    .tab_target      (tab_target),
    .tab_row         (tab_row),
    .tab_pad         (tab_pad),
    .tab_time        (tab_time),
    .tab_data        (tab_data),
    .tab_rdata_valid (tab_rdata_valid),
    .tab_rdata       (tab_rdata),
    .gain_idle       (gain_idle)
  );

  // CLUSTER BUFFER

  logic        w_valid;
  logic        w_cluster;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] w_word;                  // bits 47:43 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        w_row_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        w_frame_first;           // activation is taken from the activate pulse
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  w_frame;
  logic        w_frame_last;
  logic        w_abort;
  logic [7:0]  w_dropped;
  logic        activate;
  logic        activate_ok;
  logic        cbuf_idle;

  cluster_buffer u_cbuf (
    .clk           (core_clk),
    .rst_n         (core_rst_n_clocked),
    .g_valid       (g_valid),
    .g_ready       (g_ready),
    .g_kind        (g_kind),
    .g_frame_end   (g_frame_end),
    .g_frame       (g_frame),
    .g_charge      (g_charge),
    .g_sat         (g_sat),
    .g_pad_pos     (g_pad_pos),
    .g_time_pos    (g_time_pos),
    .w_valid       (w_valid),
    .w_cluster     (w_cluster),
    .w_word        (w_word),
    .w_row_last    (w_row_last),
    .w_frame_first (w_frame_first),
    .w_frame       (w_frame),
    .w_frame_last  (w_frame_last),
    .w_abort       (w_abort),
    .w_dropped     (w_dropped),
    .activate_ok   (activate_ok),
    .activate      (activate),
    .perf_busy     (perf_busy),
    .perf_read     (perf_read),
    .cbuf_idle     (cbuf_idle)
  );

  // TRACK SLOTS

  logic                   next_context;
  logic                   step;
  logic [SLOTS-1:0]       slot_active;
  logic [SLOTS-1:0][13:0] pad_pred;
  logic [SLOTS-1:0][16:0] time_pred;
  logic                   frame_context;
  logic [1:0][SLOTS-1:0]  context_mask;
  logic                   context_release;
  logic                   release_context;

  track_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk             (core_clk),
    .rst_n           (core_rst_n_clocked),
    .port_rst_n      (core_rst_n_sync),
    .scan_en         (scan_en),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_ready      (seed_ready),
    .link_in_reset   (link_in_reset),
    .frame_open      (frame_open),
    .activate        (activate),
    .activate_ok     (activate_ok),
    .next_context    (next_context),
    .step            (step),
    .slot_active     (slot_active),
    .pad_pred        (pad_pred),
    .time_pred       (time_pred),
    .frame_context   (frame_context),
    .context_mask    (context_mask),
    .context_release (context_release),
    .release_context (release_context)
  );

  // ASSOCIATION

  logic        u_cluster;
  logic        u_valid;
  logic        u_ctx;
  logic [4:0]  u_slot;
  logic [16:0] u_charge;
  logic        u_sat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        u_unmatched;             // counted by a later revision
  /* verilator lint_on UNUSEDSIGNAL */
  logic        u_frame_last;
  logic        u_abort;
  logic [4:0]  u_frame;
  logic [7:0]  u_dropped;
  logic        assoc_idle;

  association #(
    .SLOTS (SLOTS)
  ) u_assoc (
    .clk           (core_clk),
    .rst_n         (core_rst_n_clocked),
    .w_valid       (w_valid),
    .w_cluster     (w_cluster),
    .w_word        (w_word[42:0]),
    .w_row_last    (w_row_last),
    .w_frame       (w_frame),
    .w_frame_last  (w_frame_last),
    .w_abort       (w_abort),
    .w_dropped     (w_dropped),
    .pad_window    (pad_window),
    .time_window   (time_window),
    .slot_active   (slot_active),
    .pad_pred      (pad_pred),
    .time_pred     (time_pred),
    .frame_context (frame_context),
    .step          (step),
    .u_cluster     (u_cluster),
    .u_valid       (u_valid),
    .u_ctx         (u_ctx),
    .u_slot        (u_slot),
    .u_charge      (u_charge),
    .u_sat         (u_sat),
    .u_unmatched   (u_unmatched),
    .u_frame_last  (u_frame_last),
    .u_abort       (u_abort),
    .u_frame       (u_frame),
    .u_dropped     (u_dropped),
    .assoc_idle    (assoc_idle)
  );

  assign pipe_empty = finder_idle & gain_idle & cbuf_idle & assoc_idle;

  // STATE UPDATE

  logic         read_request;
  logic         read_ctx;
  logic [4:0]   read_slot;
  logic         read_grant;
  logic         read_data_valid;
  logic [319:0] read_word;
  logic         done_valid;
  logic         done_ctx;
  logic         done_abort;
  logic [4:0]   done_frame;
  logic [7:0]   done_dropped;

  state_update #(
    .SLOTS (SLOTS)
  ) u_state (
    .clk              (core_clk),
    .rst_n            (core_rst_n_clocked),
    .u_cluster        (u_cluster),
    .u_valid          (u_valid),
    .u_ctx            (u_ctx),
    .u_slot           (u_slot),
    .u_charge         (u_charge),
    .u_sat            (u_sat),
    .u_frame_last     (u_frame_last),
    .u_abort          (u_abort),
    .u_frame          (u_frame),
    .u_dropped        (u_dropped),
    .activate         (activate),
    .activate_context (next_context),
    .read_request     (read_request),
    .read_ctx         (read_ctx),
    .read_slot        (read_slot),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_word        (read_word),
    .done_valid       (done_valid),
    .done_ctx         (done_ctx),
    .done_abort       (done_abort),
    .done_frame       (done_frame),
    .done_dropped     (done_dropped)
  );

  // RESULT UNIT

  result_unit #(
    .SLOTS (SLOTS)
  ) u_result (
    .clk             (core_clk),
    .rst_n           (core_rst_n_clocked),
    .port_rst_n      (core_rst_n_sync),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_abort      (done_abort),
    .done_frame      (done_frame),
    .done_dropped    (done_dropped),
    .context_mask    (context_mask),
    .context_release (context_release),
    .release_context (release_context),
    .read_request    (read_request),
    .read_ctx        (read_ctx),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_word       (read_word),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

endmodule
