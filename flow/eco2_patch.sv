// Logic that the second late change adds to the routed base, around the new unmatched count.
module eco2_patch (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       s3_cluster,          // association, a cluster at edge 4
  input  logic       u_valid,             // association, that cluster matched a slot
  input  logic       s3_ctx,
  input  logic [1:0] context_busy,
  input  logic       report_ctx,

  input  logic [2:0] phase,               // result unit
  input  logic       stage_valid,
  input  logic       frame_open,
  input  logic       rb_valid,
  input  logic [1:0] pending_abort,

  input  logic [7:0] stage_data_in,       // trailer bits [28:21] of the output stage, as the base loads them
  output logic [7:0] stage_data_next
);

  logic [7:0] trailer_unmatched;

  unmatched_count u_unmatched_count (
    .clk               (clk),
    .rst_n             (rst_n),
    .unmatched         (s3_cluster & ~u_valid),
    .unmatched_context (s3_ctx),
    .context_busy      (context_busy),
    .report_context    (report_ctx),
    .trailer_unmatched (trailer_unmatched)
  );

  // The base loads zeros into these bits with the trailer, so the count is
  // ORed in exactly when the trailer is pushed and its frame was not aborted.
  logic trailer_push;

  assign trailer_push    = (phase == 3'd7) & ~stage_valid & (~rb_valid | frame_open);
  assign stage_data_next = stage_data_in | ({8{trailer_push & ~pending_abort[report_ctx]}} & trailer_unmatched);

endmodule
