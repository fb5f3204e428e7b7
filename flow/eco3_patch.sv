// Logic that the third late change builds from spare cells, around the track saturation flag.
module eco3_patch (
  input  logic [15:0] entry_flags,         // saturation flags of the word's 16 entries, as the result unit reads them
  input  logic [2:0]  phase,               // result unit
  input  logic        read_data_valid,
  input  logic        stage_valid,
  input  logic        frame_open,
  input  logic        rb_valid,
  input  logic        flag_held,           // the spare flop that holds the flag

  input  logic        stage_data_in,       // bit 17 of the output stage, as the earlier revisions load it
  output logic        stage_data_next,
  output logic        flag_next
);

  logic load;
  logic result_push;

  assign load      = (phase == 3'd3) & read_data_valid;
  assign flag_next = load ? |entry_flags : flag_held;

  // Bit 17 of a track result is 0 before the change, so the flag is ORed in
  // exactly when a track result is pushed, never with a trailer or readback.
  assign result_push     = (phase == 3'd6) & ~stage_valid & (~rb_valid | frame_open);
  assign stage_data_next = stage_data_in | (result_push & flag_held);

endmodule
